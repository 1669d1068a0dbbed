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
       AXI4-Lite reset and from the first ``axil_clk`` edge of a core reset,
       and high 4 ``axil_clk`` cycles after, ``irq`` and both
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
     - Shift simulation of a level's netlist in ``shift`` mode, in
       Verilator (Icarus with ``--simulator icarus``). A flush of zeros
       gives each chain's polarity, a single 1 shifted in gives its length,
       a random pattern must then come out unchanged, and the chains
       together must hold every scan flop.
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
   * - ``flat_timing``
     - The top's final netlist with each lane copy replaced by the lane's
       final netlist, every copy with its own SPEF, timed in OpenSTA in both
       modes at SS and FF (one session each, SDC as sign-off reads it).
       Lane registers do not count towards the ports' mean clock arrival,
       since the lanes are macros at the top. The SRAMs keep the lane's 10%
       derate. In shift mode the script reads copies of the kit's
       sequential libraries without the ICGs' ``when`` condition on SE,
       because OpenSTA passes no edge through a gate whose SE is held at 1.
       Every leaf pin on a net that crosses a lane's edge, at the top and
       inside the lane, is held to the kit's max_transition, since the
       lanes' views carry no slew limit at their pins and neither level's
       sign-off reads these nets whole (``edge_slew.rpt``).
     - no negative setup or hold slack, no unconstrained endpoint, at most
       10 unannotated nets, slew at most 320 ps on the lanes' edge nets
     - ``tests/cases/flat_timing/tight_clock.sdc`` (60% uncertainty), a
       lane SPEF given as the top's, and another build's lane SPEF; the
       slew limit on ``top-eco-6``, whose lane inputs were not repaired
       (``flat-timing-9``: 32 pins over 320 ps, worst 554.6 ps)
   * - ``power_ratio.py``
     - Standard-cell power of the whole block (SRAMs left out) in the
       bench's ``workload``, ``partial`` and ``idle`` windows, from a
       zero-delay simulation of the final netlists with every cell's logic
       taken from the TT Liberty, and OpenSTA's ``report_power`` with the
       SPEF of each level. Each test runs twice and must pass and print the
       same windows both times, and at least 90% of pins must carry
       activity.
     - idle at most 15% and partial load at most 40% of full load
     - ``tests/cases/power_ratio/running_clocks.py``, which makes every
       clock net run through the idle window (idle 66%)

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
inactive and every other input low. Chains never leave their level, so no
chain can be longer than the level's own scan flops plus those of its
largest block, and a chain whose marker has not come out by then is broken.
In Verilator the kit's flop and latch primitives race, and a chain then
seems to skip a flop, so ``asap7_models.py`` replaces those primitives with
small modules that use nonblocking assignments. Verilator has no unknown
value, which is why the length comes from the marker and not from the
flush. The top with its six lanes takes about six minutes (340 s to
compile, 13 s to run, 7.4 GB), where Icarus had not finished in 40 minutes.
CI runs the broken-chain case and expects its failure on chain 1.

``make signoff`` builds both levels to their views and then runs
``signoff`` on each level, these scripts, ``make handoff`` and ``make
clock-figures`` on the final databases and netlists, three at a time, with each log in ``build/signoff/checks/``. The
top's ``signoff`` run waits for the lane's, whose results its ``levels``
check reads, and ``power_report`` waits for ``power_ratio``. Each step
writes its verdict to a ``.result`` file, and the closing tally fails on
any step that failed or wrote none; it was seen to fail on a step whose
command was ``false``. A ``signoff`` step passes only with its ``SIGNOFF
PASS`` line, since the command exits with 0 on ``SIGNOFF OPEN`` as well;
that test was seen to fail on a stand-in command that printed ``SIGNOFF
OPEN``. The first release run (``release-signoff-1``) still read the exit
code alone and counted the top's ``SIGNOFF OPEN`` as passed.

Surviving mutants
-----------------

The top's mutation draw leaves six survivors (runs ``top-signoff-11`` to ``top-signoff-14`` and
``mut-top-4`` to ``mut-top-6``, ``mut-top-8`` and ``mut-top-9``; the numbers below are those of
``mut-top-6``, where ``mut-top-2`` had 1, 12, 14, 17, 26 and 27). We worked the five below through
the specification and the bench's port traces (all 12 runs, with and without
the mutant, every quotient, handshake, AXI4-Lite response and ``irq``
compared). None changes what the ports show, so none has a test that can
catch it there.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - survivor
     - change
     - why the ports do not show it
   * - 1
     - bit 2 of ``rows_left`` in gather stage 2 stuck at 1
     - ``rows_left`` holds multiples of 8 and the bit only matters when
       stage 2 ends a round of three lanes, which a power-of-two coset
       never has. The same fault in stage 3 drops ``quot_tlast`` in a
       four-lane job, and run ``short`` now catches that one.
   * - 11
     - ``own_rows_after == 8`` in lane 5 with bit 1 stuck at 0
     - a block never reaches the 10 own rows that the mutant needs, since
       the dealer sends exactly 8 a block
   * - 13
     - lane 1's deal buffer, ``own`` of entry 4 inverted
     - the handshakes move by a cycle or two, and no quotient changes. The
       specification fixes no cycle timing of ``trace_tready``.
   * - 16
     - lane 1's BIST ends after its first March element
     - BIST_BUSY falls only when every lane has finished, and fault-free
       memories give the same result. Run ``bist`` now checks the least
       length of 2,560 cycles, which catches the same fault in every lane.
   * - 25
     - lane 2's clock gate held open
     - a power-saving enable. The proof that would set it aside did not
       finish, and the bench may not reach inside the design to watch a
       lane's clock pin.

The sixth holds the last gather stage's clock gate open through
``port_valid`` (survivor 27). Like survivor 25 it only costs power, and the proof that
would set it aside ends undecided under the command's fixed CPU limit.
The top catches 24 of 30 against the bar of 26, which stays listed in
``signoff/pending``. A bench monitor bound to the lane's
clock pin caught this survivor (then numbered 26) in run ``partial`` (parked lane 2 clocked on
every one of 1,632 cycles), but sign-off's design check refuses a bench that
binds into the design, so it is not in the bench.
