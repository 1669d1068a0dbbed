lane-eco-3: slew buffers on the routed lane
===========================================

``make BUILD=build/r5 NUM_CORES=4 lane-eco lane-views`` on the database of
``lane-final-3`` (flow variant ``eco``, 4 threads). The stage keeps the Vt
swaps of ``lane-eco-1``, splits the two nets whose far loads come near the
slew limit at FF, routes the changed nets in a held DEF, checks the route
on the assembled lane, and makes the final report, extraction and GDS with
the flow's own ``do-6_report`` and ``do-gds``. ``lane-eco-2`` was the first
attempt at the same ECO. Its route left ten corner-spacing markers that
only sign-off saw, and ``lane-eco-3`` changes the route step and gives it a
check of its own. That check fails in every round of ``lane-eco-3``, so
the stage stops before the final report, and this run has no database,
views or sign-off of its own.

Cause
-----

The pins over the limit in ``lane-signoff-3`` are loads of
``u_deal/net6951``. Its driver, ``u_deal/place6956`` (BUFx10), sits at
(33, 291) um and drives the A1 pins of 74 AO21 and AOI21 gates spread up
to y = 319 um. The driver's own output slew is 22 ps at FF. The rest is
the wire: 20 fF of it and 54 to 72 fF of pins behind the M2 and M3
resistance, so the loads beyond y = 305 um saw 300 to 328 ps. A stronger
or faster driver cannot change that, which is why ``lane-eco-1`` gained
only 2.4 ps from its SLVT swap. ``u_evaluator/net6173`` has the same shape
(BUFx10, 76 loads) and reached 303.6 ps.

Fix
---

The repair session asks the timer for every pin within 20 ps of its limit
at FF (``report_check_types -max_slew -scenes fast``). It found 44 pins on
the two nets above. The pins of a net are grouped by location, with 10 um
between neighbours at most. Every load of the net inside a group's box
(grown by 2 um) moves to a new BUFx4f_ASAP7_75t_L at the centre of those
loads:

=================================  =========================  =====  ===============
buffer                             net                        loads  placed at (um)
=================================  =========================  =====  ===============
``u_deal/eco_slew_121090``         ``u_deal/net6951``         39/74  (25.22, 310.77)
``u_evaluator/eco_slew_221091``    ``u_evaluator/net6173``    17/76  (34.13, 263.52)
=================================  =========================  =====  ===============

``insert_buffer`` puts each buffer in the module of its loads and appends
a number to the name it is given. The fillers were removed and every other
cell locked. Legalization moved the two buffers by 1.5 um at most, and no
other cell moved. The four nets whose pins changed lost their wires. The
repair session of this run wrote a ``5_eco.def`` byte for byte equal to
one kept from a repair run of the first attempt.

Route
-----

