top-route-6: a new top with the grid, tree-step and route fixes of session commits a07ee64 to e828dc9
=====================================================================================================

``make top-gpl top-detail top-ir-early``, then ``make top-cts`` and
``make top-route``, in a new work folder (``build/t15`` under the cache
folder, linked as ``build/top``), from commit ``a07ee64`` and, for the tree
step and global route, ``e828dc9``. The synthesis is that of ``f80884c``
(``-nordff``), so the register file has no unnamed register. New against
``top-cts-24``:

- Rows stop 0.81 um above the lanes while the lanes' grid halo stays at
  0.54 um (``flow/cqe/config.mk``, ``flow/cqe/pdn.tcl``). The first full
  band row now starts at y 333.45 um with its VDD rail at the M5 VDD
  straps' first via (333.427 um) and its VSS rail at the VSS straps' first
  via (333.697 um). In ``top-route-5`` the first row started at 333.18 um
  and its VSS rail reached the grid only in the channels. The row at
  333.18 um is now cut back to the channels (7 segments), as the rows
  below it were already.
- A guard in the tree step moves a clock buffer whose detour (driver to
  buffer to its loads' centre, less driver to that centre) is over 100 um
  to the nearest point without detour, before the tree's repair.
- 10 ps more hold repair at the lane inputs (clock uncertainty at the
  lanes' clock pins), in the tree step and the ECO round.
- Global route reserves 22% of each layer instead of the platform's 25%
  (``flow/cqe/route_pre.tcl``).

Placement
---------

36,539 cells after global placement, band utilization 15.7%. The early
static drop of the placed top (``top-ir-early``, lanes at a fixed 30 mW
each, no wires): VDD 1.31%, VSS 1.51%. This is an estimate; the figure
that counts is sign-off's on the routed top.

Tree step
---------

The guard moved two buffers of the AXI4-Lite root tree
(``clkbuf_0_axil_root_clk``, 205.6 um of detour, and
``clkbuf_1_1_0_axil_root_clk``, 159.9 um). The tree step then added 91 leaf
buffers, 6 AXI4-Lite delay buffers and 52 port skew buffers. After its
repair: setup 0.0 ps, hold -74.8 ps at FF (estimate), 45,934 cells; the
hold repair stopped with RSZ-0064 on ``u_dealer/gen_stage[1]`` scan input
paths and ``u_w_slice`` input paths.

Side runs on copies of the placed database (``build/s8/cts[A-D]``, same
commit, four threads each), to find what set that hold figure:

==========  ==================================================  =================
variant     tree step                                           after its repair
==========  ==================================================  =================
A           no guard                                            hold -114.7 ps
B           guard moving to the nearest point without detour    hold -74.8 ps
C           as B, without the lane input hold margin            hold -74.8 ps
D           as B, with 5 ps of lane input hold margin           hold -74.8 ps
==========  ==================================================  =================

The guard helps, and the lane input margin does not bind in the tree step
(the worst lane input hold slack at FF before repair is +22.4 ps). The
worst hold endpoints are registers clocked late by long leaf wires, and
the stage's repair is the first of three.

Global route
------------

With the platform's 25%, the first global route had no overflow, but the
incremental route after the stage's slew repair (157 buffers on 85 nets)
stopped with GRT-0116 and the router's advice to use 22%; the congestion
report named gcells at the band's bottom edge beside channels 1 and 2
(x 203 to 218 um, y 339 to 345 um), with the core trunk's delay buffers
and the sequencer's hold buffers. Variant B's tree database routed with
22% in 1,431 s, and the build's own global route repeated it: no
overflow, 668,360 um of wire, setup -1.7 ps (TNS -4.8 ps) and hold
+9.2 ps after the stage's repair (1,531 hold buffers in its last pass),
48,834 cells. Detailed routing was started on that (12 threads).

Detailed route
--------------

12 threads, 55.4 min (peak 16.4 GB), to no marker after the last
optimization iteration (1,148 markers after the second). Fill cells
followed, and the flow's report and extraction of the routed database.

Routed database before the ECO rounds
-------------------------------------

Timing sessions with the flow's extraction (``eco.tcl``, step ``time``,
one mode and corner a session):

.. code-block:: text

   base func fast: setup 209.0 ps on 0 endpoints below 0, hold -13.7 ps on 6
   base func slow: setup -3.7 ps on 6 endpoints below 0, hold -10.0 ps on 1
   base shift fast: setup 589.2 ps on 0 endpoints below 0, hold 9.8 ps on 0
   base shift slow: setup 352.9 ps on 0 endpoints below 0, hold 34.1 ps on 0

``top-route-5`` read -14.4 ps of setup and -23.1 ps of hold on 110
endpoints at the same point. The worst hold endpoint is
``u_dealer/gen_stage[1].u_stage/deal_data[156]``, the register that the
tree step's repair could not take above -74.8 ps; the setup misses are six
``u_gather/gen_stage[0]`` row counters. At SS, 136 pins are over the
0.32 ns slew limit (worst 0.482 ns at ``place8902/A``), so the ECO round
with its slew repair and reroute is needed, as for ``top-route-5``.

``signoff run`` with ``--only rtl,ir`` on a scratch copy of
``signoff/cqe.toml`` that names this database (``build/s8/so-base``):

.. code-block:: text

   PASS  rtl   7 of 7 items passed, 175 s
           8370 of 8377 registers' next states proved equal to the RTL
           (7 compare points rest on 20000 random cycles)
   PASS  ir    2 of 2 items passed, 620 s
           drop/VDD 1.0436 % (at most 2), 7.31 mV at gen_lane[0].u_lane
           drop/VSS 0.86443 % (at most 2), 6.05 mV at gen_lane[3].u_lane

The RTL comparison passes on a routed top for the first time since the
read-port merging was found (``rtl-top-2``), and the static VSS drop fell
from 2.87% (``top-signoff-8``) to 0.86%: the worst nodes are now inside
the lanes, not on the first band row.
