lane-signoff-7: the lane's whole sign-off on the clean rebuild
==============================================================

``signoff run signoff/cqe_lane.toml --record -j 8`` in the clean clone of
``release-build-2`` (commit ``aeeb4fd``, empty build folder), on the lane
that ``make lane-final`` built there. 28 minutes, beside the top's build.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 203 s
   PASS  slack        36 of 36 items passed, 207 s
   PASS  lvs          7 of 7 items passed, 270 s
   PASS  bench        15 of 15 items passed, 652 s
   PASS  rtl          7 of 7 items passed, 869 s
   PASS  drc          3 of 3 items passed, 1559 s
   PASS  gatesim      24 of 24 items passed, 1564 s
   PASS  ir           2 of 2 items passed, 1652 s
   PASS  mutants      2 of 2 items passed, 1692 s
   SIGNOFF PASS cqe_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures written to ``runs/signoff.csv`` equal those of
``lane-signoff-6`` (setup +35.1 ps at SS, hold +4.8 ps at FF, 85,664
synthesized cells, die 31,368 um2, 40.6 mW on the workload of which the
SRAMs' share is an estimate), so the file did not change.

The ``lock`` check was not applicable here: the clone had no copy of the
specification's lock beside it, so nothing was compared. ``signoff lock``
passed in the working checkout at the same commit. The release build's
``make signoff`` runs the lane's sign-off again with the lock beside it.
