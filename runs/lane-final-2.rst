lane-final-2: the frozen lane RTL from synthesis to routing
============================================================

This run took the lane RTL of the freeze (commit ``ec1790d``: the 8-entry
term queue and the lane control changes after ``lane-gds-1``) through
``make lane-final`` in a build folder of its own, with 6 threads, while the
top was worked on. The flow and its settings were those of ``lane-gds-1``.
The macro gap and the narrower clock pin came later and are not in it.

Sizing
------

``flow/cqe_lane/floorplan.tcl`` sized the lane from the scanned netlist for
54% after 15% growth, and solved the die for 1.6:1 with 6 lanes:

========================  ===============
synthesized cells         85,664
scanned cell area         12,337.0 um2
scan flops                10,961 in 4 chains of 2,740 or 2,741
clock gates               108
lane outline              96.336 x 338.040 um
die (6 lanes)             638.0 x 398.0 um (1.603)
========================  ===============

Timing at SS
------------

Ideal clocks until the tree, then propagated, with scan flops, clock gates,
5% OCV and 30 ps of setup uncertainty:

==================  =========  =========  ===========
stage               WNS ps     TNS ps     worst hold
==================  =========  =========  ===========
global placement    -98.6      -197,535   -3.2
detailed placement  -16.4      -5,713     -3.0
tree, built         -30.1      -1,678     -123.0
tree, repaired      -1.2       -1.7       -1.7
global route        0.0        0.0        7.5
==================  =========  =========  ===========

No path missed by more than 5% of the period after detailed placement, so
the RTL needs no change for timing. As in ``lane-gds-1``, the misses at
global placement are ``scan_en`` to the gates' SE pins before its tree is
built.

Cells grew from 81,310 at detailed placement to 98,961 at global route,
mostly hold buffers on the scan chains, which are stitched by location across
clock-gate branches. Cell area grew 9.2% from the scanned netlist (12,337 to
13,469 um2), against the 15% that the sizing allows, so the utilization
stays below 54% (47.3% placed). SLVT is 2.1% of cells.

Routing
-------

Global routing had no overflow. Detailed routing ended after its
optimization rounds with two markers, the same pair as in ``lane-gds-1``
where the stacked macros abut, since this run predates the macro gap:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2.
   [INFO ANT-0002] Found 0 net violations.

Not checked
-----------

The final report, GDS and views of this run were still being written when
the session closed, so their figures and a sign-off run on this database
are not part of this record. The flow's own static drop report in the final
stage (7.73%) feeds the grid at its stock points, not at the lane's supply
pins as the top does, and is not the lane's IR figure.
