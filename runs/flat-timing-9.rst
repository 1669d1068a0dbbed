flat-timing-9: the slew check on the lanes' edge nets, on top-eco-6
===================================================================

``scripts/flat_timing`` with its new slew check (the leaf pins of every net
across a lane's edge, at the top and inside the lane, against 320 ps, the
max_transition of every cell in the kit's libraries), run in func mode at
SS alone on the delivered ``top-eco-6`` (``build/t15``, eco2) with six
copies of ``lane-eco-4``, 6.2 min, 6.0 GB, and again (5.9 min) after the
pin search of the script moved into a procedure of its own, as committed,
with the same lines. It fails, as it must on that top, whose lane input
pins the sign-off does not bound:

.. code-block:: text

   flat_timing func SS: FAIL setup 15.4 ps (TNS 0.0 ps, 0 endpoints), hold 10.4 ps (TNS 0.0 ps,
   0 endpoints), edge slew 554.6 ps (32 over), 6.2 min, 6.0 GB; 32 pins on the lanes' edge nets
   over 320 ps (worst 554.6 ps at gen_lane[0].u_lane/hold17401/A)

   Slew at the 7261 leaf pins of the nets across the lanes' edges, against 320 ps
   worst 554.6 ps at gen_lane[0].u_lane/hold17401/A; 32 pins over the limit
   gen_lane[0].u_lane/hold17401/A                                            554.6
   gen_lane[0].u_lane/hold9991/A                                             531.9
   gen_lane[0].u_lane/hold20837/A                                            527.0
   gen_lane[5].u_lane/hold17384/A                                            496.7
   gen_lane[5].u_lane/hold17401/A                                            485.5

The pins over the limit are the first cells inside the lanes behind their
input pins (hold and input buffers of lanes 0 and 5), 32 of them, where a
probe of the top's own extraction had counted 35 lane input pins over
320 ps. Setup and hold are those of ``flat-timing-8``.
