top-signoff-13: the mended top's sign-off fails on levels
=========================================================

``signoff run signoff/cqe.toml -j 8 --record`` (signoff 1.6d) on
``top-eco-10`` with the lane views of ``axil-build-1``, started 20:37
beside ``project-checks-7`` and ``handoff-8``, ended 23:10 (drc alone
8,324 s on 512 windows).

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed (24 of 30; survivors 1 11 13 16 25 27)
   PASS  drc          3 of 3 items passed, 8324 s
   FAIL  levels       0 of 1 items passed
           fail cqe_lane: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL cqe (not signed off): 27 passed; failed: levels; open: mutants;
     not applicable: frozen, antenna, rebuilt, faults, record

Cause: the lane's sign-off of this build, ``lane-signoff-9``, ran with
``--out /var/cache/nias-cqe/lead/lane-signoff-9`` instead of its default
folder under ``build/signoff``, so the top's run found no lane run that
had judged the lane's GDS. For the same reason the top's power figure
counted the lanes only from Liberty: ``power_mw`` came out at 13.07 mW
against 257.2 mW in ``top-signoff-12``, and the static drop (0.55% VDD,
0.60% VSS in the IR logs) leaves the lanes' power out. The figures that
``--record`` wrote to ``runs/signoff.csv`` were therefore not committed.

Figures as recorded by the run (not committed): setup +11.69 ps, hold
+6.16 ps, 36,082 synthesized cells, 594,284 um of wire.

Not done: the lane's sign-off in its default folder, and the top's
sign-off again after it. Neither fitted in the machine session.
