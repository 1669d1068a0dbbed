Project checks
==============

The ``signoff`` command judges function, timing, layout and power at each
level. A few targets of the specification lie outside it, and we cover them
with short scripts of our own under ``scripts/``. Each prints one line that
starts with ``PASS`` or ``FAIL`` and gives its figure, and exits non-zero on a
failure. A missing file, a tool that cannot read its input or a simulation
that ends early counts as a failure.

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 32

   * - script
     - what it checks
     - limit
     - seen to fail on
   * - ``reset_xcheck``
     - Four-state Icarus simulation of ``cqe`` with its lanes. Both resets
       at power-up, then each reset alone and both together from a running
       state, at their minimum lengths. No control output is unknown from
       8 core cycles after power-up reset, the AXI4-Lite readies are low in
       either reset and high 4 ``axil_clk`` cycles after, ``irq`` and both
       response valids are low in AXI4-Lite reset, and the stream handshakes
       stay low with no job started.
     - no violation in any checked cycle
     - ``tests/cases/reset_xcheck/unreset_irq.v``, a stand-in ``cqe`` whose
       interrupt register has no reset
   * - ``vt_share.py``
     - SLVT cells (``_SL``) among the standard cells of a level, from its
       netlist, database or DEF. Fill, tap and decap cells and macros are
       counted apart.
     - 25% per level
     - ``tests/cases/vt_share/slvt_heavy.v`` (67%)
   * - ``scan_shift``
     - Icarus shift simulation of a level's netlist in ``shift`` mode. A
       flush of zeros finds each chain's length and polarity, a random
       pattern must then come out unchanged, and the chains together must
       hold every scan flop.
     - every chain intact
     - ``tests/cases/scan_shift/broken_link.v``, whose second chain skips a
       flop through a tie cell, and the placed lane with one scan input
       opened by ``tests/flow/floorplan_faults.tcl`` (``broken_chain``)
   * - ``lane_outline.py``
     - Utilization of the routed lane (cells, taps and macros over the core,
       fill not counted), since the sizing allows for the tree and repair,
       and the die ratio of the top.
     - 54% +/- 2 points, 1.6:1 within 2%
     - a top database widened by ``tests/cases/lane_outline/stretch_die.tcl``
       (ratio 1.76)

The channels between lanes (12 um at most) are checked by
``flow/cqe/check_placed.tcl`` in the top flow, and the chain structure,
clock-gate test enables and the utilization as sized by
``scripts/check_floorplan.tcl`` in the lane flow.

Running them
------------

Netlist simulations need ``FLOW_HOME`` for the kit's cell models. The
scripts copy the kit's RVT models into their work folder under
``build/checks/`` and give each cell its LVT and SLVT names as well, since
only the names differ for a logic simulation.

.. code-block:: sh

   scripts/reset_xcheck
   scripts/reset_xcheck --netlist TOP.v --netlist LANE.v
   scripts/scan_shift LANE.v
   scripts/scan_shift TOP.v LANE.v
   scripts/vt_share.py build/lane/results/asap7/cqe_lane/base/3_3_place_gp.odb
   scripts/lane_outline.py --lane LANE.odb --top TOP.odb

``reset_xcheck`` reads the RTL under ``rtl/`` and the models in
``sim/models/`` unless it is given netlists. ``scan_shift`` holds
``test_mode`` and ``scan_en`` high, drives ``scan_clk`` at 5 ns (the lane's
``core_clk`` where the level has no ``scan_clk``), and holds the resets
inactive and every other input low. The flush relies on every flop starting
unknown, so the chain's output turns known exactly when the zeros reach it.
Chains never leave their level, so no chain can be longer than the level's
own scan flops plus those of its largest block, and a flush that has not
ended by then marks a broken chain.
