axil-build-1: both levels built again for the AXI4-Lite reset mend
==================================================================

The top's RTL changed after release 1.0 (``0585c7f`` and ``0f37a1c``, run
``axil-reset-1``), so the top has to be laid out again. Release 1.0's
databases were gone with the earlier build cache, so the lane, whose RTL
did not change, was built again first. ``make lane-final`` ran in
``/var/cache/nias-cqe/build`` (linked as ``build/``), then ``make
top-final`` at commit ``af36be4``.

Lane
----

The lane's stages to the end of its detailed route ran from 21:45 to 00:37,
and its ECO repair from 00:44 to 01:12, in a machine session that ended
during the ECO's route. The next ``make lane-final`` in the same folder kept
those stages by their stamps and routed the ECO again from 03:48 to 06:38
(4 threads), then wrote the final files and the views by 07:16.

The lane repeated release 1.0's lane exactly. The ECO route's passes ended
at the markers of ``lane-eco-4`` (493, 399, 398, 2, 0), and its eight
timing sessions print that run's table line for line:

.. code-block:: text

   eco   func   fast     279.52      4.80       0      7.50       0     33.73
   eco   func   slow      35.06     10.43       0     20.29       0     28.19
   eco   shift  fast    2301.68      7.64       0         -       0     33.73
   eco   shift  slow    2168.15     23.31       0         -       0     28.19

The ECO's route took 2 h 50 min here against 1 h 22 min in ``lane-eco-4``,
with each of its first two passes over an hour.

``signoff run signoff/cqe_lane.toml -j 4 --record`` on these databases
(``lane-signoff-9``, 07:31 to 09:08 beside the top's run) ended in SIGNOFF
PASS with 28 checks passed and frozen, antenna, rebuilt, levels, faults
and record not applicable. Its figures equal those of ``lane-signoff-8``,
so ``runs/signoff.csv`` did not change: setup +35.1 ps at SS, hold +4.8 ps
at FF, 85,664 synthesized cells, 40.6 mW.

Top, to detailed routing
------------------------

``make top-final`` started at 07:16 on the new lane views. Figures from
the flow's own reports (setup and hold at SS and FF as the flow estimates
them):

=====================  ========  ========  ===========  ======
stage                  WNS ps    TNS ps    worst hold   cells
=====================  ========  ========  ===========  ======
tree, built            -323.0    -16,262   -144.7       38,771
tree, repaired         -0.4      -0.4      -40.9        44,133
global route           +0.3      0         +9.9         46,027
=====================  ========  ========  ===========  ======

Global routing ended with no overflow (667,552 um of wire on 44,757 nets).
Detailed routing started at 08:31 at 12 threads; its first pass left
14,681 markers.

The synthesized netlist of this top passed the bench in the netlist runs of
``signoff run signoff/cqe.toml --only gatesim`` (``gatesim-top-1``): each of
the twelve runs, ``resets`` among them, passed from the four starting
states. The thirteenth item, the final netlist, errs because that netlist
does not exist yet, so the check as a whole is not passed.

Not done here
-------------

The top's ECO rounds, views and sign-off, and the project's checks on the
top, had not run when this record was written. The top's figures in the
README stay release 1.0's until they have.

The top's detailed route, ECO rounds and views were finished in the next
machine session (``top-eco-10``); its sign-off there is ``top-signoff-13``
and the project's checks ``project-checks-7``. ``top-signoff-13`` failed
``levels`` because ``lane-signoff-9`` had been written to another folder;
the lane's run in its default folder (``lane-signoff-10``) and the top's
after it (``top-signoff-14``, SIGNOFF OPEN on mutants only) followed in
the session after.
