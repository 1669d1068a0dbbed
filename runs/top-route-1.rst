top-route-1: global route of the top does not converge
=========================================================

The flow was run from synthesis on the routed lane's views
(``build/lane/views``) through the clock tree (``top-cts-2`` in the table)
and stopped in global routing. It had run 30 rounds of overflow removal,
disabled the non-default rules of three clock nets and started 30 more
rounds, about a minute each, when it was stopped.

Lane clock pin
--------------

The first attempt on these views stopped before routing began:

.. code-block:: text

   [ERROR DRT-0073] No access point for gen_lane\[0\].u_lane/core_clk (cqe_lane).

The lane's ``core_clk`` pin is 48 nm wide on M5 (``RECT 47.7 335.496
47.748 335.88``). M5's width table allows 24 nm, 120 nm and wider, and a
wire of 48 nm needs 72 nm of spacing, while the deal pins on either side are
60 nm away. The pin must be drawn 24 or 120 nm wide in the lane. To go on,
this run used a copy of the lane's abstract with the pin narrowed to 24 nm
around the same centre (in ``build/top/scratch``). The lane's GDS and its
timing views were used as they are.

Congestion
----------

To see where the router was stuck, the clock-tree database was routed again
with three rounds and ``-allow_congestion``, at the flow's adjustment of
0.25:

.. code-block:: text

   Layer    Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        1727620    308846     17.88%       14 /  0 / 16048
   M3        2118848    296107     13.97%        1 /  9 /  9340
   M4        1623406    313957     19.34%       11 /  1 /  6886
   M5        1539419     85180      5.53%        1 /  3 /  1670
   M6        1005322    153364     15.26%        7 /  0 /   736
   M7         979934      7068      0.72%        0 /  4 /    85
   Total     8994549   1164522     12.95%       34 / 17 / 34765

Of the 12,453 congestion markers, nearly all lie between x = 200 and 300 um
and y = 250 and 400 um: 18,651 of the overflow in the 50 um square at
(200, 300), 8,502 in the one above it. That is the passage under the
keep-out (192.3 to 232.3 um) and the top of the AXI4-Lite channel
(205.6 to 217.3 um), which lies directly below it. With
``CQE_AXIL_CHANNEL`` at 1 the AXI4-Lite bus, ``axil_regs`` and the whole
deal and gather traffic meet in the same 40 um of band. The strip under
the keep-out that placement now keeps clear for the supply
(``top-ir-early-1``) pushed 1,016 more cells into the lower passage, and the
legalizer put some of them into the channel, whose blockage is soft. A run
on the stand-in views without the strip, at an adjustment of 0.5, had also
not converged after 26 rounds.

A trial with the AXI4-Lite bus in channel 3 (``CQE_AXIL_CHANNEL=3`` on the
command line, in ``build/top/trial_axil3``), near the middle of the die and
away from the keep-out, was run from synthesis. Only 213 cells had to leave
the strip under the keep-out, against 1,016. The lanes came out better
balanced (hold into the lanes -63.4 ps at SS and -84.0 ps at FF, out of
them +192.3 and +107.9 ps), but the run stopped in hold repair after the
tree:

.. code-block:: text

   Top cts_built: WNS -641.0 ps, TNS -75852.8 ps, worst hold -278.3 ps, 39237 cells
   [INFO RSZ-0032] Inserted 9036 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Its worst setup paths are again ``trace_tvalid`` into a skid-buffer clock
gate (``top-cts-1``), and it did not reach global routing.

Not reached
-----------

Detailed routing, fill, the GDS and the hand-off views of the top were not
reached on either set of lane views, so there is no layout picture of the
routed top yet. ``make top-final`` and ``make top-picture`` are in place
for the next run.
