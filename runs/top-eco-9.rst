top-eco-9: the rebuilt top's ECO rounds and views
=================================================

``make top-final`` in the clean clone of ``release-build-2`` (flow of
``aeeb4fd``), on the routed database that repeated ``top-route-6``. The
first start of eco1 died with its machine session in the reroute; a second
``make top-final`` redid eco1 from its repair step (15:11) and went on to
the views (17:35).

eco1 (repeater bound 290 ps) made the same edits as ``top-eco-8``'s eco1:
the W slice's repeater onto the AXI4-Lite root net and ``lane_rst_n[4]``
moved up its branch, the port registers balanced in five ``core_clk`` and
eight ``axil_clk`` rounds, 178 long-wire repeaters (119 on lane input pins),
8 leaf buffers and 740 hold buffers. Its full reroute took 56.3 minutes at
12 threads (15.7 GB) to no marker.

eco1b read eco1's rerouted wires as extracted and repaired with the
repeater bound lowered to 250 ps. It put 255 repeaters on data inputs over
250 ps at SS (110 on lane input pins, where ``top-eco-8`` had 40 and 30 at
290 ps), among them the two pins that failed flat timing's edge slew check
on ``top-eco-8``:

.. code-block:: text

   ECO: repeater eco_repeater_33 for 1 pins of net851, 284.7 ps at gen_lane[1].u_lane/scan_in[1], 191.2 um from its driver
   ECO: repeater eco_repeater_81 for 1 pins of deal_data\[148\], 285.6 ps at gen_lane[5].u_lane/deal_data[148], 80.7 um from its driver
   ECO: after, slow: setup 12.5 ps, hold 25.8 ps
   ECO: after, fast: setup 239.3 ps, hold 10.1 ps
   ECO: 434 new or resized cells

Repair then added 171 hold buffers (134 in ``top-eco-8``'s eco1b), so the
two rounds took 911 in all. The full reroute took 58.9 minutes at 12
threads (16.6 GB) to no marker.

eco2 found nothing to swap. Timing of the flow's own extraction on the
final database (``5_eco_swap.log``):

.. code-block:: text

   ECO: before, slow: setup 15.89 ps, hold 25.59 ps
   ECO: before, fast: setup 211.78 ps, hold 7.14 ps
   ECO: slew after the swaps:

(no pin over the limit). The views of the three corners were written a
corner to a session, side by side. Flat timing on this top with six copies
of the lane passes at SS and FF in both modes, with the edge slew at
308.9 ps, none over 320 ps (``flat-timing-11``).
