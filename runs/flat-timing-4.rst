flat-timing-4: why the lane views hide what flat timing shows
=============================================================

We timed ``top-eco-2`` flat with six copies of ``lane-eco-1`` in func mode
at FF and SS, and again with the lanes as their timing views, in ``sta``
sessions of our own that read the same netlists, SPEF and ``cqe.func.sdc``
as ``scripts/flat_timing``. The proposed view script is kept with the run's
files, outside the repository. Each endpoint's worst path across a lane edge
was charged to the lane pin it crosses: 828 output pins and 1,890 input
pins over the six lanes. Flat timing reproduced ``flat-timing-3`` (setup
-91.1 ps at SS, hold -2.6 ps at FF), and the views reproduced the top's own
hold at FF (10.44 ps on the AXI4-Lite group, as in ``top-signoff-3``).

Cause
-----

Three terms differ, and all three come from how ``write_timing_model``
builds the view. No other term does: the top's clock tree up to the lane
gates, the top's wires and loads after the lane pin, the capture clock and
CRPR (-10.93 ps at FF, 21.13 ps at SS) are the same in both to 0.05 ps.

The view has one clock-to-output arc per output, taken from the late path
(late pin capacitances and slews) and without the lane's derates, since
``write_timing_model`` ignores every ``set_timing_derate`` (a view written
with derates of 0.5 and 1.5 was identical). The top derates that arc by
0.95 for hold, so it times 0.95 times the late path where flat timing times
the early one. For ``gath_data[104]`` of the lane alone at FF and 3 fF, the
early path is 232.2 ps, the late path 246.2 ps, and the view holds 245.5 ps.

The view's setup and hold checks are scalars. They are written at 0 ps of
data slew, because the driving cells were taken out of the SDC, and without
the lane's derates, and the top derates only delay arcs, never checks. The
top drives the lane inputs with slews from 0 to 522 ps at SS (median
159 ps), and the reset nets into lanes 4 and 0 arrive at 154 and 132 ps.

The lane's clock pin carries its whole input net (10.06 fF) as a lumped
load, so each lane gate reads 2.7 ps (FF) to 3.3 ps (SS) slower than in
flat timing, where the lane's own 8 ps clock input wire shields part of it.
This one is small and is still there after the fix.

Hold at FF, lane 3 ``gath_data[104]`` into
``u_gather/gen_stage[3].u_stage/u_own/gen_entry[0].value[104]``:

.. code-block:: text

    term (ps)                                   flat     view now   proposed view
    lane_spine_3/Y                              98.3       98.28        98.28
    lane gate GCLK                             115.33     117.99       117.99
    lane gate to the top's first load          220.87     232.02       219.95
      of which the lane arc (0.95 x table)          -     230.96       218.89
    top hold buffers to D                       54.10      54.05        54.05
    data arrival                               390.30     404.06       391.99
    data required (CRPR -10.93 in all three)   392.95     392.95       392.94
    slack                                       -2.65      11.11        -0.95

Setup at SS, ``u_clock_ctrl/lane_rst_n[4]`` into ``core_rst_n`` of lane 4.
The data reaches the lane pin at 1197.28 ps in both. The view's setup value
(rise) moves as follows:

.. code-block:: text

    current view                                          -26.95
    with the top's clock slew at the lane pin (38.4 ps)    -30.87
    with the lane's own derates, at 1 ps of data slew       -8.53
    at the 154 ps the top presents on this net              15.58
    slack in the top: current view +40.62, proposed -1.91, flat -4.5

Fix
---

``views.tcl.proposed`` keeps one session a corner and keeps the port drivers
out of the SDC. It sets the clock slew that the top's lane gates give at the
lane pin (early and late, per corner, from ``top-eco-2``), writes the view
as before, and then measures every input check with the lane's derates at
data slews of 1 to 600 ps and every output at its early and late path. The
scalar checks become tables over the data pin's slew, shifted by the change
in slack, and the fast view's clock-to-output tables move to the early
path. The slow and typical views keep the late arcs, since setup is signed
off at SS. Port delays lose their reference pins in the model SDC, which
does not change the written view.

View minus flat slack, per lane pin (ps, positive means the view hides it):

.. code-block:: text

    check        corner  flat worst  current view         proposed view
                                     worst  median  max   worst  median  max
    hold out       FF        -2.6     11.1   12.6   14.1    -0.9    1.7    2.8
    setup into     SS        -4.5     40.6   41.8   82.2    -1.9    2.0    2.9
    hold out       SS        10.3     32.4   21.6   24.2    37.0   26.2   28.8
    hold into      FF        26.4     34.2   -3.2   10.1    24.5   -1.9   -1.2
    hold into      SS       102.2    105.1   -2.9   19.5   100.7   -2.3   -0.9
    setup out      SS        85.2     87.9    2.7   10.8    82.6   -2.4    5.7
    setup into     FF       311.7    336.7   24.5   63.2   313.8    2.0    2.6
    setup out      FF       406.6    407.2   -0.2   19.0   415.7   12.1   30.5

Pins below zero: hold out of the lanes at FF 24 in flat, none with the
current view and 2 with the proposed one; setup into the lanes at SS 2 in
flat, none now and 1 proposed (lane 0's reset reads +0.4 ps against -1.9).

With the current views, hold repair in the top would need a margin on the
lane outputs of 14.1 ps at FF and 24.2 ps at SS to cover every pin (99% of
pins: 13.8 and 23.1). With the proposed views, 3 ps covers FF. Hold out of
the lanes at SS stays 29 ps optimistic, because the slow view must keep the
late arc for setup, so flat timing remains the check for it.

What the flow takes
-------------------

The proposed views were measured, not adopted: they take 20 minutes a
corner against one, they still leave hold out of the lanes at SS 29 ps
optimistic, and their clock slews are constants of one routed top. The
flow takes the margin instead. The top's repair (``flow/cqe/cts_post.tcl``
and the ECO's repair session) derates the lanes' early arcs by a further
6%, which moved the hold slack of the worst lane output at FF on
``top-eco-2`` from 24.1 to 10.8 ps, 13.3 ps of margin against the 14.1 ps
gap above. The same derate makes the lanes' internal capture clock earlier
for setup into the lanes. Sign-off reads the views as they are, and
``scripts/flat_timing`` stays the check of paths across the lane edge.

Not done or not checked
-----------------------

* The typical view was not written with the proposal, and ``signoff`` was
  not run on the proposed views. Only our own sessions timed them.
* The slow view was written before the rewrite step got its checks. The
  fast view written again with the final script is identical to the one
  timed here.
* Shift mode was not compared.
* The clock slews in the proposal are constants from ``top-eco-2`` and must
  be measured again if the lane gates change.
* Writing a view now takes 20 to 23 minutes a corner (about 9,000 path
  searches), against one minute before.
* The fast view reads FF setup out of the lanes 12 ps optimistic. FF is not
  a setup corner, and those paths have 406 ps.
* The misses themselves are not repaired. The top still needs hold buffers
  on the 24 pins and a stronger reset net into lanes 4 and 0 (``place11721``
  is a BUFx2 driving 21.8 fF).

Sessions
--------

.. code-block:: text

    session                          time      peak memory
    flat, per lane pin, FF           297 s     6.3 GB
    flat, per lane pin, SS           280 s     6.3 GB
    top with views, each corner      36-48 s   1.1 GB
    proposed fast view               1174 s    1.3 GB
    proposed slow view               1382 s    1.6 GB
