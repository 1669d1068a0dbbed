flat-timing-1: the whole block flat, before the top's detailed routing
=======================================================================

``scripts/flat_timing`` timed the top of ``top-cts-10`` with its six lanes
in place: the top's netlist written from its global-route database with
wires estimated from the global routes (the top had no SPEF yet), and the
routed lane of ``lane-final-3`` with its extracted SPEF in every copy. Each
mode and corner ran in a session of its own, two at a time, 9.4 minutes in
all and 6 GB a session.

.. code-block:: text

    mode  corner  setup WNS  setup TNS  setup viol.  hold WNS  hold TNS  hold viol.  into setup  into hold  out setup  out hold
    func      SS     -144.9     -669.7           12      -6.1     -51.2          21       -33.9      107.2       50.3      -6.1
   shift      SS      165.9        0.0            0     -20.5   -1139.3         141      2351.5      107.2     2470.4      -6.1
    func      FF       68.8        0.0            0      -7.0    -160.2         154       324.8       30.7      386.8      -7.0
   shift      FF      471.9        0.0            0     -15.3   -1661.4         309      2513.6       30.7     2630.1      -7.0

Hold into the lanes, the failure of review finding R9, is met with margin
at both corners (+107.2 ps at SS, +30.7 ps at FF): the lane spine clocks each
lane pin ahead of the stage registers that feed it. Setup in ``func`` mode at
SS misses by the same 145 ps as the top's own report at global route, on the
outer taps' gate enables; two lanes' input paths miss by 34 and 30 ps. Hold
misses in shift mode are AXI4-Lite registers taking scan data from core
flops, and in ``func`` mode a few lane outputs into the top by 6 to 7 ps.

Not checked
-----------

The top's wires are estimates from global routing, not an extraction, so
these figures stand for the routed top only until its SPEF replaces them.
