release-build-2: both levels from an empty build folder on a new machine
=========================================================================

The build cache of the earlier runs was lost with the machine, so every
result is being built again from the committed files. A clean clone at
``aeeb4fd`` with an empty build folder ran ``make lane-final`` (8 threads,
the lane ECO's route at 4), then ``make top-final`` and, beside it,
``signoff run signoff/cqe_lane.toml --record -j 8`` on the new lane.

Lane
----

The lane repeated the delivered lane exactly. Placement and tree figures
equal those of ``lane-final-3`` (detailed placement WNS -0.7 ps, tree hold
-91.7 ps built and +9.6 ps repaired, 96,512 cells at global route), the
detailed route passes end at the same counts (9,102, 1,015, 563, 9, 1, 1,
0 markers), and the ECO's eight timing sessions print the table of
``lane-eco-4`` line for line:

.. code-block:: text

   eco   func   fast     279.52      4.80       0      7.50       0     33.73
   eco   func   slow      35.06     10.43       0     20.29       0     28.19
   eco   shift  fast    2301.68      7.64       0         -       0     33.73
   eco   shift  slow    2168.15     23.31       0         -       0     28.19

``make lane-final`` took 4 h 36 min (08:24 to 13:00): floorplan to tree
23 min, global route 15 min, detailed route 89 min, the lane ECO with its
reroute and views the rest. The view corners and the ECO's timing sessions
now run side by side (``aeeb4fd``).

The lane's whole sign-off on this build is a SIGNOFF PASS (27 passed; N/A:
lock, frozen, antenna, rebuilt, levels, faults, record), 28 minutes at
``-j 8`` (drc 1,559 s and ir 1,652 s side by side). Its recorded figures
equal those of ``lane-signoff-6``, so ``runs/signoff.csv`` did not change:
setup +35.1 ps at SS, hold +4.8 ps at FF, static drop 0.342%, 96,514
placed cells, 40.6 mW.

Top
---

``make top-final`` started at 13:00 on the new lane views with the flow
of ``aeeb4fd`` (eco1b's repeater bound 250 ps). Synthesis to the tree step
took 13 minutes and global route 30. Detailed routing (12 threads, 14:04 to
14:48) converged to no marker with the counts of ``top-route-6`` (15,471,
1,998, 1,148, 20, 1, 1, 0), so this top repeats the delivered top through
routing.

The first ``make top-final`` died with its machine session during eco1's
reroute. A second ``make top-final`` in the same folder (15:11 to 17:35)
kept every finished stage by its stamps, redid eco1 from its repair step,
and ran eco1b with the 250 ps bound, eco2 and the views (``top-eco-9``).
``make signoff SIGNOFF_RECORD=--record`` then found both levels up to date
and ran the sign-off steps (``release-signoff-1``): the lane signs off, the
top is open on ``mutants`` alone, and all ten project checks pass.
