top-signoff-9: the top's whole sign-off on top-eco-5
====================================================

``signoff run signoff/cqe.toml --record`` on the delivered top of
``top-eco-5`` with the lane views of ``lane-eco-4``, commit ``7a9bf27``,
pending rows ``cqe:electrical`` and ``cqe:mutants``, 2,301 s for its
longest check (drc). A first start of the same command at 19:35 was killed
by the kernel's out-of-memory killer after about four minutes (its main
process at 9.4 GB), while it ran beside the three project-check groups of
``project-checks-3`` and an unintended start of the lane's floorplan and
placement (``handoff-4``); it was started again alone at 20:09, and only
that second run counts.

.. code-block:: text

   FAIL  clocks       7 of 13 items passed, 620 s
           fail port_skew/func/SS/core_clk: 0.097965 ns (at most 0.04705), u_clock_ctrl/lane_rst_n[4]$_DFF_P_/CLK at 0.7083, mean 0.6103; 6 of 680 port registers over
           fail port_skew/func/SS/axil_clk: 0.15351 ns (at most 0.0941), u_w_slice/out_data[7]$_DFFE_PP_/CLK at 0.6702, mean 0.5167; 2 of 111 port registers over
           (the same two at TT and FF; clock-pin slew 56.087 ps at most 60, 0 of 8123 pins over)
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst u_ar_slice/out_data[6]$_DFFE_PP_/SE 0.4547 ns (at most 0.32), place8902/A 0.433 ns
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           1.0437 % (at most 2), 7.31 mV at gen_lane[0].u_lane (VDD)
           0.86443 % (at most 2), 6.05 mV at gen_lane[3].u_lane (VSS)
   PASS  rtl          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed: 24 of 30 caught; control 20 of 20
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 2301 s (258 rules, 0 violations)
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL cqe (not signed off): 26 passed; failed: clocks; open: mutants, electrical;
     not applicable: frozen, antenna, rebuilt, faults, record

Figures (``build/signoff/cqe/report.json``):

===============================  ============================================
check                            figure
===============================  ============================================
setup, func                      +19.9 ps at SS, +160.9 ps at TT, +206.9 ps
                                 at FF
hold, func                       +22.0 ps at SS, +11.0 ps at TT, +3.4 ps at FF
shift                            setup +234.7 ps at SS, hold +3.4 ps at FF
static drop                      VDD 1.044%, VSS 0.864% (top-signoff-8:
                                 VSS 2.87%)
coverage                         lines 99.3%, branches 98.8%
mutants                          24 of 30 (80%), control 20 of 20
cells                            35,971 synthesized, 49,458 placed
port skew                        core_clk 98.0 ps at SS against 47.05 ps;
                                 axil_clk 153.5 ps against 94.1 ps
===============================  ============================================

``rtl``, ``ir`` and flat timing (``flat-timing-7``), which were open or
failed on ``top-eco-4``, pass. ``clocks`` passed on ``top-eco-4``
(``top-signoff-8``) and fails here on eight late port registers; the row
``cqe:clocks`` was added to ``signoff/pending`` after this run had started,
with the cause: the tree step's port skew balance delays only early port
registers, and the W slice's gate hangs on the AXI4-Lite branch buffer that
the new detour guard moved into the band (``top-route-6``).
