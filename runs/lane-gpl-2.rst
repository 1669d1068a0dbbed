lane-gpl-2: unconstrained scan inputs on the full lane RTL
==========================================================

The first run of the complete lane RTL synthesized 90,411 cells
(10,595 flops, 108 clock gates) and stopped after global placement, when
``place.tcl`` found endpoints without a constraint:

.. code-block:: text

   check_setup: Warning: There are 2116 unconstrained endpoints.
     gath_data[102]$_DFFE_PP_/SI
     gath_data[107]$_DFFE_PP_/SI
     ...
   [ERROR FLW-0910] 1 timing setup problems, listed above

The printout showed only SI pins, but the full list also held the D pins of
whole register groups in the extension unit: the product registers of both
31 x 31 arrays (``u_ext/u_first_multiplier/product``, ``u_array/sum`` and
``carry``) and every register of the two quotient reductions
(``u_ext/u_first_reduce``, ``u_ext/u_second_reduce``). We followed one SI
pin back. ``gath_data[47]`` takes its SI from
``u_ext/u_second_reduce/result[20]``, which is clocked through the clock gate
``u_ext/u_second_reduce/_660_``, and that gate's ENA is driven by a TIEHI
cell. No path starts at that register, so both its own D pin and the SI pin
that it feeds were left without a check.

The cause is in synthesis. Every module is kept as its own hierarchy, and
the frontend gives each instance a module of its own. ``lane_ext``
instantiates ``montgomery_reduce`` and ``ext_multiplier`` (and through it
``carry_save_multiplier``) with ``advance`` tied to ``1'b1`` and the
reduction's ``carry`` and ``addend`` tied to zero. Those constants stayed
outside the module boundaries, so the clock-gate pass saw a register enable
and made a gate from it, with its enable tied high. OpenSTA passes no rising
edge through an ICG whose ENA is held at 1, and the registers behind the four
such gates went untimed. Sign-off would have timed them, but the flow would
never have repaired them. The stand-in extension unit of ``lane-gpl-1`` had
no such instances.

The fix is in ``flow/synth/synth.tcl``. After the coarse passes, four rounds
of ``opt_hier`` and ``opt -fast`` push the constants into the instance's
module, one level of hierarchy per round, before the clock gates are made.
The gates with a tied enable are gone, and the adders that only added zero
went with them. We kept the hierarchy, since the arithmetic is mapped faster
module by module.

Synthesis of the same RTL with and without the change (``lane-gpl-3`` is the
rerun with it):

==========================  ==================  ============
figure                      without opt_hier    lane-gpl-3
==========================  ==================  ============
cells after synthesis       90,415              84,350
cell area (synthesis)       15,525 um2          14,424 um2
clock gates                 108                 104
scanned cell area                               12,093 um2
lane outline (6 lanes)                          95.5 x 335.9 um
unconstrained endpoints     2,116               0
==========================  ==================  ============

``lane-gpl-3`` passed global placement and ``check_floorplan``, and every
planted fault of ``lane-check-faults`` was still caught. Its placed figures
are in ``runs.csv``. All 4,456 endpoints that missed by more than 5% there
were SE pins fed from ``scan_en``, whose 10,500-pin net is only buffered in
the repair after global placement. The worst register-to-register path met
with 68 ps to spare.

Not checked here: a flow check that fails on a clock gate with a constant
enable before placement. ``check_constrained`` after global placement
catches the same fault, as this run shows.
