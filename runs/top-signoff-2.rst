top-signoff-2: whole sign-off run of the top after its first ECO round
=====================================================================

``signoff run signoff/cqe.toml --record -j 4`` on the database of
``top-eco-1``, 2 hours 6 minutes, most of it in ``drc`` (7,406 s beside a
detailed route and CI). The figures went to ``runs/signoff.csv``.

22 checks passed, among them ``drc`` (3 of 3, 512 of 2,560 windows),
``lvs``, ``routing``, ``equiv``, ``gatesim`` (24 of 24), ``power``,
``crossings``, ``structure``, ``bench`` and ``coverage``.

.. code-block:: text

   OPEN  slack       setup/func/SS: -89.4 ps, axil_awvalid to u_axil_regs/_2712_/D; 22 endpoints
                     hold/func/FF: -6.9 ps, u_dealer/row_own[2] to gen_stage[0].u_stage/out_valid; 9 endpoints
                     hold/shift/FF: -6.9 ps; 43 endpoints
   OPEN  electrical  slew/func/SS: 12 pins over, worst eco_repeater_13/A 0.573 ns (at most 0.32)
   OPEN  clocks      port_skew/func/SS/core_clk: 60.7 ps (at most 47.1), u_gather/port_last; 1 of 679
   OPEN  mutants     25 of 30 caught against 26
   FAIL  rtl         215 of 7974 registers' next states differ (the recoded AXI4-Lite state machine)
   FAIL  ir          nothing fails under the pending row cqe:ir: remove the row
   FAIL  levels      cqe_lane: no run of its own has judged this GDS

The IR row was removed and rows for ``rtl`` and ``levels`` were added while
the run went on, so those three show as failures here. ``levels`` ran
before the lane's own run (``lane-signoff-3``) had ended; run again on its
own, it reads that run's OPEN and is OPEN under its row.

Against ``top-signoff-1`` (the database of ``top-route-2``): setup from
-135.0 to -89.4 ps, slew misses from 94 pins to 12, port registers over
their skew limit from 130 to 1, and clock pin slew now passes. The
remaining misses are taken up by the second ECO round (``top-eco-2``).
