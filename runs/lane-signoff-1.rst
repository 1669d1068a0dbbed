lane-signoff-1: first whole sign-off run of the lane
=====================================================

``signoff run signoff/cqe_lane.toml --record`` on the database of
``lane-final-3``. It took 31 minutes, most of it in ``rtl`` (21 minutes),
``gatesim`` and ``ir``. The figures went to ``runs/signoff.csv``.

==============  ======================================================
setup slack     +35.1 ps (worst of both modes and corners)
hold slack      -1.1 ps at FF, 3 of 21,800 endpoints, 2.1 ps in all
power           41.6 mW on the workload (typical corner)
wire            419,070 um
cells           13,282 um2 on a 30,981 um2 core
==============  ======================================================

21 checks passed, among them ``rtl`` (7 of 7; 175 of 34,042 compare points
rest on 20,000 random cycles), ``equiv``, ``gatesim`` (24 of 24),
``crossings``, ``clocks``, ``drc`` (68 of 340 windows, no judged marker),
``lvs``, ``power``, ``mutants`` and ``coverage``.

What failed
-----------

.. code-block:: text

   FAIL  ir           drop/VSS: 0.34671 % (at most 0.3), 2.43 mV at clkbuf_4_13__f_core_clk_regs
                      drop/VDD: 0.33071 % (at most 0.3), 2.31 mV at hold9966
   FAIL  electrical   slew/func/FF: 14 pins over; worst u_deal/place6955/A 0.3301 ns (at most 0.32)
   OPEN  slack        hold/func/FF: -0.001085 ns, u_evaluator/u_mac/u_reduce/result[7] to
                      u_evaluator/result_pad[0][7]; 3 of 21800 endpoints miss
   FAIL  structure    4 constant outputs not listed: gath_data[127], [31], [63], [95]
   FAIL  design       bench/inside: a bench monitor bound into the design
   OPEN  routing      openroad exited with -9 (killed while memory ran short)

The lane's own drop is 0.35% against its 0.3% share. The grid has M5 and M6
straps only, fed at the lane's 62 M6 pin shapes, and needs denser or wider
straps, which means a new floorplan of the lane. The slew and hold misses
are small, each on a handful of pins, and are for an ECO on the routed
database. The constant outputs are the canonical quotients' bit 31, now
listed with their reason. The design failure came from a bench monitor that
was being tried in the working tree during this run and is not committed.
The routing check was killed when the machine ran out of memory, and is
repeated on its own (``lane-signoff-2``).

Repeat of three checks
----------------------

``lane-signoff-2`` ran ``design``, ``structure`` and ``routing`` again on the
same database with the committed bench and configuration. All three passed:
no routing marker and no open or short, and the four constant outputs are
listed.
