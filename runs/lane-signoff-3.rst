lane-signoff-3: whole sign-off run of the lane after its ECO
============================================================

``signoff run signoff/cqe_lane.toml --record -j 4`` on the database of
``lane-eco-1`` (the Vt-swapped ``lane-final-3``). It took 40 minutes with four checks
at a time, the longest being ``mutants``, ``drc`` and ``ir``. The figures went to
``runs/signoff.csv``.

==============  ======================================================
setup slack     +35.1 ps (worst of both modes and corners)
hold slack      +4.3 ps at FF
power           41.6 mW on the workload (typical corner)
static drop     0.347% on VSS, 0.331% on VDD (limit 0.3%)
wire            419,071 um
cells           13,282 um2 on a 30,981 um2 core
==============  ======================================================

25 checks pass, among them ``slack`` (36 of 36), ``clocks``, ``rtl``,
``equiv``, ``gatesim``, ``drc``, ``lvs``, ``routing``, ``power``,
``mutants`` (93.3%) and ``coverage``. Two stay open with rows in
``signoff/pending``:

.. code-block:: text

   OPEN  ir           drop/VSS: 0.34671 % (at most 0.3), 2.43 mV at clkbuf_4_13__f_core_clk_regs
                      drop/VDD: 0.33071 % (at most 0.3), 2.31 mV at hold9966
   OPEN  electrical   slew/func/FF: 12 pins over; worst u_deal/place6955/A 0.3277 ns (at most 0.32)

The drop is that of ``lane-signoff-1``, since the Vt swaps moved nothing;
it needs denser M5/M6 straps and so a new lane floorplan. The slew is on the
far loads of one long net in ``u_deal``, for a buffer that a metal ECO or
the next lane build must add. The lane's hold, which missed by 1.1 ps at FF
in ``lane-signoff-1``, now passes.
