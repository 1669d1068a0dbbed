top-signoff-11: the top's whole sign-off on top-eco-8
=====================================================

``signoff run signoff/cqe.toml --record`` (signoff 1.6d) on the delivered
top of ``top-eco-8`` with the lane views of ``lane-eco-4``, commit
``96f6076``, pending row ``cqe:mutants`` alone. It started at 06:28 and
ended at 07:13, with drc its longest check (2,643 s); the project's power
group ran beside it. The first project check group and flat timing ran
before it (``project-checks-5``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst input852/Y 0.3056 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
           port_skew/func/SS/core_clk: 0.040609 ns (at most 0.04705), u_clock_ctrl/lane_rst_n[4]$_DFF_P_/CLK at 0.6501, mean 0.6095
           port_skew/func/SS/axil_clk: 0.030171 ns (at most 0.0941), u_axil_regs/axil_rdata[7]$_SDFFE_PP0P_/CLK at 0.4825, mean 0.5127
           slew/func/TT: 43.581 ps (at most 60), u_dealer/gen_stage[5].u_stage/deal_own$_DFF_P_/CLK
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.0437 % (at most 2), 7.31 mV at gen_lane[0].u_lane
           drop/VSS: 0.86457 % (at most 2), 6.05 mV at gen_lane[3].u_lane
   PASS  rtl          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed: 24 of 30 caught; control 20 of 20
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 2643 s (0 violations)
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN cqe (not signed off): 28 passed; open: mutants;
     not applicable: frozen, antenna, rebuilt, faults, record

Figures (``build/signoff/cqe/report.json``):

===============================  ============================================
check                            figure
===============================  ============================================
setup, func                      +15.1 ps at SS, +157.9 ps at TT, +203.6 ps
                                 at FF
hold, func                       +26.1 ps at SS, +15.7 ps at TT, +8.0 ps at FF
shift                            setup +236.2 ps at SS, hold +6.6 ps at FF
static drop                      VDD 1.044%, VSS 0.865%
coverage                         lines 99.3%, branches 98.8%
mutants                          24 of 30 (80%), control 20 of 20
cells                            35,971 synthesized, 50,055 placed
port skew                        core_clk 40.6 ps at SS against 47.05 ps;
                                 axil_clk 30.2 ps against 94.1 ps
slew                             worst 305.6 ps at SS against 320 ps
power (workload, TT)             257.1 mW with the lanes' own runs
===============================  ============================================

Against ``top-signoff-10`` (``top-eco-6``): the worst slew has 14.4 ps of
margin where it had 0.3 ps, hold at FF 6.6 ps where it had 1.1 ps, and the
``core_clk`` port skew 6.4 ps where it had 4.0 ps; setup is 0.3 ps lower.
The worst slew is now the output of ``scan_in[1]``'s input buffer, which
drives lane 1's ``scan_in[1]`` over 187 um; the lane pin itself reads
368.0 ps, which this check does not see (the lanes' views carry no slew
limit) and flat timing's edge check fails (``flat-timing-10``).
