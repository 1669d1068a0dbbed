top-cts-11: the ECO fixes moved into placement and the clock tree
==================================================================

Both ECO rounds on the routed top (``top-eco-1``, ``top-eco-2``) mended
faults whose cause lies before routing. In this run each fix moved to the
stage where its cause is, and we took the placement of ``top-cts-10`` through
detailed placement, the tree and global route again. The netlist is that of
``top-cts-10``, older than the one with the registered job setup and the
AXI4-Lite register slice.

The new parts of ``place.tcl`` were applied to a copy of that run's
``3_3_place_gp.odb`` by a session that sources the committed hook as the
flow does. Detailed placement, the tree and global route were the flow's
own stages, with 4 threads. The tree read the lane's early views, as
``top-cts-10`` did, and global route read the current lane views
(``lane-eco-1``), where ``top-route-2`` had read those of ``lane-final-3``.
The flow's tree stage of ``top-cts-10`` was run again first on the same
inputs and matched it (WNS -64.1 ps, 45,075 cells against 45,066).

Causes and fixes
----------------

Lane gate enables. The one inverter behind each lane enable register also
fed the root enable and the gather gate's register, and placement put it
near the root. ``place.tcl`` now gives every lane gate a copy of that
inverter beside it, fed straight from the register, past the buffers that
placement had already put on the way (tap 0 had one). The enable paths at
the outer taps went from -61.8 ps to +239.9 ps at SS after the tree.

Scan clock muxes. The slow mux inputs did not come from placement. The tree
builder moves a clock's driving cell towards its sinks, and it took the
AXI4-Lite mux from beside the pins down into channel 3:

.. code-block:: text

   u_clock_ctrl/u_axil_mux/u_mux (um)
   after placement              316.0  391.2
   after clock_tree_synthesis   369.3  220.5
   after detailed placement     417.6  220.6

``cts_pre.tcl`` therefore holds both muxes FIRM while the tree is built, and
``cts_post.tcl`` frees them for repair. The repeaters every 40 um, the first
at the driver, stay in ``cts_pre.tcl`` for any input whose driver is still
further away. None were needed here. With the mux moved by hand to where
the builder had put it, the hook placed 28 repeaters and every mux pin read
under 17 ps at SS. ``place.tcl`` also gives ``test_mode``, which the SDC
holds constant and ``buffer_ports`` therefore skips, a BUFx12f at its pin.

Clock pin slew. The stage gates' nets are too small for the builder's sink
clustering, so some leaves still span 70 um or more. After the tree, the
clock pins over 50 ps at SS get a buffer for each group of neighbours, as
the ECO did (22 nets, 38 buffers). A variant that copied the leaf's own
buffer onto the level above instead, which adds no stage, loaded that level
so much that 63 ps of hold at FF (``axil_reset`` to ``core_reset`` on the
scan path) was left unrepaired. It was dropped.

Port register skew. After the tree, port registers more than 25 ps ahead
of the port registers' mean take a delay buffer on their clock, searched
through buffers or up to three cells of any kind, as in both ECO rounds.
Two rounds gave 16 buffers.

AXI4-Lite latency. Holding the mux does not make the ECO's delay after it
unnecessary. The AXI4-Lite tree came out about 110 ps earlier against
``core_clk`` than in ``top-cts-10``, and hold repair took some 400 more
buffers at the sequencer's configuration registers and 1,200 more cells in
all. ``cts_post.tcl`` now adds BUFx2 cells after the mux until the old lead
of 143 ps is back (8 buffers, 292.3 to 144.8 ps).

Results
-------

The first column is ``top-cts-10`` and ``top-route-2``'s global route; the
second is this run's first tree, without the AXI4-Lite delay. Slack and
cells are the flow's own figures. Slew, skew and arrival figures come from
a session on each database with both corners, the functional SDC and
placement estimates.

After the tree (early lane views, flow figures unless marked):

