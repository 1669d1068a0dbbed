lane-release-1: the lane's release run
======================================

``signoff run signoff/cqe_lane.toml --release --out <own folder> -j 4`` in
the clean clone of ``release-build-2`` at ``f8a8709``, after
``release-signoff-1`` had recorded the lane's figures, beside the top's DRC
and CI. 41 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 894 s
   PASS  drc          3 of 3 items passed, 2303 s
   PASS  mutants      2 of 2 items passed, 2465 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS cqe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives the release verdict as met. The lane's figures lie within
2% of ``runs/signoff.csv``. The top's release run was not made: its
``mutants`` row is open, and a release allows none.