A ``detailed_route`` of the whole database rips up and routes every net
again. In a try of that kind pin access alone took 13 minutes, and three
minutes into the first pass the router held 20 GB, so the stage does not
do it. The route starts instead from a DEF that ``flow/cqe_lane/eco_def.py``
writes. The nets to route are regular nets, and every other routed net
with a shape in a window 10 um around them is held as a special net,
which the router leaves alone. The router's wiring of the regular nets is
then encoded back into the repair session's database, because a lane read
back from DEF has none of its module instances (OpenSTA then found none of
the SPEF's names with a slash, ``STA-1648``). A special wire keeps the
extension that the regular wire had at each end, and a RECT patch becomes a
short wire of the layer's width. The router crashed on a special wire one
unit wide and did not converge while patches were held as wide metal.

The router does not hold a new wire to the corner-spacing rule
(LEF58_CORNERSPACING on M2 and M3) against a special net. In
``lane-eco-2`` it reported no marker, and sign-off then found ten, each
between one of the four rerouted nets and a held neighbour. The route is
therefore checked on the assembled lane, where every net is regular, and
the neighbours that the check names are routed again with the four nets
in the next round. A round is:

#. ``eco_def.py hold`` writes the held DEF with the four nets and every
   net named so far as regular nets without wiring.
#. The route session runs ``pin_access``, ``global_route`` and
   ``detailed_route`` on it and fails on any marker of the router's own.
#. The assemble session encodes the router's wiring into ``5_eco.odb``,
   places fill, checks antennas and writes ``6_1_fill.odb`` and a DEF of
   it.
#. ``eco_def.py cut`` writes a DEF of every net with wiring within 2 um of
   the rerouted wiring, all as regular nets, and a check box 1 um around
   the rerouted wiring.
#. The check session runs ``drt::check_drc`` on that box and fails
   (``FLW-0991``) on every marker between a rerouted net and another shape.
   It appends the other nets to ``5_eco_partners.txt`` for the next round.

A marker on a rerouted net alone does not fail the check. The router's
own count already covers a net's own rules, and ``check_drc`` raises such
markers on wiring that the ECO never touched (119 markers in the box of
round 1, of which 9 lie on a rerouted net alone). ``check_drc`` on the whole
lane took 15.6 GB, against 8.9 GB for the cut of round 1, which is why the
check reads a cut. The stage stops after four rounds.

On the wiring of ``lane-eco-2`` the check fails with exactly the ten
markers of sign-off's routing check:

.. code-block:: text

   ECO: check_drc found 119 markers in the box, 10 between a rerouted net and another, 9 on a rerouted net alone
   ECO: Corner Spacing: u_deal/_00113_ and u_deal/eco_slew_1_net21085 at (27.8920, 308.1960) - (27.8950, 308.2140) on Layer M2
   ECO: Corner Spacing: u_deal/eco_slew_1_net21085 and u_trace/_053_ at (22.8780, 313.6780) - (22.8960, 313.6810) on Layer M3
   ...
   [ERROR FLW-0991] 10 markers between a rerouted net and its neighbours

Before the rounds, the route was tried with the neighbours chosen by
geometry. With the 1,796 nets that come within 144 nm of the four nets'
global-route guides kept as regular nets with their wiring, global route
made guides for the four nets only, and the router did not keep the
neighbours' wiring. Its first pass left 480 markers and took 4 minutes at
7.9 GB, and that try was stopped after the second pass (391 markers). With the 351 signal nets within 36 nm (one
M2 pitch) of the four nets' first wiring stripped and routed with them,
the router ended clean after 14 minutes, but the check then found 153
markers between those nets and the held wires around them, in a box of
38 x 157 um. That make run peaked at 26 GB, most likely in this check. Routing a neighbour again moves the
same fault one ring outwards, and the more nets are routed, the more
wiring meets held corners.

Results
-------

The route check of ``lane-eco-3``, round by round. Each route ended with
no marker of the router's own.

=====  ============  ==========  ===========  ============  ===============
round  nets routed   detailed    check box    check_drc     rerouted net
                     route       (um)         markers       against another
=====  ============  ==========  ===========  ============  ===============
1      4             2.5 min     21 x 80      119           10
2      14            5.7 min     21 x 80      117           9
3      23            5.6 min     27 x 91      166           18
4      39            5.7 min     27 x 91      168           26
=====  ============  ==========  ===========  ============  ===============

Round 1 routes the four nets alone and finds the same ten markers as
sign-off did in ``lane-eco-2``. Every later marker that the log lists (the
first 20 of a round) is again corner spacing between a rerouted net and a
held one. Routing a neighbour again clears its own marker but lets its
new wiring meet other held corners, so the count does not fall. The ECO is therefore still not clean, and the stage
stops with ``FLW-0991``. The four rounds took 31 minutes and peaked at
12.8 GB (the check of round 3).

The next step is either a route in which the wiring near the changed nets
is regular and stays in place, so that the router sees the rule without
ripping up the neighbours, or a repair of the marked corners by script.
Neither was tried here.

The timing and sign-off figures below are those of the first attempt
(``lane-eco-2``, the stage's own timing sessions). The slew column is the
worst slack against the limit of 320 ps.

==============  ======================  ======================  ======================
check           lane-final-3            lane-eco-1              lane-eco-2
==============  ======================  ======================  ======================
setup, func SS  +35.07 ps               +35.07 ps               +35.07 ps
hold, func FF   -1.08 ps on 3           +4.30 ps                +4.30 ps
hold, func SS   +2.63 ps                +10.54 ps               +10.54 ps
hold, shift FF  +7.67 ps                +7.67 ps                +7.67 ps
slew, FF        -10.14 ps on 14 pins    -7.67 ps on 12 pins     +33.73 ps, no pin over
slew, SS        +6.14 ps                +14.51 ps               +28.21 ps
==============  ======================  ======================  ======================

In ``lane-eco-2`` the worst slew at FF was 286.3 ps, at the scan enable
pins of ``u_ext/u_first_multiplier``, which the ECO did not touch. The
split nets ended well below the limit at FF:

=====================================  ===========  ==========
net                                    before       after
=====================================  ===========  ==========
``u_deal/net6951``                     327.7 ps     95.4 ps
``u_deal/eco_slew_1_net21085``         (new)        86.9 ps
``u_evaluator/net6173``                303.6 ps     198.1 ps
``u_evaluator/eco_slew_2_net21086``    (new)        36.0 ps
=====================================  ===========  ==========

The three endpoints that the swaps set out to fix ended at +6.42 ps at FF,
still short of the 10 ps margin, and the stage warned as before.

Sign-off parts of the first attempt
-----------------------------------

``signoff run signoff/cqe_lane.toml -D lane=build/r5/lane -j 4 --only
timing,electrical,clocks,routing,drc,lvs,equiv,ir,placement,antenna --out
build/r5/signoff-parts`` on the database and GDS of ``lane-eco-2``, without
``--record``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row cqe_lane:electrical: remove the row
   PASS  clocks       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   N/A   antenna      the kit has no antenna rules
   FAIL  routing      5 of 7 items passed
         fail rules/Corner_Spacing/M2: 2 ... u_deal/_00113_ and u_deal/eco_slew_1_net21085 at 27.893 308.205 um,
              u_deal/_01167_ and u_deal/net6951 at 30.413 292.239 um
         fail rules/Corner_Spacing/M3: 8 ... u_deal/eco_slew_1_net21085 and u_trace/_053_ at 22.887 313.679 um,
              u_evaluator/_01181_ and u_evaluator/net6173 at 40.563 255.354 um ... and 5 more
   FAIL  drc          3 of 4 items passed
         fail rule/M3.S.6: 7 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (34.12, 254.82),
              (41.03, 257.64), (40.56, 255.52) and 4 more; stock blocks have none
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row cqe_lane:ir: remove the row

The DRC deck found the same fault in the GDS (seven M3.S.6 markers at the
M3 spots of the routing check). It ran on 68 of the die's 340 windows, so
the two M2 spots were not looked at by the deck. ``electrical`` and ``ir``
failed only on their pending rows, which must now go (``signoff/pending``
is not part of this change). The sign-off parts named for ``lane-eco-3``
(``routing``, ``drc``, ``lvs``, ``equiv``, ``slack``, ``electrical``, to
``build/r5/signoff-parts2``) were not run, because the stage made no
database.

Checks of the stage
-------------------

Each check of the stage was run once on a bad input and failed:

* the route check on the wiring of ``lane-eco-2``: ``FLW-0991 10 markers
  between a rerouted net and its neighbours``, the ten markers of
  sign-off's routing check;
* the route check with a malformed list (``box 1 2 3``): ``FLW-0989
  unreadable line``;
* ``eco_def.py cut`` given the held DEF in place of the routed one:
  ``the routed DEF has no wiring for 4 nets``;
* the timing session with ``CQE_ECO_REQUIRE=1`` on the ``lane-eco-1``
  database: ``FLW-0974 eco1 has 12 pins over the slew limit in func at
  fast`` (``lane-eco-2``);
* the route step with the first pass only (``DETAILED_ROUTE_END_ITERATION``
  of 0 and then 1): ``FLW-0972 the ECO route left 45 DRC markers`` (8 with
  one more pass, ``lane-eco-2``);
* the slew query cut to five pins in a scratch copy of the session:
  ``FLW-0978 the slew report ends at 5 pins`` (``lane-eco-2``).

Not seen to fail: an unparsed line in the ``check_drc`` report
(``FLW-0990``), a missing ``check_drc`` report (``FLW-0984``), a routed DEF
that names a net the lane lacks (``FLW-0988``), a cell that moves in
legalization (``FLW-0979``), an unrouted net after the route (``FLW-0973``),
an antenna violation (``FLW-0976``) and wiring the encoder cannot read
(``FLW-0985``, ``FLW-0986``).

Unchecked
---------

The lane's synthesis inputs (``rtl/common/clock_gate.sv``,
``flow/synth/synth.tcl``) changed after ``lane-final-3``, so a plain make
in ``build/r5`` starts again from synthesis. This run held the base
database (``make -o`` on its GDS), and the route rounds were resumed after
the repair session with the stage's stamp held as well. The stamp
therefore still records older scripts, and the next plain ``make
lane-eco`` runs the whole stage again. ``eco_def.py cut`` was reduced
after the rounds to the case that the rounds use. On the data of
``lane-eco-2`` it writes the same cut and list as before. The views in
``build/r5/lane/views`` are still those of ``lane-eco-2`` and carry its
ten markers, while the ECO results folder holds only the repair session's
database and the files of round 4.

Outcome
-------

The slew buffers and the route check of this run were not taken into the
flow. ``flow/cqe_lane/eco.tcl`` stays at the Vt swaps of ``lane-eco-1``,
so ``make lane-final`` still gives that lane, with the FF slew row open. A
held DEF cannot give the router the corner rule against fixed wiring, and
each ring of rerouted neighbours brought new markers (10, 9, 18, 26 in the
four rounds). The next attempt reroutes every signal net of the lane from
its guides after the buffer edit, as the top's ECO does after DRT-1231,
which needs about 20 GB at 4 threads and a slot beside the top's route.
