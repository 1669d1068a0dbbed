top-eco-4: the ECO rounds of top-route-5
========================================

The routed database of ``top-route-5`` (build ``t13`` under the cache
folder: synthesis to detailed route by the flow of ``ed483be``) took the
ECO stage's repair round ``eco1`` (``flow/cqe/eco.tcl`` of ``6a8faf4``
with ``flow/cqe/clock_leaves.tcl`` of ``76298d7``, edits ``slew leaves``)
and the swap round ``eco2`` (``flow/cqe/eco_swap.tcl`` of ``53e16a2``).
Both rounds ran by hand with the commands of ``flow/cqe/top.mk``'s recipes
(``build/s7/t13_eco.sh`` and ``t13_eco2.sh`` in the cache folder): the
make targets would have rebuilt the top from synthesis, since the top's
synthesis script and tree step changed after ``t13`` was built
(``f80884c``, run ``top-cts-24``). The views, the ECO timing sessions, the
hand-off and the layout picture then ran through make with the final GDS
and the views held as they stand (``make -o``).

Repair round
------------

The leaf edit split 201 clock pins on 43 nets (over 50 ps at SS as routed,
or more than 25 um from their driver) off to 71 leaf buffers. Repair then
inserted 79 buffers for slew and 824 hold buffers, 1,044 new or resized
cells in all. Every signal net was routed again from its guides at 12
threads: no marker after 1 h 3 min (peak 15.5 GB).

.. code-block:: text

   ECO: 201 clock pins over 50 ps at SS or 25 um from their driver on 43 nets: 71 leaf buffers
   ECO: after, slow: setup 3.8 ps, hold 10.0 ps
   ECO: after, fast: setup 188.7 ps, hold 10.0 ps
   ECO: routing DRC markers after the ECO route: 0

Swap round
----------

Eight Vt swaps and no wire: four on the AXI4-Lite write address's capture
clock for hold at FF, one NOR2 on the write response's path for setup at SS
(+31.9 ps), and three drivers of pins over the slew limit. One of those
pins, ``u_w_slice/_74_/A``, went from 370.9 to 335.1 ps, still over
0.32 ns; its driver is a flop at the far end of a long wire, and a buffer
would need another route (row ``cqe:electrical``).

Timing
------

Each line is one ``make top-eco-timing`` session (sign-off's SDC, one mode
at one corner, the flow's extraction, worst slack):

=========  =============  =============  =============  =============
database   func SS        func FF        shift SS       shift FF
           setup / hold   setup / hold   setup / hold   setup / hold
=========  =============  =============  =============  =============
base       -14.4 / -4.4   190.6 / -23.1  345.5 / 35.0   556.8 / 7.7
eco1       -3.8 / 16.3    191.8 / -5.7   346.2 / 34.9   557.0 / 10.7
eco2       13.3 / 16.2    191.8 / 0.5    346.2 / 34.9   557.0 / 10.7
=========  =============  =============  =============  =============

The clock-pin slew at TT, 56 pins over 60 ps before the round, has none
over it after (``clock-figures-1``: worst 35.1 ps). Sign-off on ``eco2``
is ``top-signoff-8``.
