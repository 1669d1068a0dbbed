top-signoff-7: part of sign-off on the new top before its ECO round
===================================================================

``signoff run --only rtl,clocks,electrical,constrained,exceptions -j 2`` on
the routed database of ``top-route-5`` (``base/6_final``, before the ECO
round), through a copy of ``signoff/cqe.toml`` under ``build/`` whose
``[files]`` name that database in place of ``eco2``. Not recorded; a
partial run, 17 minutes.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 256 s
           fail slew/func/SS: 171 pins over; worst u_gather/gen_stage[1].u_stage/u_own/_606_/A1 0.4751 ns (at most 0.32)
           fail slew/func/TT: 77 pins over; ...   fail slew/func/FF: 90 pins over; ... (shift alike)
   FAIL  rtl          5 of 6 items passed, 336 s
           fail registers: 236 of 8110 registers' next states differ from the RTL: load_select, u_axil_regs.axil_rdata[0], ... and 231 more
   PASS  exceptions   3 of 3 items passed, 1000 s
   PASS  constrained  19 of 19 items passed, 1000 s
   FAIL  clocks       11 of 13 items passed, 1000 s
           fail slew/func/TT: 106.42 ps (at most 60), scan_lockup_3_4/CLK; 56 of 8126 pins over
           fail slew/shift/TT: 106.42 ps (at most 60), scan_lockup_3_4/CLK; 56 of 8126 pins over

What it showed
--------------

- ``exceptions`` passes: the lock-up latch exceptions that name the scan
  inputs on the other clock match their paths (5 each way), where the
  filter through the latches' Q pins had matched none in ``top-signoff-6``.
  A timing session of ours with scan_en held low did not finish a path
  search from or through the latches in 15 and 20 minutes, while the
  search to the scan inputs took 17 s.
- ``clocks``: the port-register items pass at every corner, with the tree
  step's new search (680 registers). Clock-pin slew at TT misses on 56
  pins, worst at a lock-up latch.
- ``rtl``: no clock gate was copied, and 236 registers still differ. The
  check's list names ``load_select`` as found only in the RTL and
  ``u_axil_regs.load_select[0..5]`` as found only in the netlist; the
  registers that read it follow. The earlier attribution of the count to
  the copied gates (``top-signoff-5``) is withdrawn.
- ``electrical``: slew misses before the ECO round, whose repair_design
  takes them; judged again on the ECO's result.

The timing group's slack, sdc and parasitics checks were not run here; the
flow's own session read the database in ``top-route-5``.
