project-checks-2: the project's own checks on the delivered databases
=====================================================================

``make project-checks`` on the top of ``top-eco-4`` (``eco2``) and the lane
of ``lane-eco-4``, commit ``53e16a2`` (the scripts did not change after it),
beside the top's sign-off run ``top-signoff-8``. The logs are in
``build/signoff/checks``. A first start of the same target on the swap
round before its setup and slew swaps was stopped during the BIST build
when that round was run again; nothing of it is counted.

.. code-block:: text

   PASS bist_gate
   PASS reset_xcheck
   PASS scan_shift_lane
   PASS scan_shift_top
   PASS vt_share_lane
   PASS vt_share_top
   PASS outline
   FAIL flat_timing (log build/signoff/checks/flat_timing.log)
   PASS power_ratio
   PASS power_report

Memory BIST (bist-gate-3)
-------------------------

The gate-level BIST of all 24 SRAMs from AXI4-Lite, on the top's final
netlist with six copies of the lane's, ends with every memory passing, and
each of the three planted stuck-at bits (one per memory kind, in
``tests/cases/``) is reported at its lane and memory. Verilator built the
bench in 997 s at 7.0 GB.

.. code-block:: text

   PASS clean: no fault, 2584 core cycles, CTRL 00000002, STATUS 00000008 then 00000010, BIST_RESULT 00000000 (expected 00000000), IRQ_STATUS 00000004
   PASS challenge_store_lane_5: lane 5 challenge_store address 0x03 bit 117 stuck at 1, ..., BIST_RESULT 00800000 (expected 00800000)
   PASS operation_store_lane_0: lane 0 operation_store address 0xff bit 30 stuck at 1, ..., BIST_RESULT 00000004 (expected 00000004)
   PASS trace_bank_1_lane_2: lane 2 trace_bank_1 address 0x9c bit 41 stuck at 0, ..., BIST_RESULT 00000200 (expected 00000200)

Four-state reset (reset-xcheck-3)
---------------------------------

.. code-block:: text

   both: 582 cycles checked, no violation
   core: 582 cycles checked, no violation
   axil: 566 cycles checked, no violation
   reset_xcheck: PASS netlist (both, core, axil): 0 violations in 1730 checked cycles

Scan, Vt share and outline
--------------------------

The top's 28 chains (four of its own of 2,006 and 2,007 flops, and the
lanes' 24) shift a pattern intact, 73,793 scan flops and 92 lock-up
latches; the lane's four chains as well. SLVT is 1.0% of the top's 49,438
standard cells (481) and 1.8% of the lane's. The lane's utilization is
53.5% and its ratio 1.599.

Flat timing (flat-timing-6)
---------------------------

======  ======  =========  ========  ==================
mode    corner  setup      hold      result
======  ======  =========  ========  ==================
func    SS      +1.7 ps    +10.4 ps  PASS
shift   SS      +255.6 ps  +10.4 ps  PASS
func    FF      +191.8 ps  -2.1 ps   FAIL, 8 endpoints
shift   FF      +540.1 ps  -2.1 ps   FAIL, 8 endpoints
======  ======  =========  ========  ==================

Every hold miss is one of lane 5's ``deal_data_in`` registers fed from the
last deal stage (``u_dealer/gen_stage[5]``), the worst ``deal_data[96]``.
The lane's capture clock comes through the lane spine and the lane's own
tree 451.7 ps after the edge, the launch at 335.3 ps, and the data path
holds six hold buffers, four of them inside the lane. Through the lane's
fast view the top's own timing has no hold miss at FF (``top-eco-4``,
worst +0.5 ps). Row ``flat_timing``.

Power (power-ratio-4, power-report-3)
-------------------------------------

Gate-level activity of the three runs on the same netlists, power at TT
with the SPEF of both levels. SRAM power follows the specification's
figures, so the totals are estimates.

=========  ==========  ========  ===========  ========
run        cells mW    SRAM mW   total mW     clock mW
=========  ==========  ========  ===========  ========
workload   213.1       25.8      239.0        42.7
partial    73.2        10.0      83.2         16.1
idle       2.0         2.3       4.2          0.7
=========  ==========  ========  ===========  ========

Partial load is 34.4% and idle 0.9% of the workload's cell power (limits
40% and 15%); the top draws 15.5 mW of it. The static drop, top at the
worst lane's pins plus that lane's own, at 1.25 times full load is 1.65%
on VDD and 1.56% on VSS against 3%. The top's own worst VSS node is
2.91% on the workload, 3.63% at 1.25 times and still 2.69% in idle: the
same first-row rail that fails sign-off's ``ir`` (``top-signoff-8``),
whose drop stays high in idle because the cells drawing on it are clock
repeaters (``wire11831``, ``wire11825``), which run in idle as well.
