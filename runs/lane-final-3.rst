lane-final-3: the frozen lane with the measured growth, to GDS and views
=========================================================================

This run took the lane RTL of the freeze through ``make lane-final`` with 8
threads, with three flow changes since ``lane-final-2``: the sizing takes
10% growth from the scanned netlist (measured 11.6% in ``lane-gds-1`` and
9.2% in ``lane-final-2``) instead of the plan's 15%, the macro column has
two rows between macros, and the clock pin is 24 nm wide.

========================  ===================  ===================
                          lane-final-2         lane-final-3
========================  ===================  ===================
growth allowed            15%                  10%
lane outline              96.336 x 338.040 um  94.608 x 331.560 um
die (6 lanes)             638.0 x 398.0 um     632.0 x 395.3 um
cells at global route     98,961               96,512
cell area at global route 13,468.9 um2         13,281.9 um2
utilization, routed       52.1%                53.5%
SLVT                      2.1%                 1.8%
routing markers           2                    0
========================  ===================  ===================

Utilization counts cells, taps and macros over the core on the routed
database, fill aside (``scripts/lane_outline.py``).

Timing at SS, with ideal clocks until the tree and propagated after it:

==================  =========  =========  ===========
stage               WNS ps     TNS ps     worst hold
==================  =========  =========  ===========
global placement    -183.8     -133,608   -2.4
detailed placement  -0.7       -4.1       -2.5
tree, built         +35.5      0          -91.7
tree, repaired      +35.0      0          +9.6
global route        +7.7       0          +9.6
==================  =========  =========  ===========

As before, the misses at global placement are ``scan_en`` to the gates' SE
pins before its tree is built. Detailed routing ended with no marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.

The views (LEF, Liberty at SS, TT and FF, each written in a session of its
own, netlist, SPEF and SDC) are in ``build/lane/views``. The LEF equals the
one written from this run's clock-tree database, which the top used to
start early (``top-cts-6`` to ``top-cts-10``).

Not checked here
----------------

Sign-off timing, DRC and LVS of this database are in the sign-off run, not
in this record. The flow's own drop figure in its final report (5.96%)
feeds the grid at its stock points, not at the lane's supply pins, and is
not the lane's IR figure.
