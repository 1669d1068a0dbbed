top-cts-16 and top-route-4: the top with every gate enable from registers
=========================================================================

Synthesis of commit ``7152451`` (the AXI4-Lite write response from one
register, the stage gates' reset hold from a register at each tap) through
placement, the tree and global route with the stages of ``bfe17c0``, 4
threads, the lane views of ``lane-eco-1``, then detailed routing with 8
threads.

The tree (top-cts-16)
---------------------

.. code-block:: text

   Scan: chains of 2006/2007/2007/2007 flops over 93 clock branches, 92 lock-up latches
   Clock: 60 enable drivers copied beside their stage gates
   Clock: 19 leaf nets with a clock pin over 50 ps, 28 leaf buffers
   Clock: axil_clk 244.1 ps ahead of core_clk after the tree, 133.6 ps after 6 delay buffers
   Clock: port skew round 3, 650 port registers, mean 689.1 ps, 0 over 25 ps early
   Top cts_built: WNS -212.8 ps, TNS -3320.3 ps, worst hold -138.2 ps, 39533 cells
   Top cts: WNS 1.7 ps, TNS 0.0 ps, worst hold -15.2 ps, 46781 cells

Global route (top-route-4)
--------------------------

No overflow on any layer (11.5% of the routing resource used). Setup at SS
reads -3.6 ps on one endpoint (TNS -3.6 ps), hold +7.9 ps, 49,716 cells. The
one path is ``trace_tvalid`` into ``u_trace_rx/accept_q``, through a BUFx3
and an AND3x1 that repair left at the pin's cone; detailed routing usually
gives back more than that at this level.

=========================  ===========  ===========  ===========
figure (SS unless noted)   top-route-2  top-route-3  top-route-4
                           (old RTL)    (ab0f04f)    (7152451)
=========================  ===========  ===========  ===========
setup after the tree (ps)  -36.8 (*)    +0.9         +1.7
hold after the tree (ps)   -            -108.6       -15.2
setup at global route      -148.5 (**)  -58.5        -3.6
TNS at global route        -1,432       -418.0       -3.6
hold at global route       +1.3 (**)    +5.9         +7.9
overflow                   0            0            0
cells at global route      48,518       49,820       49,716
=========================  ===========  ===========  ===========

(*) ``top-cts-10``; (**) the re-run of that placement in ``top-cts-11``.

In ``top-route-3`` the worst path ran from the hold counter's decode to tap
0's gather gate (-58.5 ps). With the hold chained along the taps the gate
enables are off the list, and the AXI4-Lite write slice's hold into the
register file (-108.6 ps after the tree in ``top-cts-15``) is repaired.
The detailed route of ``top-route-3`` was stopped after its first pass in
favour of this one.

Detailed route
--------------

Detailed routing with 8 threads converged to no marker in 1 h 20 min
(15.1 GB), against 2 h 17 min for ``top-route-2``:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15069.    (first pass)
   [INFO DRT-0199]   Number of violations = 1787.
   [INFO DRT-0199]   Number of violations = 1070.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total number of vias = 496963.

The flow's final report, extraction and GDS followed (6_final). The ECO
stage's timing session (``CQE_ECO_STEP=time``, func SDC, one corner a
session, the extracted SPEF) then read, before any ECO:

==================================  ==============  ==============
func                                SS              FF
==================================  ==============  ==============
worst setup, data paths             -24.8 ps        +38.6 ps
worst hold, data paths              met             -3.2 ps
setup on scan inputs (SI)           -159.1 ps       met
==================================  ==============  ==============

The data paths that miss setup at SS are ``u_clock_ctrl/root_enable``
(-24.8 ps) and gather stage 0's ``pending_rows_after`` (-14.6 ps); the
hold misses at FF are a few deal stage 3 data bits, ``lane_enable[3]`` and
one status tap (-3.2 to -0.4 ps). The SI misses are the AXI4-Lite slices'
scan inputs, which this session times in func because the SDC leaves
``scan_en`` to the flow; sign-off's func mode holds ``scan_en`` at 0 and
times them in shift. These are the last violations for the ECO round.

Not done in this run: the ECO round, the views and sign-off.
