release-signoff-1: make signoff on the clean rebuild
====================================================

``make signoff SIGNOFF_RECORD=--record`` in the clean clone of
``release-build-2``, at commit ``f8a8709`` (the flow of ``aeeb4fd``; the
commits between changed only the Makefile's sign-off steps and documents).
Both levels' stages were up to date, so make went straight to the twelve
steps, three at a time: 17:35 to 19:27, 112 minutes. The specification's
lock lay beside the clone, so ``lock`` ran at both levels.

.. code-block:: text

   PASS reset_xcheck
   PASS scan_shift_lane
   PASS scan_shift_top
   PASS vt_share_lane
   PASS vt_share_top
   PASS outline
   PASS bist_gate
   PASS flat_timing
   PASS signoff_lane
   PASS power_ratio
   PASS power_report
   PASS signoff_top
   signoff-checks: 0 of 12 steps not passed

The tally read each step's exit code, and ``signoff`` exits with 0 on
``SIGNOFF OPEN`` too, so it counted the top's open run as passed. The top
is not signed off (below). The tally now requires the ``SIGNOFF PASS``
line (commit ``53a8d62``).

Lane (``lane-signoff-8``)
-------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 2571 s
   PASS  mutants      2 of 2 items passed, 2737 s
   SIGNOFF PASS cqe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures equal those of ``lane-signoff-6`` and
``lane-signoff-7``.

Top (``top-signoff-12``)
------------------------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 284 s
   PASS  slack        36 of 36 items passed, 286 s
   PASS  clocks       13 of 13 items passed, 715 s
   PASS  ir           2 of 2 items passed, 918 s
   PASS  lvs          7 of 7 items passed, 1019 s
   PASS  rtl          7 of 7 items passed, 1172 s
   OPEN  mutants      1 of 2 items passed, 1768 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3974 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN cqe (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ===============================================
figure                          top-signoff-12 (top-eco-9)
==============================  ===============================================
setup, func SS                  +15.9 ps (``top-signoff-11``: +15.1 ps)
hold, worst                     +5.1 ps at FF in shift, +7.1 ps at FF in func
                                (+6.6 ps)
slew                            0 pins over; worst 302.6 ps at SS
                                (``u_cfg_bus/_0527_/Y``) against 320 ps
port register skew at SS        ``core_clk`` 39.3 ps against 47.05 ps
                                (``lane_rst_n[4]``); ``axil_clk`` 29.3 ps
                                against 94.1 ps
clock-pin slew at TT            43.8 ps against 60 ps
static drop, lanes' power       VDD 1.044%, VSS 0.865%, against 2.0%
placed cells                    50,303 (35,971 synthesized)
mutants                         24 of 30 (open, ``tool:`` row), control
                                20 of 20
==============================  ===============================================

The same six survivors as in ``mut-top-6``.

Project checks (``project-checks-6``)
-------------------------------------

All ten pass on ``top-eco-9`` and the rebuilt lane:

- ``flat_timing`` (``flat-timing-11``): func SS setup +12.3 ps, hold
  +10.4 ps; func FF hold +4.8 ps; shift SS setup +237.9 ps, FF hold
  +4.8 ps; edge slew 308.9 ps at SS and 246.2 ps at FF, none over 320 ps.
  About 6 minutes and 6.0 GB a session.
- ``bist_gate`` (``bist-gate-7``): the clean run ends in 2,584 core cycles
  with BIST_RESULT 0, and the three planted faults (lane 5's challenge
  store, lane 0's operation store, lane 2's trace bank 1) are reported at
  their lane and memory.
- ``reset_xcheck``: 0 violations in 1,730 checked cycles.
- ``scan_shift_lane`` and ``scan_shift_top``: the lane's 4 chains and the
  top's 28 (73,791 scan flops, 91 lock-up latches) shift their pattern
  intact; the top's bench compiled in 386 s.
- ``vt_share``: SLVT 1.8% of the lane's cells and 2.0% of the top's
  (983 of 50,303).
- ``outline``: lane utilization 53.5%, die ratio 1.599.
- ``power_ratio`` (``power-ratio-8``): idle 0.9% and partial load 34.3% of
  213.2 mW of standard-cell power, 34 minutes.
- ``power_report`` (``power-report-7``): 239.0 mW on the workload, of which
  25.8 mW is SRAM at the specification's figures (an estimate); partial
  load 83.2 mW and idle 4.3 mW. The combined drop at 1.25 times full load
  is 1.649% on VDD and 1.560% on VSS against 3% (an estimate). 22 minutes.

Hand-off and clock figures as sign-off steps
--------------------------------------------

Commit ``eef6cfe`` added ``make handoff`` and ``make clock-figures`` to
the steps of ``make signoff``. The two ran as such on the same build with
``make signoff-checks`` limited to them (4 minutes): ``PASS handoff`` and
``PASS clock_figures``, with the views and figures of ``handoff-7`` and
``clock-figures-5`` (the same port register spread, -25.1 / +16.4 ps on
``core_clk`` at SS). Both levels' stages were taken as up to date.
