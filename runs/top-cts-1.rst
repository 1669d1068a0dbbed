top-cts-1: balancing the taps against the lanes' own tree
==========================================================

These runs built the top's clock tree on the placement of ``top-gpl-2``
(stand-in lane views written from the lane's clock-tree database). Four
trees were tried. Each was judged at SS and FF, before repair, by the worst
slack of paths into the lanes (stage registers to lane pins) and out of
them (lane pins to the top), as ``cts_post.tcl`` writes them to
``cts_lane_balance.rpt``.

The lane's view gives its internal tree as clock tree path arcs, 277 ps
(min) and 470 ps (max) at SS. The max is the clock pin of a trace bank. The
lane's port registers sit at about 356 to 374 ps, and its ``gath_valid``
arc from the clock pin is 613 ps.

Stock tree
----------

The tree builder takes a macro's ``max_clock_tree_path`` as its insertion
delay. It clocked the lane pins at about 350 ps and then delayed the rest of
the top to meet pin plus 470 ps, and more. The root's own registers
(``hold_count``, the reset synchronizers) ended at 1,086 ps, the stage
registers at up to 991 ps and the AXI4-Lite registers at 350 ps:

.. code-block:: text

   core_clk  626.3  991.5 latency   (gen_lane[0] pin + 277.1 internal ... u_dealer/credit)
   Top cts_built: WNS -534.6 ps, TNS -108849.3 ps, worst hold -548.5 ps

Setup repair was still at -487 ps after 780 moves and was stopped.

Lane pins as plain sinks
------------------------

With ``-no_insertion_delay`` the tree was compact (95 to 504 ps), but the
lane pins came out with the top's registers at about 455 ps, which puts the
lanes' port registers some 370 ps behind the stages that feed them. That is
the hold failure of review finding R9, on every deal and configuration bit.
It was not taken further.

Lane gates on the trunk
-----------------------

``cts_pre.tcl`` now takes the six lane gates out of the tree before it is
built, and ``cts_post.tcl`` joins each one to the net that clocks the
gather gate at its own tap. The lane pin then runs one gate behind the
trunk, and the stages' branches continue below their own gates. A first
attempt joined the lane gates to the nearest upper-level trunk buffer, up
to 195 um away, and a second to the deal gate's net, which the builder's
latency balancing had given nine delay buffers. Both put the lane pins
late (600 to 680 ps):

==========================  ===========  ===========  ===========
worst slack, before repair  nearest      deal gate    gather gate
                            trunk node   net          net
==========================  ===========  ===========  ===========
lane pin (lane 0, SS)       about 650    607.7        488.4
into lanes, setup, SS       453.2        563.1        438.7
into lanes, hold, SS        -299.3       -205.3       -133.3
into lanes, hold, FF        -219.3       -140.7       -106.5
out of lanes, setup, SS     -617.0       -545.9       -406.7
out of lanes, hold, SS      107.8        353.4        270.7
out of lanes, hold, FF      51.2         209.6        167.0
==========================  ===========  ===========  ===========

The remaining miss out of the lanes is one path at each tap, and it is in
the RTL. The gather stage's occupancy gate takes its enable from the lane's
``gath_valid`` in the same cycle:

.. code-block:: text

   488.4 ^ gen_lane[0].u_lane/core_clk
  1101.9 ^ gen_lane[0].u_lane/gath_valid       (613.5 in the lane's view)
  1427.6 ^ u_gather/gen_stage[0].u_stage/_1364_/Y (OR3x1)
  1598.2 ^ u_clock_ctrl/gen_tap[0].u_gather_gate/gen_x2.u_icg/ENA
  1171.5   data required time (gate clock at 273.6 plus a period)

Even with the lane pin at the gate's own clock and no logic in between, the
lane's clock-to-output leaves under 300 ps for the OR tree and the wire
to the gate. ``gather_stage_request`` should come from a register (the
stage's queue state and a registered copy of the lane's valid), so that the
gate opens a cycle later while ``gath_valid`` is held.

Routed lane's views
-------------------

The flow was then run again from synthesis on the routed lane's views. Their
tree is shorter (253 and 431 ps at SS, 165 and 279 ps at FF) and
``gath_valid`` leaves the lane after 505 to 530 ps at SS. The lane gates took
their clocks from the gather gates' nets as above:

=============================  ===============  ===============
                               stand-in views   routed lane
=============================  ===============  ===============
into lanes, hold, SS / FF      -133.3 / -106.5  -96.8 / -118.6
out of lanes, setup, SS / FF   -406.7 / -33.3   -310.1 / -10.7
out of lanes, hold, SS / FF    270.7 / 167.0    205.2 / 121.5
WNS before repair              -437.0           -478.0
WNS after repair               -248.2           -328.4
worst hold after repair        -147.6           -151.4
hold buffers                   7,396            4,021
cells after repair             55,250           50,873
=============================  ===============  ===============

Of the 4,021 hold buffers, about 1,400 end on lane pins (1,210 of them on
``deal_data``), mostly at the far end of chains of three or four. Those are
the R9 paths: the deal and configuration stages are still clocked ahead of
the lanes' port registers by about 100 ps at FF. The rest are scan shift
paths (551 chains end on SI pins) and register paths inside the top. The
lane pins would have to run about 120 ps earlier, which needs a lane gate
with more drive and its clock from one trunk level higher, and the gather
gate's enable path would then also close.

After repair the worst setup path is no longer at the lanes. It runs from
``trace_tvalid`` (470 ps after the registers' mean clock) to the enable of
a skid-buffer clock gate in ``u_trace_rx``, which the tree clocks about
290 ps before that mean. Like the gather gate, that gate takes its enable
from a port within the same cycle, and it cannot close while the gate sits
at the top of its branch.

Not checked
-----------

The lane gate is an ICGx2 driving an 18 fF clock pin (170 ps). Upsizing it
to ICGx4 would move the lane pins about 60 ps earlier. Skew inside the
top's own registers and the clock slew at the tree's pins were not measured
in these runs, and flat timing across the lanes was not run.
