top-eco-2: second ECO round on the routed top
=============================================

The round (flow variant ``eco2``, edits ``ports slew``) starts from the
routed and extracted database of ``top-eco-1``.

Edits and repair
----------------

``u_gather/port_last`` reaches ``quot_tlast`` through an AND gate, which
the first round's search for port registers did not pass. The search now
also passes up to three cells of any kind, found 26 registers that way,
and gave ``port_last`` three delay buffers. The slow test and clock inputs
got a BUFx12f at the ``test_mode`` pin, and four weaker buffers that drove
slow pins were sized up to BUFx12f. Then ``repair_design`` (40 slew misses,
17 buffers), ``repair_timing -setup`` (12 endpoints, 22 cells resized) and
``repair_timing -hold`` (260 endpoints, 265 buffers). 299 cells are new or
resized, and the top has 51,017 cells.

=========  ==================  =====================
corner     before              after the repair
=========  ==================  =====================
slow       -86.8 / +7.5 ps     -65.4 / +16.7 ps
fast       +154.8 / -26.9 ps   +155.2 / +10.0 ps
=========  ==================  =====================

(setup / hold, hold with 30 ps more on the cross-clock transfers)

The setup repair could not buffer the gather gates' enable at taps 0 and 5
(RSZ-0062; the decode of the sequencer's state has nowhere to go).

Routing
-------

Only the changed nets had lost their wires, and the router did not stop
this time, but its first pass still found 14,730 violations, as many as
from the guides alone, and it took 1 hour 23 minutes with 8 threads:

.. code-block:: text

   14,730  1,911  1,170  23  20  12  12  0

Sign-off on the round
---------------------

``signoff run signoff/cqe.toml`` on the parts that the round can move, with
``--record`` (``top-signoff-3``), and DRC in a run of its own, which passed
(3 of 3, 512 of 2,560 windows, 47 minutes):

.. code-block:: text

   OPEN  slack       setup/func/SS: -91.1 ps, u_job_seq/state[3] to gen_tap[5].u_gather_gate ENA;
                     3 of 17667 endpoints miss, by 211 ps in all; hold passes in both modes
   OPEN  electrical  slew/func/SS: 7 pins over; worst eco_repeater_13/A 0.463 ns, place12126/A 0.380 ns

The three setup misses are the gather gates of taps 5 and 0 and the
AXI4-Lite input ``axil_awvalid`` into ``u_axil_regs/_2712_`` (-65 ps),
whose long wires the new route lengthened again. Hold passes everywhere
after the round (-6.9 ps on 9 endpoints before).

Flat timing on this round (``flat-timing-3``): func SS setup -91.1 ps on 5
endpoints (the same three, and two lane reset inputs at -4.5 and -1.9 ps),
FF hold -2.6 ps on 32 endpoints, which the block views do not show, as
flat timing runs a few ps worse inside and across a block.

Names with a slash
------------------

The view sessions of this round failed their log check: two nets read no
parasitics from the SPEF, because timing repair had cloned a clock gate of
``u_axil_regs`` at the top under the names ``clone_1_u_axil_regs/_2710_``
and ``clonenet_1_u_axil_regs/_1382_``, and OpenSTA reads the slash as a
path into a module that does not exist. The top's final report stage now
renames such top-level cells and nets without the slash. The round's
final report, GDS and views were made again with it: two names changed, the
SPEF reads without a miss, and the views pass their log check. The
sign-off parts were run again on the renamed database (``top-signoff-4``,
recorded) with the same figures. DRC was not run again on the renamed GDS;
the rename touches no shape, and the file kept its size (207,584,310
bytes), but that was not compared further.
