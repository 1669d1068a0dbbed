top-route-2: the top routed on the frozen lane, to GDS and views
=================================================================

The placement and tree of ``top-cts-10`` were taken through global route,
detailed route, fill, the final report and the GDS with the routed lane's
views of ``lane-final-3`` (the lane's LEF was unchanged from the clock-tree
database the top started on). The stages were run by the flow's own make
targets in the run's folder, with 4 threads, while ``make`` now builds the
same from committed files.

Detailed routing took 2 hours 17 minutes and converged to no marker:

.. code-block:: text

   0th pass   13,664 violations
   1st         1,659
   2nd         1,009
   3rd            18
   4th            10
   5th             0

The GDS merges the six lane copies, and the hand-off views (LEF, Liberty at
SS, TT and FF each from a session of its own, netlist, SPEF, SDC) were
written. ``doc/figures/cqe.png`` is drawn from this GDS. SLVT is 1.1% of the
top's cells.

First sign-off checks (top-signoff-1)
--------------------------------------

Parts of ``signoff run signoff/cqe.toml`` were run on this database, each
with an output folder of its own: the timing group, and size, structure,
crossings, placement, macros, grid and routing. Lock, function, equiv,
rtl, gatesim, power and ir were not run on the routed top. LVS passed
(the GDS's metal and vias traced to every cell pin; the kit has no LVS
deck), and DRC was still running when this record was written.

.. code-block:: text

   PASS  size, placement, macros, grid, parasitics, corners, structure, crossings
   OPEN  slack   setup/func/SS: -134.97 ps, u_clock_ctrl/lane_enable[5] to gen_tap[5].u_lane_gate ENA;
                 9 of 17667 endpoints miss, by 533 ps in all
                 hold/func/FF: -10.2 ps, u_trace_rx/rows_in[0] to rows_in[1]; 18 endpoints
                 hold/shift/SS: -14.3 ps, u_axil_regs/coset_shift[22] to u_job_seq/job_coset_shift[22]; 49 endpoints
   FAIL  electrical  slew/func/SS: 94 pins over; worst u_clock_ctrl/u_axil_mux/u_mux/B2 0.7116 ns (at most 0.32)
   FAIL  clocks  port_skew/func/SS/core_clk: 62.1 ps (at most 47.1), u_gather/quot_tdata[45]; 130 of 679 port registers over
                 slew/func/TT: 179.9 ps (at most 60), u_cfg_bus/gen_stage[2].addr[5] CLK; 134 of 7966 pins over
   PASS  routing, exceptions, constrained, sdc, lvs

Structure and crossings passed once the tied AXI4-Lite response and data
bits and the two reset synchronizers were listed with their reasons.

The setup misses are the clock-gate enables of the outer taps, as at global
route. The worst slew is at the inputs of the ``axil_clk`` scan clock mux;
its cause (the wire from the pin or the buffers that the flow put on it) was
not looked into in this run. The hold misses are a few register pairs that the
flow's hold margin of 10 ps at its estimates did not cover after extraction.
The clock check finds the quotient port registers spread by 62 ps around
their mean arrival, and 134 stage-register clock pins with a slew of up to
180 ps at TT, where the kit allows 60: the stage gates' branches need more
buffers. All of these are for an ECO or a new tree on this database, which
was not made in this run. The routing check found no marker, open or short.
