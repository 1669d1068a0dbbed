top-eco-10: the mended top's detailed route, ECO rounds and views
=================================================================

The top of ``axil-build-1`` (RTL of ``0585c7f`` and ``0f37a1c``, flow
unchanged since release 1.0) went on from its global route. Its detailed
route, started in one machine session, ended at 10:25 (2 h 07 min at 12
threads; passes 14,681, 1,767, 946, 30, 2, 1, 1, 0 markers), and its
final files and report were written by 10:33. That session ended in eco1's
reroute. The next ``make top-final`` in the same folder, at commit
``c572495``, kept every base stage by its stamps, redid eco1 from its
repair step at 15:51 and wrote the views at 20:33. Log:
``/var/cache/nias-cqe/logs/top-final-2.log`` (not committed).

This top is a new layout, not a copy of ``top-eco-9``: its netlist differs
by the mend, so placement, tree and routes differ and the ECO rounds made
other edits.

eco1
----

Repair at the repeater bound of 290 ps on the base's extracted wires
(``5_eco_repair.log``):

.. code-block:: text

   ECO: before, slow: setup -5.2 ps, hold -2.6 ps
   ECO: before, fast: setup 181.8 ps, hold -16.5 ps
   ECO: port skew core_clk round 3: mean 644.3 ps, 0 registers over 23.5 ps early
   ECO: port skew axil_clk round 1: mean 506.4 ps, 0 registers over 47.0 ps early
   ECO: port skew: 3 clock pins moved up their branch, 0 buffers left without a load removed, 4 delay buffers
   [INFO RSZ-0032] Inserted 660 hold buffers.
   ECO: after, slow: setup 11.6 ps, hold 20.2 ps
   ECO: after, fast: setup 181.8 ps, hold 10.0 ps
   ECO: 962 new or resized cells

It put 192 repeaters on long wires (112 of them on lane input pins) and
one leaf buffer, and sized up 15 buffers. The full reroute took 1 h 50
min at 12 threads (peak 15.5 GB), passes 15,258, 1,788, 947, 18, 3, 3, 0
markers.

eco1b
-----

Repair at 250 ps on eco1's rerouted and extracted wires. The reroute had
moved some lane inputs well past the limit, the worst lane 0's
``deal_coset[3]`` at 423.7 ps at SS, 136.8 um from its driver; eco1b put
185 repeaters on data inputs over 250 ps (66 on lane input pins) and then
100 hold buffers:

.. code-block:: text

   ECO: before, slow: setup 11.9 ps, hold 24.1 ps
   ECO: before, fast: setup 178.5 ps, hold 4.9 ps
   ECO: after the slew edits, slow: setup 11.9 ps, hold -13.7 ps
   ECO: after the slew edits, fast: setup 195.2 ps, hold -18.1 ps
   [INFO RSZ-0032] Inserted 100 hold buffers.
   ECO: after, slow: setup 11.9 ps, hold 24.7 ps
   ECO: after, fast: setup 195.2 ps, hold 10.0 ps
   ECO: 289 new or resized cells

The full reroute took 2 h 14 min at 12 threads (peak 15.9 GB), passes
16,184, 2,019, 1,048, 28, 6, 5, 5, 0 markers. The two rounds took 760
hold buffers (911 in ``top-eco-9``).

eco2
----

No Vt swap for timing. Three cells were swapped to SLVT for slew on
eco1b's wires (``reports/.../eco2/eco_swaps.txt``):

.. code-block:: text

   u_cfg_bus/_0925_ INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL slew at place9956/A 330.9 to 307.4 ps
   u_cfg_bus/_0934_ INVx2_ASAP7_75t_L INVx2_ASAP7_75t_SL slew at place9947/A 328.3 to 308.0 ps
   place9098 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL slew at u_dealer/gen_stage[5].u_stage/deal_data[246]$_DFF_P_/D 324.5 to 314.9 ps

after which no pin is over the limit. Timing of the flow's own extraction
on the final database (``5_eco_swap.log``):

.. code-block:: text

   ECO: after, slow: setup 11.69 ps, hold 23.60 ps
   ECO: after, fast: setup 189.71 ps, hold 7.05 ps

The views of the three corners were written a corner to a session.

What it decided
---------------

The same flow lays out the mended top to no routing marker, with setup
+11.7 ps at SS and hold +7.1 ps at FF as the flow estimates them, against
+15.9 ps and +7.1 ps on ``top-eco-9``. Both reroutes took about twice as
long as in ``top-eco-9`` (56.3 and 58.9 min), as the lane's ECO route did
in ``axil-build-1``, on the same thread count. One pin is 5.1 ps under the
slew limit after eco2 (314.9 ps), where ``top-eco-9`` kept 17.4 ps; the
sign-off and flat timing runs on this top are recorded in their own rows.
