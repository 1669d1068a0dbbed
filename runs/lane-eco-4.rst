lane-eco-4: slew buffers on the routed lane, routed in the lane's own database
==============================================================================

``make BUILD=build/r6 lane-eco lane-views`` on the database of
``lane-final-3`` (flow variant ``eco``, 4 threads for the repair and the
route). The repair session is that of ``lane-eco-3``: the Vt swaps of
``lane-eco-1`` and two slew buffers at the far clusters of the two long
nets. What changed is the route. ``lane-eco-2`` and ``-3`` routed the four
changed nets in a DEF that held every neighbour as a special net, and the
router did not keep corner spacing to those, which left ten markers that
only sign-off saw. Here the router works on the repair's own database, where
every other net keeps its wiring as a regular net.

Repair
------

.. code-block:: text

   ECO: u_deal/eco_slew_121090 takes 39 of the 74 loads of u_deal/net6951 at (24.9, 311.9) um, 34 of them within 20 ps of the limit
   ECO: u_evaluator/eco_slew_221091 takes 17 of the 76 loads of u_evaluator/net6173 at (34.1, 263.6) um, 10 of them within 20 ps of the limit
   ECO: 4 nets lose their wires: u_evaluator/net6173 u_evaluator/eco_slew_2_net21086 u_deal/net6951 u_deal/eco_slew_1_net21085

Route
-----

The router assigned tracks to every net (96,592 nets) but started from the
existing wiring: its first pass left 493 markers, against 16,168 in the
first pass of ``lane-final-3``. It converged to no marker after five
passes (493, 399, 398, 2, 0) in 1 h 22 min, with a peak of 26.4 GB at
4 threads. The changed-nets mode served, so the fallback that strips every
signal net after a ``DRT-1231`` stop was not needed. ``check_antennas``
found no net over the ratio. The flow's ``do-6_report`` (4 min 42 s) and
``do-gds`` made the final files, and the three views were written a corner
a session.

Timing
------

Each line is a session of its own on the extracted database (``make
lane-eco``), in ps. The slew column is the worst slack against the limit.

.. code-block:: text

   design mode   corner     setup      hold failing     fixed slew pins      slew
   base  func   fast     278.43     -1.08       3     -1.08      14    -10.14
   base  func   slow      35.07      2.63       0      2.63       0      6.14
   base  shift  fast    2302.12      7.67       0         -      14    -10.14
   base  shift  slow    2168.38     23.32       0         -       0      6.14
   eco   func   fast     279.52      4.80       0      7.50       0     33.73
   eco   func   slow      35.06     10.43       0     20.29       0     28.19
   eco   shift  fast    2301.68      7.64       0         -       0     33.73
   eco   shift  slow    2168.15     23.31       0         -       0     28.19

The stage now fails on any pin over the slew limit as well as on setup or
hold. Every mode and corner passes. The worst slew at FF is again at the
scan enable pins of ``u_ext/u_first_multiplier`` (286.3 ps), which the ECO
did not touch.

Not done or not checked
-----------------------

* The hold goal of 10 ps on the endpoints that the swaps set out to fix is
  still missed on 18 of them (worst 6.58 ps at ``cfg_data_in[23]``), as in
  ``lane-eco-1``. Hold itself passes.
* The lane's whole sign-off on this database is ``lane-signoff-5``.
