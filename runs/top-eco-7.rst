top-eco-7: repeaters on the lanes' input pins (not delivered)
=============================================================

``make top-final`` at commit ``68581c5`` on ``top-route-6``, in a copy of
the build cache's top (``build/t16``, the link ``build/top`` pointed there
for the run). The ECO round's long-wire repeater edit also took the lanes'
input pins, measured between the pins' own shapes; everything else was as
in ``top-eco-6``. The run was stopped in the swap round's report, the
commit was reverted (``0e4471c``) and ``build/top`` points at
``build/t15`` again, whose eco1 stamp matches the reverted ``eco.tcl``.

Round eco1: 178 repeaters (119 on lane inputs, each within 23 um of the
midpoint between its driver and its load after legalization), 24 slew and
740 hold buffers; before the reroute setup +9.5 ps at SS and hold +10.0 ps
at FF, as in ``top-eco-6``. The reroute took 56.8 min at 12 threads (48.2
in ``top-eco-6``) to no marker.

A probe of eco1's routed database at SS in the flow's extraction (not
committed):

.. code-block:: text

   u_dealer/gen_stage[4].u_stage/deal_data[186]$_DFF_P_/D  320.00  483.03 -163.03 (VIOLATED)
   u_dealer/gen_stage[4].u_stage/deal_data[156]$_DFF_P_/D  320.00  372.83  -52.83 (VIOLATED)
   u_dealer/gen_stage[5].u_stage/_394_/Y  320.00  341.39  -21.39 (VIOLATED)
   LANEPINS over 320: 7   (worst 385.0 ps at gen_lane[0].u_lane/cfg_data[16]; 35 on top-eco-6)

The swap round took ``_394_`` to SLVT (294.9 ps), found no SLVT variant for
the drivers of the two deal stage D pins, and ended at setup +6.24 ps at SS
and hold +0.27 ps at FF.

What it decided: repeaters on the lane inputs bring those pins from 35 to
7 over 320 ps, but this round's repair cannot see the wires of the nets it
builds, and the reroute left two data inputs far over the limit, so the
top's electrical check would fail where ``top-eco-6`` passes. The lane pin
repeaters need a check of slew after the reroute with a second, local
repair (not written), so ``top-eco-6`` stays the delivered top.
