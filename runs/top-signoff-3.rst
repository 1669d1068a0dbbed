top-signoff-3: sign-off parts of the top after its second ECO round
===================================================================

``signoff run signoff/cqe.toml --record`` with the checks that an ECO round
moves (size, placement, structure, equiv, macros, grid, routing,
parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, lvs, ir, power) on the database of ``top-eco-2``, 16 minutes.
DRC runs in a run of its own. The function checks (bench, coverage,
mutants, gatesim, rtl, crossings) were last run in ``top-signoff-2``, on
the first round's netlist; the second round added buffers and resized cells
only, which ``equiv`` here proves against synthesis.

15 checks pass, among them:

==========  ==============================================================
clocks      13 of 14: port register skew 41.6 ps at SS against 47.1 (0 of
            679 over), clock pin slew 43.1 ps at TT against 60 (0 of 7,966)
ir          VSS 1.73%, VDD 1.07% against 2.1%, now with the lanes' power
power       263.6 mW on the workload at TT: the top's own 13.6 mW and six
            lanes at the 41.6 mW of their own run (``lane-signoff-3``)
lvs         7 of 7
routing     6 of 6
equiv       6 of 6
==========  ==============================================================

``clocks`` failed only because its pending row was still listed; the row
was removed.

.. code-block:: text

   OPEN  slack       setup/func/SS: -91.1 ps, u_job_seq/state[3] to gen_tap[5].u_gather_gate ENA;
                     3 of 17667 endpoints miss, by 211 ps in all; hold passes (+6.1 ps)
   OPEN  electrical  slew/func/SS: 7 pins over; worst eco_repeater_13/A 0.463 ns (at most 0.32)