=======================================  =================  =================  =================
after the tree                           top-cts-10         first tree         top-cts-11
=======================================  =================  =================  =================
WNS / TNS at SS                          -64.1 / -320.4     -101.9 / -136.9    -101.9 / -153.5
worst hold                               +9.8               +9.9               +9.9
cells / hold buffers                     45,066 / 4,247     46,820 / 5,072     45,614 / 4,649
lane gate enable, tap 0 / tap 5          -61.2 / -61.8      +281.2 / +239.9    +281.2 / +239.9
gather gate enable, tap 5                -64.1              -101.9             -101.9
worst slew into the scan clock muxes     731.8 ps           24.4 ps            24.4 ps
clock pins over 50 ps at SS (worst)      131 (175.3 ps)     0 (47.3 ps)        0 (47.3 ps)
port registers, widest from the mean     47.5 ps            32.3 ps            32.3 ps
AXI4-Lite lead on ``core_clk``           143.1 ps           255.7 ps           103.6 ps
=======================================  =================  =================  =================

After global route (current lane views). The first four rows are the
flow's figures with its global-route estimates, the rest come from
placement estimates on the same databases:

=======================================  =================  =================  =================
after global route                       top-route-2        first tree         top-cts-11
=======================================  =================  =================  =================
overflow                                 0                  0                  0
WNS / TNS at SS                          -148.5 / -1432.4   -94.7 / -1115.0    -132.0 / -441.1
worst hold                               +1.3               +7.6               -18.2
cells / hold buffers                     48,518 / 6,489     49,774 / 7,137     47,982 / 6,301
lane gate enable, tap 0 / tap 5          -58.1 / -70.9                         +281.2 / +239.9
gather gate enable, tap 0 / tap 5        -60.1 / -64.1                         -79.2 / -96.5
worst slew into the scan clock muxes     731.8 ps                              24.4 ps
clock pins over 50 ps at SS              131                                   0
port registers over 47.05 ps             1 of 603                              0 of 439
=======================================  =================  =================  =================

(hold buffers are the cells named ``hold*`` in the database; port
registers are counted as ``eco.tcl`` finds them, so the two counts differ
with the netlist)

The global route stage took 28 minutes and 3.7 GB, against 50 minutes for
``top-route-2``, mostly because setup repair started from 280 failing
endpoints instead of 309 and hold repair from 1,651 instead of 1,718.

What is left
------------

At global route the worst paths are the gate enables that decode the
sequencer's state or a stage's request across the band:

.. code-block:: text

   gen_stage[5].u_own/read_pointer -> gen_tap[5].u_gather_gate ENA   -132.0 ps
   u_job_seq/state[3]              -> gen_tap[0].u_gather_gate ENA   -114.4 ps
   u_trace_rx/ready_q              -> trace_tready                    -61.8 ps
   u_job_seq/state[3]              -> gen_tap[0].u_deal_gate ENA      -47.5 ps

The new RTL registers the job setup beside each gather gate, which should
take the gather gate paths from ``u_job_seq/state`` away. The deal gate path
at tap 0 was not checked against it. The tap 5 path is the gather stage's
own request through three OR gates and a long wire to the tap, and the leaf
buffer on its launching register adds 45 ps to it. Placement of that OR
tree is the next thing to look at. Hold at global route stopped at
-18.2 ps on five lane outputs into ``u_job_seq`` (RSZ-0064), which the
first tree had repaired.

The AXI4-Lite delay is judged on the tree as built. Repair then moved the
lead to 103.6 ps after the tree and 94.3 ps at global route, so it is kept
only roughly. The slew and skew figures are estimates. Detailed route,
extraction and ``signoff`` were not run, clock pin slew at TT and timing in
shift mode were not looked at, and nothing here was run on the new netlist.
The place hook's new parts and the tree hooks were each seen to stop the
flow on a database without lane gates, a lane gate without an enable
driver, an SDC without case analysis, a missing mux, a mux input without a
driver, a clock without registers and a top without port registers.
