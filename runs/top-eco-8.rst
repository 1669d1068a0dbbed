top-eco-8: a second repair round on the rerouted wires
======================================================

``make top-final`` on the routed database of ``top-route-6`` in a copy of
the build cache's top (``build/t17``, from ``build/t16``), with the flow
of this commit: the first round eco1 with the long-wire repeater edit
that takes the lanes' input pins too (the edit of ``68581c5``, reverted
after ``top-eco-7`` and now restored), then a new round eco1b, then the
swap round eco2, the GDS and the views. eco1's stamp matched the database
that ``top-eco-7`` had built with the same edit, so eco1 was not run
again; its figures are those of ``top-eco-7``.

Why
---

On ``top-eco-6`` no check bounded the slew at the lanes' input pins:
35 of them read over 320 ps at SS in the flow's extraction, and flat
timing's new edge check counts 32 pins over the limit inside the lanes
(``flat-timing-9``, worst 554.6 ps). ``top-eco-7`` showed that repeaters
on the lane pins bring them to 7, but that the full reroute leaves others
over the limit that the round's repair had read at their old wires. The
second round reads the first round's wires as extracted and repairs
again.

Round eco1 (as in ``top-eco-7``)
--------------------------------

178 repeaters (119 on lane inputs), 740 hold buffers, 1078 new or resized
cells; before the reroute setup +9.5 ps at SS and hold +10.0 ps at FF in
the repair's own view. Reroute of every signal net at 12 threads in
54.9 min (peak 15.8 GB) to no marker.

Round eco1b: repair on the extracted wires of eco1
--------------------------------------------------

.. code-block:: text

   ECO: before, slow: setup -89.2 ps, hold 21.8 ps
   ECO: before, fast: setup 204.2 ps, hold -6.6 ps
   ECO: ports buffered at the pin: 0 (); buffers sized up: 1
   ECO: repeater eco_repeater_5 for 1 pins of net10162, 385.0 ps at gen_lane[0].u_lane/cfg_data[16], 210.1 um from its driver
   ECO: repeater eco_repeater_34 for 1 pins of net9510, 483.0 ps at u_dealer/gen_stage[4].u_stage/deal_data[186]$_DFF_P_/D, 166.7 um from its driver
   ECO: after the slew edits, slow: setup -89.2 ps, hold 14.5 ps
   ECO: after the slew edits, fast: setup 204.2 ps, hold -20.6 ps
   [INFO RSZ-0038] Inserted 5 buffers in 11 nets.
   [INFO RSZ-0051] Resized 15 instances: 7 up, 0 up match, 0 down, 8 VT
   [INFO RSZ-0049] Cloned 3 instances.
   [INFO RSZ-0032] Inserted 134 hold buffers.
   ECO: after, slow: setup 12.5 ps, hold 25.8 ps
   ECO: after, fast: setup 204.2 ps, hold 10.1 ps
   ECO: 186 new or resized cells

40 repeaters, 30 of them on lane inputs (the 7 over 320 ps among them),
one on the deal stage 4 data input that ``top-eco-7`` had left at 483 ps.
The edit put no repeater on the other two pins that ``top-eco-7`` left
over the limit (a data input at 373 ps and a cell output at 341 ps);
repair_design then found 11 slew violations and put 5 buffers on 11 nets.
After the reroute no cell pin is over the limit (eco2 below). The setup figure before the repair, -89.2 ps, is not a path that
sign-off times: a probe of the same session's constraints on eco1's
database (not committed) traced it from ``scan_en`` to the scan enables of
AXI4-Lite registers (``u_w_slice/_85_/SE``, ``u_axil_regs/load_data[*]/SE``).
The repair session leaves ``scan_en`` free with a two-cycle setup towards
``core_clk`` only, so these paths towards ``axil_clk`` read a single
cycle; sign-off holds ``scan_en`` at 0 in func and times it on
``scan_clk`` in shift. The repair resized and cloned cells of the scan
enable tree for them (73 endpoints). This is listed as a weakness of the
repair session.

The round first rerouted only the nets that it changed: three tries, each
after taking the wires off the nets of the cells within 1 um of the pins
that the earlier tries had named, stopped on DRT-1231 at a scan pin of a
register that the round had not touched (``rows_left[14]/SE`` of gather
stage 0 after 2 min; ``deal_data[238]/SI`` of deal stage 3 after 35 min;
``entry_value[26]/SE`` of zinv store 21 after 33 min). The strip script
and the loop were then taken out again (not committed), and the round
reroutes every signal net, as eco1 does: 52.7 min at 12 threads, peak
15.7 GB, no marker.

Round eco2: Vt swaps
--------------------

Nothing to swap: setup +15.12 ps at SS, hold +7.96 ps at FF in the flow's
extraction (+15.44 and +1.11 on ``top-eco-6``), and no pin over the slew
limit.

Lane input pins as routed
-------------------------

A probe of eco2's database at SS in the flow's extraction (the session of
``top-eco-6``'s probe, not committed): one lane input pin over 320 ps,
``gen_lane[1].u_lane/scan_in[1]`` at 368.0 ps, then ``deal_data[148]`` of
lane 5 at 319.8 ps (35 pins over 320 ps on ``top-eco-6``, 7 on
``top-eco-7``). Both read under 290 ps on eco1's wires (284.7 and 285.6 ps),
under the edit's bound, and the full reroute of eco1b took them up:
``scan_in[1]`` of lane 1 is driven over 187 um by the port's input buffer
(``input852``, BUFx2), whose output slew went from 235.3 to 305.6 ps. A
swap of that buffer to SLVT reads 333.3 ps in the same probe, still over
the limit, so the swap round cannot close it.

What it decided: the second round on extracted wires brings the lanes'
inputs from 35 over the limit to one; the full reroute still moves a long
net's slew by up to 83 ps, so the edit's 290 ps bound leaves too little
margin for the last round before a reroute.

A trial of eco1b's repair session alone on eco1's database, with the
edit's bound at 250 ps instead of 290 ps (a scratch copy of ``eco.tcl``,
not committed, 5 min): 255 repeaters, 110 of them on lane inputs, among
them ``scan_in[1]`` of lane 1 (284.7 ps, 191.2 um) and ``deal_data[148]``
of lane 5 (285.6 ps, 80.7 um); 171 hold buffers; setup +12.5 ps at SS and
hold +10.1 ps at FF in the repair's own view after repair, as with 290 ps.
No reroute was run with it.
