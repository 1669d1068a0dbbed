project-checks-3: the project's own checks on the delivered databases
=====================================================================

``make project-checks`` on the top of ``top-eco-5`` (``eco2``) and the lane
of ``lane-eco-4``, at commit ``e828dc9`` for the scripts, in three groups
side by side (``PROJECT_CHECK_NAMES``): the BIST, reset, scan, Vt share and
outline checks; flat timing; and the power ratios followed by the power
report, which reads their activity. The logs are in
``build/signoff/checks``.

.. code-block:: text

   PASS bist_gate
   PASS reset_xcheck
   PASS scan_shift_lane
   PASS scan_shift_top
   PASS vt_share_lane
   PASS vt_share_top
   PASS outline
   PASS flat_timing
   PASS power_ratio
   PASS power_report

Memory BIST (bist-gate-4)
-------------------------

The gate-level BIST of all 24 SRAMs from AXI4-Lite, on the top's final
netlist with six copies of the lane's, ends with every memory passing, and
each of the three planted stuck-at bits (one per memory kind, in
``tests/cases/``) is reported at its lane and memory. Verilator built the
bench in 731 s at 7.1 GB.

.. code-block:: text

   PASS clean: no fault, 2584 core cycles, CTRL 00000002, STATUS 00000008 then 00000010, BIST_RESULT 00000000 (expected 00000000), IRQ_STATUS 00000004
   PASS challenge_store_lane_5: lane 5 challenge_store address 0x03 bit 117 stuck at 1, ..., BIST_RESULT 00800000 (expected 00800000)
   PASS operation_store_lane_0: lane 0 operation_store address 0xff bit 30 stuck at 1, ..., BIST_RESULT 00000004 (expected 00000004)
   PASS trace_bank_1_lane_2: lane 2 trace_bank_1 address 0x9c bit 41 stuck at 0, ..., BIST_RESULT 00000200 (expected 00000200)

Four-state reset, scan, Vt share and outline
--------------------------------------------

The reset simulation of both netlists found no unknown control output in
1,730 checked cycles (582 with both resets, 582 core, 566 AXI4-Lite). The
top's 28 chains (four of its own of 2,005 to 2,007 flops, and the lanes'
24) shift a pattern intact, 73,791 scan flops and 91 lock-up latches; the
lane's four chains as well. SLVT is 1.0% of the top's 49,458 standard cells
(503) and 1.8% of the lane's. The lane's utilization is 53.5% and the die
ratio 1.599.

Flat timing (flat-timing-7)
---------------------------

======  ======  =========  ========  ======
mode    corner  setup      hold      result
======  ======  =========  ========  ======
func    SS      +19.9 ps   +10.4 ps  PASS
shift   SS      +234.7 ps  +10.4 ps  PASS
func    FF      +206.9 ps  +3.4 ps   PASS
shift   FF      +525.1 ps  +3.4 ps   PASS
======  ======  =========  ========  ======

``flat-timing-6`` missed hold at FF by 2.1 ps on lane 5's inputs; the new
top keeps 10 ps more hold at the lane inputs in its repair.

Power (power-ratio-5, power-report-4)
-------------------------------------

Gate-level activity of the three runs on the same netlists, power at TT
with the SPEF of both levels. SRAM power follows the specification's
figures, so the totals are estimates.

=========  ==========  ========  ===========  ========
run        cells mW    SRAM mW   total mW     clock mW
=========  ==========  ========  ===========  ========
workload   213.0       25.8      238.8        42.8
partial    73.1        10.0      83.1         16.1
idle       2.0         2.3       4.2          0.7
=========  ==========  ========  ===========  ========

Partial load is 34.3% and idle 0.9% of the workload's cell power (limits
40% and 15%); the top draws 15.3 mW of it. The top's own static drop with
the lanes' power at their pins is 0.926% on VDD and 0.843% on VSS on the
workload (2.91% on VSS on ``top-eco-4``, power-report-3). The combined
drop, top at the worst lane's pins plus that lane's own, at 1.25 times
full load is 1.65% on VDD and 1.56% on VSS against 3%.
