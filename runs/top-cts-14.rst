top-cts-13 to top-cts-15: the new top netlist through the clock tree
====================================================================

The top was synthesized again from commit ``ab0f04f`` (the gather gates'
setup term registered at each tap, the AXI4-Lite request slices, state
encodings kept) to 36,254 cells, and taken through placement and the tree
with the stages of ``0e74948`` (the ECO fixes in placement and the tree)
and the scan chains by clock branch. All three runs read the lane views of
``lane-eco-1``, with 4 threads.

top-cts-13 (stopped)
--------------------

The chains were stitched by the nearest ``clock_ctrl`` gate (22 branches,
21 latches). After the tree the worst setup path ran from gather stage 5's
own queue pointer to its gate's enable, -283.5 ps at SS: the stage's
request also feeds the root enable, and its last two gates stood between
the stage and the root, so the enable crossed 200 um of band twice. Hold
repair then reached shift paths of up to -60 ps between the ungated
AXI4-Lite registers and those behind the gates that synthesis inferred in
``axil_regs``, which the tree balances only coarsely. We stopped the run in
hold repair.

.. code-block:: text

   Startpoint: u_gather/gen_stage[5].u_stage/u_own/read_pointer$_SDFFE_PP0P_
   Endpoint: u_clock_ctrl/gen_tap[5].u_gather_gate/gen_x2.u_icg
     1103.6 v u_gather/place9063/Y (BUFx2_ASAP7_75t_L)
     1193.8 v u_gather/_615_/Y (OR2x2_ASAP7_75t_L)
     1261.4 v u_clock_ctrl/wire11619/Y (BUFx12_ASAP7_75t_L)
     1332.0 v u_clock_ctrl/wire11618/Y (BUFx12_ASAP7_75t_L)
     1468.6 v u_clock_ctrl/_218_/Y (OR4x1_ASAP7_75t_L)
     -283.5   slack (VIOLATED)

Fixes: placement gives every stage gate its own copies of the shared
drivers in its enable cone, beside the gate, up to three levels (51
copies), and every clock gate, inferred ones too, is a scan branch (93
branches, 92 lock-up latches).

top-cts-14
----------

Setup after repair met: +0.9 ps at SS, no failing endpoint (-267.6 ps
before repair, on the AXI4-Lite slices' SE pins from ``scan_en``, which the
flow leaves free). Hold repair stopped at -152.9 ps with RSZ-0064. The worst
path was a lock-up latch between an ``axil_clk`` branch and a ``core_clk``
branch. In shift both branches run on ``scan_clk``, but with ``scan_en`` free
the flow times the latch in func, where it opens on an ``axil_clk`` falling
edge that meets a ``core_clk`` rising edge. The repair now leaves latch
paths between the two clocks out; shift-mode sign-off times them.

top-cts-15
----------

Also run without gate cloning in repair. The result is the same but for
the latch path:

==========================  ============  ============  ============
figure (SS unless noted)    top-cts-11    top-cts-14    top-cts-15
==========================  ============  ============  ============
netlist                     old           ab0f04f       ab0f04f
setup before repair (ps)    -101.9        -267.6        -267.6
setup after repair (ps)     -                +0.9          +0.9
worst hold after repair     +9.9          -152.9        -108.6
cells after the tree        45,614        45,666        45,660
hold and repair cells       4,649         6,537         6,531
scan branches / latches     22 / 21 (*)   93 / 92       93 / 92
==========================  ============  ============  ============

(*) in run ``top-scan-1``; ``top-cts-11`` had the old chains.

Hold buffers after the tree, counted by the register that each ends on
(top-cts-14, 6,530 in all): 1,900 in front of the gather stages' own
queues, which take the lanes' outputs and now get the 6% early derate of
``flat-timing-4``; 1,000 on the trace input skid; 900 on the transfers
between ``axil_clk`` and ``core_clk`` (the sequencer's job copy and the
register file); some 300 on scan inputs. The chain order therefore no
longer drives the count, and the lane outputs and clock crossings do.

Left open: 40 paths from the AXI4-Lite write slice into ``axil_regs`` miss
hold by up to 108.6 ps at FF. The tree builder cloned one of
``axil_regs``' gates, and the copy's clock arrives 217 ps after the slice's
at the south pins. The sequencer's job copy misses by up to 99 ps against
the AXI4-Lite tree's 137.6 ps lead. Both go to the routed database's ECO
stage, and the lead is to be set again from both directions' transfers.
