project-checks-1: the project's own checks on the final databases
=================================================================

``make project-checks`` on the top of ``top-eco-3`` (``eco2``) and the lane
of ``lane-eco-4``, commit ``3909531``, beside the top's sign-off run. The
logs are in ``build/signoff/checks``. Each check names its run below.

.. code-block:: text

   PASS bist_gate
   FAIL reset_xcheck (log build/signoff/checks/reset_xcheck.log)
   PASS scan_shift_lane
   PASS scan_shift_top
   PASS vt_share_lane
   PASS vt_share_top
   PASS outline
   FAIL flat_timing (log build/signoff/checks/flat_timing.log)
   PASS power_ratio
   PASS power_report

Memory BIST (bist-gate-2)
-------------------------

The clean run and the three planted faults pass as in ``bist-gate-1``, now
on the final netlists, in 2,584 core cycles each:

.. code-block:: text

   PASS clean: no fault, 2584 core cycles, CTRL 00000002, STATUS 00000008 then 00000010, BIST_RESULT 00000000
   PASS challenge_store_lane_5: ... BIST_RESULT 00800000 (expected 00800000), IRQ_STATUS 00000004
   PASS operation_store_lane_0: ... BIST_RESULT 00000004 (expected 00000004), IRQ_STATUS 00000004
   PASS trace_bank_1_lane_2: ... BIST_RESULT 00000200 (expected 00000200), IRQ_STATUS 00000004

Four-state reset (reset-xcheck-1)
---------------------------------

The simulation of both routed netlists from power-up fails in all three
reset cases. No earlier run of it on a routed netlist is on record; CI runs
it on the RTL, where it passes.

.. code-block:: text

   both: VIOLATION 57401 ps: trace_tready is x, not low before the first job
   reset_xcheck: FAIL netlist (both, core, axil): both: 922 violations in 582 cycles; core: 922 violations in 582 cycles; axil: 1012 violations in 566 cycles

The unknown comes from the toggle handshakes between ``u_axil_regs`` and
``u_job_seq`` (``start_request`` and ``start_taken``, and the BIST and load
pairs). In reset each side copies the other's toggle, so neither ever
loads a constant and all six stay unknown from power-up. When the reset
hold ends, ``start_pending && !reset_hold`` is unknown, the sequencer's
state goes unknown one cycle later, and it reaches ``trace_tready``
through ``job_run`` and ``ready_q`` at 57,401 ps. The RTL simulation shows
the same unknown toggles but takes the false branch of the ``if``, so the
state stays IDLE there. Forcing the three request toggles to 0 from
power-up in the netlist simulation gave no violation in 582 cycles. All
922 violations are ``trace_tready``; the other eight control outputs stay
known. In silicon the two sides most likely agree after a core edge in
reset, but the reset cannot be shown to define them. The fix is to clear
the request toggles in ``u_axil_regs`` while the core reset is asserted,
which keeps the documented behaviour of an AXI4-Lite reset alone; it needs
the bench, a new top synthesis and a new top build, and was not made.

The same probing found a second unknown that the check does not flag:
bit 1 of ``u_dealer/credit`` for lanes 0, 1, 2, 3 and 5 never takes its
reset value in the netlist, because synthesis folded the synchronous reset
into the data logic as f & !f, which is unknown when the flop is. Through
``dealer_busy`` it makes ``root_enable`` and the core trunk clock unknown
from 60,224 ps until the next core reset. It is simulation pessimism, not
a functional fault, but it makes a four-state job simulation of this
netlist meaningless. Lane 4's credit kept a separate reset and is known.

Scan, Vt share and outline
--------------------------

.. code-block:: text

   scan_shift: PASS cqe_lane 4 chains of 2740/2740/2740/2741 flops (10961 scan flops, 0 lock-up latches), pattern intact
   scan_shift: PASS cqe 28 chains of 2006/2007/2007/2007/2740/... flops (73793 scan flops, 92 lock-up latches), pattern intact
   vt_share: PASS cqe_lane SLVT share 1.8% (limit 25%)
   vt_share: PASS cqe SLVT share 0.8% (limit 25%)
   lane_outline: PASS lane utilization 53.5% (54 +/- 2), die ratio 1.599 (1.6 +/- 2%)

Flat timing (flat-timing-5)
---------------------------

Both netlists flat, six copies of the lane's SPEF, a session per mode and
corner at two threads (9.2 minutes, 6.0 GB each):

.. code-block:: text

    mode  corner  setup WNS  setup viol.  hold WNS  into setup  into hold  out setup  out hold  result
    func      SS      -21.2            1      10.4       -21.2       98.6        9.1      32.7    FAIL
   shift      SS      203.9            0       4.3      2379.3       98.6     2536.7      32.7    PASS
    func      FF      167.5            0       0.8       350.9       27.0      330.8      13.4    PASS
   shift      FF      509.9            0       0.8      2580.8       27.0     2665.3      13.4    PASS

Hold out of the lanes, which missed by 2.6 ps in ``flat-timing-3``, now
keeps 13.4 ps at FF: the 6% margin on the lanes' early arcs in the top's
repair (``flat-timing-4``) covers it. The one miss is setup into lane 5's
reset input at SS, from ``u_clock_ctrl/lane_rst_n[5]``. Its register sits
on a leaf that the trunk clocks 808 ps after the edge, and the reset then
crosses the band through four wire repeaters to reach the lane at
1,495 ps against 1,474 ps required. The top's own timing passes the path
through the lane's view, whose setup check is a scalar at no data slew.

Power (power-ratio-3, power-report-2)
-------------------------------------

.. code-block:: text

   window                      ns  cells mW  clock mW  leak mW  macros mW  ratio  limit
   workload      2158.2-4205.8      213.054    42.646    0.930     71.826  1.000
   partial       2105.5-3641.2       73.168    16.039    1.092     26.002  0.343   0.40
   idle          2036.8-3918.8        1.913     0.679    1.188      3.094  0.009   0.15

``scripts/power_report.py`` read the activity that ``power_ratio`` had just
simulated on the same netlists and bench, and solved both grids (19.8
minutes):

.. code-block:: text

   run       level               cells mW  SRAM mW*  total mW*  clock mW
   workload  all                  213.095    25.837    238.932    42.646
   partial   all                   73.173     9.981     83.153    16.039
   idle      all                    1.914     2.250      4.164     0.679
   combined VDD at 1.25 x full load: top at gen_lane[0].u_lane 1.159% + lane 0.491% = 1.650% (limit 3.0%)
   combined VSS at 1.25 x full load: top at gen_lane[3].u_lane 1.053% + lane 0.507% = 1.560% (limit 3.0%)

The SRAM figures rest on the specification's numbers and are estimates.
The figures are those of ``power-report-1`` to within 0.8 mW: the lanes
carry 92% of the power, and the top's changes since ``top-eco-2`` are
small against that.
