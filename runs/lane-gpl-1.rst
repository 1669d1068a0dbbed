lane-gpl-1: first lane placement
================================

The lane went from RTL through global placement with ``make lane-gpl``, in
6 minutes on 8 cores. ``lane_ext`` had not been written yet, so the run used
a stand-in of our own in its place (the challenge store, two 31x31
multipliers with one register stage each, four 72-bit accumulators). Every
other module is the lane RTL as it stood. The figures below come from
``build/lane/reports/asap7/cqe_lane/base/figures.txt``.

The lane is twice the planned size. Synthesis gave 58,075 cells and
7,558 um2, of which the stand-in takes 23,389 cells and about 1,200 um2 of
logic, so the rest of the lane alone is about 34,200 cells. The deal buffer
(6,290 cells, 1,026 um2) and the evaluator (8,267 cells, 1,074 um2) are the
largest units. With the swap to scan flops (7,459 of them) the outline came
out at 69.6 x 338.0 um, and the die at 640 x 398 um, against the planned
59 x 290 um and 558 x 349 um.

=========================  ============  ============
figure                     plan          lane-gpl-1
=========================  ============  ============
cells after synthesis      29,000        58,075
scanned cell area          5,280 um2     8,101.5 um2
core as sized (54%)        17,100 um2    23,145 um2
lane outline               59 x 290 um   69.6 x 338.0 um
die (8 lanes)              558 x 349 um  640 x 398 um
ports on vertical tracks   450           459 on 3,381
clock gates                              91
scan chains                4             4 x 1,795
SLVT cells                 at most 25%   972 (1.5%)
=========================  ============  ============

Timing at SS after global placement (ideal clocks, placement parasitics):

.. code-block:: text

   Placed: WNS -215.3 ps, TNS -18292.7 ps, worst hold -4.4 ps, 97 endpoints miss by over 5%
   u_ext/b0[12]$_DFFE_PP_/QN    u_ext/p0[47]$_DFF_P_/D    -215.3

All 97 endpoints that miss by more than 47 ps are in the stand-in's
single-stage multipliers, so they say nothing about the real extension unit.
Outside it the worst paths are ``scan_en`` to the SE pins of the deal
buffer (-33 ps). The flow times ``scan_en`` with a half-period budget so that
the shift paths get hold repair, and the port's buffer tree is only built in
the repair after placement. Sign-off holds ``scan_en`` constant in both modes.

Not checked here: the real ``lane_ext``, hold and setup after the clock tree,
routing, and ``signoff run --early``, which needs the lane's sign-off
configuration. The planned 29,000 cells and the 58,000-cell ceiling of the
lane's limits need a second look once ``lane_ext`` lands.
