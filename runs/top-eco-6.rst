top-eco-6: the ECO rounds with the port register moves and the long-wire repeaters
==================================================================================

``make top-final`` on the routed database of ``top-route-6``
(``build/t15``), commit ``4caa472``: the ECO round eco1 now runs the
``ports`` edit (``flow/cqe/eco.tcl``, port register clock balance) ahead
of the ``slew`` edit, which now also puts a repeater on long wires, and
the ``leaves`` edit. Synthesis to routing are those of ``top-route-6``
(their stamps did not change); eco1, the swap round eco2, the GDS and the
views ran again. The databases of ``top-eco-5`` were kept in
``build/s9/t15-eco2`` (not committed).

Why
---

``top-signoff-9`` failed ``clocks`` on eight late port registers and left
three pins over the 0.32 ns slew limit at SS (rows ``cqe:clocks`` and
``cqe:electrical``). A probe of ``top-eco-5`` at SS in the flow's
extraction traced the W slice's clock: from the AXI4-Lite root at
(417.6, 264.3) up to ``clkbuf_1_1_0_axil_root_clk`` at (368.2, 333.4) in
the band, back down to ``wire11481`` at (417.6, 267.8), 4 um from the root,
then down the channel to the slice's gate; its 34 port registers came
80 ps after the axil_clk mean and two of them 153 ps after it.
``lane_rst_n[4]`` hung on a late leaf 84 ps after the core_clk mean.

Trials of the repair session alone
----------------------------------

The repair session of eco1 was run alone on ``top-route-6`` (about 2.5 min
each, in ``build/s9/e1``) while the edit was written. What each trial
showed, and what it changed in the edit:

- Moving only registers and gates up their branch on a linear wire
  estimate moved the root gate for six late registers on it, taking the
  whole block 17 ps earlier: a moved pin must now clock registers alone
  (gates of registers and buffers between), three quarters of them port
  registers.
- A late register under a moved gate read with no wire on the moved
  connection, so the session's hold and setup repair worked on clock
  arrivals up to 400 ps wrong (setup -198.8 ps at SS): the estimate is now
  annotated on each moved connection (``set_assigned_delay``) until the
  reroute.
- A 380 um unbuffered move was chosen on a linear estimate: the wire is
  now a distributed RC estimate (0.1 ps/um and 0.0015 ps/um²), moves are
  limited to 200 um, and a gate's own output is no candidate (moving the W
  slice's second-level buffers onto its ICGx1 made the slice 118 ps late).
- The early balance against a fixed mean left the AR slice 75 ps after a
  mean 40 ps lower: registers below a move now aim at a quarter of the
  bound from the mean before the moves, the rest at the bound from the
  moving mean.

Round eco1: repair and full reroute
-----------------------------------

.. code-block:: text

   ECO: port skew: u_clock_ctrl/lane_rst_n\[4\]$_DFF_P_/CLK moved from clknet_leaf_12_core_trunk_clk_regs to clknet_1_1_0_core_trunk_clk_regs, 730.8 ps estimated 51.8 earlier, 1 registers below
   ECO: port skew: leaf_buffer11551/A moved from clknet_leaf_6_core_trunk_clk_regs to net11469, 680.6 ps estimated 57.6 earlier, 5 registers below
   ECO: port skew: u_w_slice/wire11480/A moved from net11476 to clknet_0_axil_root_clk, 465.1 ps estimated 146.6 earlier, 37 registers below
   ECO: port skew core_clk after the edit, with the moves' estimates: mean 678.0 ps, ... -23.0, ... +11.5
   ECO: port skew axil_clk after the edit, with the moves' estimates: mean 538.9 ps, ... -21.0, ... +60.2
   ECO: port skew: 3 clock pins moved up their branch, 0 buffers left without a load removed, 89 delay buffers
   ECO: 12 clock pins over 50 ps at SS or 25 um from their driver on 7 nets: 8 leaf buffers
   [INFO RSZ-0034] Found 97 slew violations.
   [INFO RSZ-0038] Inserted 16 buffers in 50 nets.
   [INFO RSZ-0032] Inserted 738 hold buffers.
   ECO: after, slow: setup 9.5 ps, hold 18.5 ps
   ECO: after, fast: setup 206.7 ps, hold 10.0 ps
   ECO: 984 new or resized cells

The slew edit put 68 repeaters halfway along cell inputs over 290 ps at SS
more than 40 um from their drivers, among them ``u_ar_slice/out_data[6]/SE``
(313.4 ps, 169.1 um) and ``place8902/A``. The lanes' input pins were left
out: their views carry no slew limit. The round took 738 hold buffers
against 516 in ``top-eco-5``. The reroute of every signal net ran at 12
threads in 48.2 min (peak 15.8 GB) to no marker.

Round eco2: Vt swaps
--------------------

No hold or setup swap; three slew swaps, each an INVx1 in ``u_cfg_bus``
that drives a cfg pin of lane 5 over a long wire (the reroute of eco1 took
their output slew over the limit):

.. code-block:: text

   ECO: u_cfg_bus/_0537_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL slew at u_cfg_bus/_0537_/Y 348.0 to 300.8 ps
   ECO: u_cfg_bus/_0690_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL slew at u_cfg_bus/_0690_/Y 343.6 to 297.0 ps
   ECO: u_cfg_bus/_0527_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL slew at u_cfg_bus/_0527_/Y 323.2 to 279.3 ps
   ECO: after, slow: setup 15.44 ps, hold 23.36 ps
   ECO: after, fast: setup 209.53 ps, hold 1.11 ps

The FF hold margin is 1.1 ps, down from 3.4 ps in ``top-eco-5``.

Port registers as routed
------------------------

A probe of eco1's routed database at SS in the flow's extraction (the
same session as for ``top-eco-5``; not committed) read the port registers
within -22.8/+21.4 ps of the core_clk mean (``lane_rst_n[4]`` last) and
-24.8/+35.6 ps of the axil_clk mean (``u_w_slice/out_data[21]`` last),
against 47.05 and 94.1 ps. The lanes' input pins: 35 over 320 ps at SS
(33 on ``top-eco-5``), which no check bounds; see the review table.
