top-route-5: detailed route of the new top (top-cts-23)
=======================================================

The placement, tree and global route of ``top-cts-23`` (commit ``ed483be``,
RTL of ``f800937``), detailed routing at 12 threads, then the flow's final
report, extraction and GDS merge (``make top-route-gds``) and the ECO
stage's timing session of the routed database (``CQE_ECO_STEP=time``,
sign-off's SDC with ``SIGNOFF_MODE`` set, one corner a session, the flow's
extracted SPEF), in ``build/t13`` under the cache folder.

The stages from placement to global route of this build ran by hand in a
work folder of their own (``build/t13``), beside the detailed route of
``top-cts-22``, which was stopped. The synthesis and floorplan results are
those of ``top-cts-22`` (same RTL and flow; the func SDC changed after them
only in the lock-up latch exceptions, which the flow's repair steps
override). Make's stamps for synthesis to detailed route were then written
from the committed files' contents, so that ``make`` continues from the
routed database; a clean build runs every stage again.

Detailed route
--------------

Converged to no marker in 50 min 36 s at 12 threads (16.8 GB peak):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13901.    (first pass)
   [INFO DRT-0199]   Number of violations = 1780.
   [INFO DRT-0199]   Number of violations = 881.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

Timing before any ECO
---------------------

.. code-block:: text

   base func fast: setup 190.6 ps on 0 endpoints below 0, hold -23.1 ps on 110
   base func slow: setup -14.4 ps on 13 endpoints below 0, hold -4.4 ps on 12
   base shift fast: setup 556.8 ps on 0 endpoints below 0, hold 7.7 ps on 0
   base shift slow: setup 345.5 ps on 0 endpoints below 0, hold 35.0 ps on 0

Setup at SS misses on gather stage 0's ``pending_rows_after`` registers
(-14.4 ps) and the sequencer's state; hold at FF misses on lane 5's
``deal_data`` inputs (-23.1 ps, 110 endpoints), which read +0.7 ps at
global route. The ECO stage's repair round with a reroute (``eco1``) and
its swap round (``eco2``) take these; both levels' sign-off then follows.

After this run, comments in ``flow/cqe/cts_pre.tcl`` and
``flow/cqe/cts_post.tcl`` were corrected (the RTL comparison's count is not
the copied gates', ``top-signoff-7``); no command changed, and the tree
stage's stamp was written again from the new contents rather than the stage
run again.

The ECO round (``eco1``) started on this database. Its repair session,
with its own additions to the SDC (the lanes' early derate, the extra hold
uncertainty on the crossings, the lane-input setup margin), read setup
-14.4 ps and hold -34.4 ps at SS and hold -15.1 ps at FF; it found nothing
to do for the port registers or the pins, and left setup +3.8 ps at SS and
hold +10.0 ps (its margin) at both corners with 1,006 new or resized cells,
in its own timing before the route. Its full reroute was in its third pass when this record was written;
its result, the swap round and the views are not recorded here.
