lane-signoff-5: the lane's whole sign-off after its slew ECO
============================================================

``signoff run signoff/cqe_lane.toml --record -j 4`` on the lane of
``lane-eco-4`` (commit ``3909531``), with the ``cqe_lane:electrical`` row
taken out of ``signoff/pending``, about 41 minutes. A first start with the
row still in place was stopped once ``electrical`` reported that nothing
failed under it.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 558 s
   PASS  slack        36 of 36 items passed, 560 s
   PASS  ir           2 of 2 items passed, 1392 s
   PASS  rtl          7 of 7 items passed, 1488 s
   PASS  gatesim      24 of 24 items passed, 1860 s
   PASS  drc          3 of 3 items passed, 1974 s
   SIGNOFF PASS cqe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane is signed off. Its figures, written to ``runs/signoff.csv``:

===============================  ============================================
check                            figure
===============================  ============================================
setup, func SS                   +35.1 ps
hold, worst over modes and       +4.8 ps (FF)
corners
slew                             0 pins over; worst 291.8 ps at SS against
                                 320 ps
static drop                      VSS 0.342% (2.39 mV), VDD 0.327%, against
                                 0.4%
power on the workload (TT)       40.6 mW, 18.4 mW of it the SRAMs (estimate)
mutants                          28 of 30 (93.3%), control 16 of 20
coverage                         lines 99.7%, branches 99.7%
cells placed                     96,514, utilization 53.5%
wire                             419,117 um, router markers 0, deck DRC 0
===============================  ============================================

The worst slew moved from the ``u_deal`` net to
``u_evaluator/_12547_/B`` at SS, 28.2 ps inside the limit. Hold at FF keeps
4.8 ps, as after the Vt swaps of ``lane-eco-1``.
