top-eco-5: the ECO rounds of the present flow on top-route-6
============================================================

``make top-final`` on the routed database of ``top-route-6``
(``build/t15``), commit ``e828dc9`` for the flow (``eco.tcl`` with the
lane input hold margin of ``a07ee64``; ``eco_swap.tcl`` as in
``53e16a2``). Every stage of this top, from synthesis to the views, ran
through make from committed files.

Round eco1: repair and full reroute
-----------------------------------

.. code-block:: text

   ECO: before, slow: setup -3.7 ps, hold -14.9 ps
   ECO: before, fast: setup 206.7 ps, hold -18.4 ps
   ECO: ports buffered at the pin: 0 (); buffers sized up: 10
   ECO: 12 clock pins over 50 ps at SS or 25 um from their driver on 6 nets: 7 leaf buffers
   [INFO RSZ-0034] Found 136 slew violations.
   [INFO RSZ-0038] Inserted 67 buffers in 90 nets.
   [INFO RSZ-0032] Inserted 516 hold buffers.
   ECO: after, slow: setup 13.8 ps, hold 20.9 ps
   ECO: after, fast: setup 206.7 ps, hold 10.0 ps
   ECO: 693 new or resized cells

The tree step's leaf split left only 12 clock pins to split here (85 on
``top-route-5``). The reroute of every signal net from its guides ran at
12 threads in 50.6 min (peak 15.5 GB) to no marker.

Round eco2: Vt swaps
--------------------

One hold swap (the leaf buffer ``clkbuf_leaf_10_deal_stage_clk[1]`` to
SLVT, FF hold -0.10 to +3.37 ps), no setup swap, and eight slew swaps.
After the round, in the flow's extraction: setup +19.87 ps at SS, hold
+22.04 ps at SS and +3.37 ps at FF. Three pins stay over the 0.32 ns slew
limit at SS:

.. code-block:: text

   u_ar_slice/out_data[6]$_DFFE_PP_/SE   320.00  454.66 -134.66 (VIOLATED)
   place8902/A                           320.00  433.01 -113.01 (VIOLATED)
   u_dealer/gen_stage[4].u_stage/deal_data[186]$_DFF_P_/D  320.00  347.64  -27.64 (VIOLATED)

Each is the far end of a long wire from a small driver; eco1's
``repair_design`` on the routed parasitics did not buffer these wires
(``place8902/A`` read 0.482 ns before the round), and two of the drivers
have no SLVT variant. A repeater on each wire, placed along its route in
the repair round, would need another reroute of about an hour, which was
not run in this session (row ``cqe:electrical``).

The final top has 49,458 standard cells besides fill, tap and decap cells
(``openroad`` count on ``eco2/6_final.odb``), and the six lanes.
