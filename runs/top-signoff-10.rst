top-signoff-10: the top's whole sign-off on top-eco-6
=====================================================

``signoff run signoff/cqe.toml --record`` on the delivered top of
``top-eco-6`` with the lane views of ``lane-eco-4``, commit ``048690e``,
pending row ``cqe:mutants`` alone (the ``cqe:clocks`` and
``cqe:electrical`` rows were removed before the run, on the flow's
extraction of ``top-eco-6``). It started at 23:10 and ended at 00:00, with
drc its longest check (2,710 s); the project's first check group ran
beside it from 23:14 and its power group from 23:46 (peak use about 30 GB
of 47).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst place10167/Y 0.3197 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
           port_skew/func/SS/core_clk: 0.043088 ns (at most 0.04705), u_clock_ctrl/lane_rst_n[4]$_DFF_P_/CLK at 0.6536, mean 0.6105
           port_skew/func/SS/axil_clk: 0.031869 ns (at most 0.0941), u_axil_regs/axil_rdata[11]$_SDFFE_PP0P_/CLK at 0.4819, mean 0.5138
           slew/func/TT: 40.853 ps (at most 60)
   PASS  ir           2 of 2 items passed
           1.0437 % (at most 2), 7.31 mV at gen_lane[0].u_lane (VDD)
           0.86457 % (at most 2), 6.05 mV at gen_lane[3].u_lane (VSS)
   PASS  rtl          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed: 24 of 30 caught; control 20 of 20
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 2710 s (258 rules, 0 violations)
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN cqe (not signed off): 28 passed; open: mutants;
     not applicable: frozen, antenna, rebuilt, faults, record

Figures (``build/signoff/cqe/report.json``):

===============================  ============================================
check                            figure
===============================  ============================================
setup, func                      +15.4 ps at SS, +186.9 ps at TT, +241.5 ps
                                 at FF
hold, func                       +23.4 ps at SS, +12.4 ps at TT, +1.1 ps at FF
shift                            setup +2,073.8 ps at SS, hold +1.1 ps at FF
static drop                      VDD 1.044%, VSS 0.865%
coverage                         lines 99.3%, branches 98.8%
mutants                          24 of 30 (80%), control 20 of 20
cells                            35,971 synthesized, 49,753 placed
port skew                        core_clk 43.1 ps at SS against 47.05 ps;
                                 axil_clk 31.9 ps against 94.1 ps
slew                             worst 319.7 ps at SS against 320 ps
power (workload, TT)             257.1 mW with the lanes' own runs
===============================  ============================================

Every check passes but ``mutants``, which stays open under its ``tool:``
row. ``clocks`` and ``electrical``, which failed or were open on
``top-eco-5`` (``top-signoff-9``), pass. Three margins are thin and are
listed as weaknesses in the README: the slew at ``place10167/Y``
(0.3 ps), the port skew of ``lane_rst_n[4]`` at SS (4.0 ps; the flow's
extraction read 21.4 ps after the mean, sign-off 43.1 ps), and hold at FF
(1.1 ps). The cell count is that of ``vt_share`` in ``project-checks-4``.
