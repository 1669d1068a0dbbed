clock-figures-1: clock figures of top-eco-4 from make clock-figures
===================================================================

We ran the new ``clock-figures`` target on the routed top of ``top-eco-4``
(``eco2/6_final.odb`` and ``6_final.spef`` of the ECO build in
``build/t13``), with the lane views of ``lane-eco-4`` in
``build/lane/views`` and ``constraints/cqe.func.sdc``. The target takes its
database from ``CLOCK_FIGURES_DESIGN``, so the command was:

.. code-block:: sh

   make clock-figures BUILD=build/clockfig \
     CLOCK_FIGURES_DESIGN=build/t13/results/asap7/cqe/eco2/6_final

The three sessions (SS and FF together, then TT) took 43, 44 and 41 s at
one thread each, with a peak of 1.1 GB each, and the target 84 s in all.
While that database was being routed, the script was developed on the same
build before its ECO round (``base/6_final``). That database gives the
timing recorded for ``top-route-5`` (setup -14.4 ps at SS, hold -23.1 ps on
110 endpoints at FF, in the build's own timing sessions), so we take it to
be the routed top of that run. Both columns below come from the target.

====================================  =================  =================
figure                                ``top-route-5``    ``top-eco-4``
====================================  =================  =================
``core_clk`` insertion at SS, mean    630.0 ps           631.6 ps
``core_clk`` insertion at SS, range   564.1 to 799.8 ps  562.8 to 798.0 ps
``axil_clk`` insertion at SS, mean    480.5 ps           488.3 ps
``axil_clk`` insertion at SS, range   406.9 to 535.9 ps  421.9 to 535.4 ps
earliest ``core_clk`` register at FF  289.1 ps           288.1 ps
root gate clock pin at SS             105.5 ps           105.4 ps
lane gate clock pins at SS            209.3 to 388.6 ps  209.4 to 382.0 ps
lane ``core_clk`` pins at SS          251.3 to 424.2 ps  251.5 to 417.7 ps
stage gate clock pins at SS           329.3 to 594.1 ps  327.8 to 577.5 ps
``core_clk`` port spread at SS (680)  -56.5 / +18.9 ps   -48.1 / +21.9 ps
``core_clk`` port spread at FF        -37.9 / +15.2 ps   -31.6 / +13.6 ps
``axil_clk`` port spread at SS (111)  -26.2 / +79.1 ps   -15.2 / +72.4 ps
``axil_clk`` port spread at FF        -25.8 / +76.8 ps   -18.9 / +72.9 ps
clock-pin slew at TT, worst           106.4 ps           35.1 ps
clock pins over 60 ps at TT           56 of 8,126        0 of 8,126
clock gates (ICGx4 / x2 / x1)         7 / 71 / 19        7 / 71 / 19
lock-up latches on the chains         92                 92
====================================  =================  =================

The ECO round's leaf buffers (71 on 43 clock nets, from its repair log)
took the clock-pin slew at TT from 56 pins over 60 ps to none. The
``core_clk`` insertion and the root gate moved by less than 2 ps. The latest
stage gate came 16.6 ps earlier, and the ``axil_clk`` registers 7.8 ps later
on average, which takes the AXI4-Lite lead from 149.5 to 143.3 ps. The
sessions name the registers at the ends of each spread and the worst clock
pin:

.. code-block:: text

   Slew: worst 35.1 ps at u_trace_rx/u_skid/gen_entry\[0\].value\[22\]$_DFF_P_/CLK
   Ports: core_clk 593.3 ps at u_gather/quot_tdata\[80\]$_DFF_P_
   Ports: core_clk 663.3 ps at u_trace_rx/u_skid/valid\[1\]$_SDFF_PP0_
   Ports: axil_clk 447.8 ps at u_aw_slice/out_valid$_SDFFE_PP0P_
   Ports: axil_clk 535.4 ps at u_clock_ctrl/u_core_axil_sync/chain\[1\]$_DFF_PN0_

The first line is from the TT session and the others from SS.

``make clock-figures-faults`` gives the script three bad inputs, and each
made it fail with its own message: a database that does not exist, an SDC
without ``core_clk``, and an SDC that puts ``core_clk`` on ``scan_clk``,
which clocks no register in functional mode.

.. code-block:: text

   fault no_database: caught
   fault no_core_clock: caught
   fault no_core_registers: caught
   clock_figures: FAIL missing file .../faults/no_such_design.odb
   clock_figures: session slow: Error: clock_figures.tcl, 85 no clock core_clk in .../faults/axil_only.sdc
   clock_figures: FAIL 3 of 3 sessions failed (slow, fast, typical)
   clock_figures: session slow: Error: clock_figures.tcl, 119 no register on core_clk
   clock_figures: FAIL 3 of 3 sessions failed (slow, fast, typical)

Not checked here: the clocked shares of ``power-report-1``, the gate
hierarchy tables of ``top-cts-14`` and the power ratios of
``power-ratio-3`` were not read again. The ``core_clk`` port spread at SS
is 48.1 ps early by our reading, over the 47.1 ps bound, but our reading
disagrees with sign-off's on ``top-route-5`` (``top-signoff-7`` passed the
bound where we read 56.5 ps), and sign-off has not run on ``top-eco-4``.
No negative case was added under ``tests/cases``, since the fault target
writes its own bad inputs.
