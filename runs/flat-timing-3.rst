flat-timing-3: flat timing of the routed top after both ECO rounds
==================================================================

``scripts/flat_timing`` on the top's netlist and SPEF of ``top-eco-2`` with
six copies of the lane's netlist and SPEF of ``lane-eco-1``, each mode and
corner in a session of its own, two at a time, 9.3 minutes in all.

.. code-block:: text

    mode  corner  setup WNS  setup TNS  viol.  hold WNS  viol.  into hold  out hold
    func      SS      -91.1     -217.6      5      10.3      0      102.2      10.3
   shift      SS      213.9        0.0      0      10.3      0       96.3      10.3
    func      FF      154.0        0.0      0      -2.6     32       26.4      -2.6
   shift      FF      497.4        0.0      0      -2.6     32       26.4      -2.6

The setup misses are the three of ``top-signoff-3`` (the gather gates of
taps 5 and 0, and ``axil_awvalid`` into ``u_axil_regs/_2712_``) and two
paths from the lane reset registers of lanes 4 and 0 into the lanes
(-4.5 and -1.9 ps). Hold into the lanes holds a lead of 26 ps at FF
(review finding R9). The 32 hold misses at FF, by up to 2.6 ps, are paths
out of the lanes, which the lane's timing view times a few ps better than
flat timing does, so sign-off on the top does not see them.

Before the second round (``flat-timing-2``, on ``top-eco-1``) func SS had
23 setup misses (-89.4 ps, TNS -506.2 ps) and FF hold -6.9 ps on 34
endpoints.
