top-signoff-1: first whole sign-off run of the routed top
=========================================================

``signoff run signoff/cqe.toml`` with every check but ``drc`` on the
database of ``top-route-2``, four checks at a time, 34 minutes. DRC had
passed on the same GDS in a run of its own (3 of 3 items, 65 minutes, 512
of the die's 2,560 windows drawn).

20 checks passed. The first passes on the routed top are:

==========  ============================================================
power       13.5 mW of the top's own logic on the workload (typical)
ir          VSS 1.72% (12.0 mV at wire12800), VDD 0.60%, against 2.1%
gatesim     24 of 24: the bench's 12 runs on the synthesis and the final
            netlist, from random and all-ones start states
equiv       6 of 6, with scan_en held at 0
bench       12 runs, 34 lane cycles a row
coverage    99.3% of lines, 98.8% of branches
==========  ============================================================

Slack, clocks and electrical repeat the figures of ``top-route-2``.

What failed
-----------

.. code-block:: text

   FAIL  rtl     registers: 215 of 7974 registers' next states differ from the RTL:
                 u_axil_regs.aw_held, u_axil_regs.base_terms[0] ... and 210 more
                 note: 4 registers of the RTL have no partner: axil_bresp[0],
                 u_axil_regs.write_state[0], axil_bresp[1], u_axil_regs.write_state[1]
   FAIL  levels  cqe_lane: no run of its own has judged this GDS
   FAIL  ir      pending/*: nothing fails under the pending row cqe:ir: remove the row
   OPEN  mutants 25 of 30 caught against 26 (survivor 26 holds lane 2's gate open)

Yosys's fsm pass recoded the AXI4-Lite write state machine from two bits to
four (one-hot) and folded ``axil_bresp`` into it, so ``rtl`` finds no
partner for those registers, and every difference it lists lies behind
them. ``equiv`` (final netlist against synthesis) and ``gatesim`` on the
final netlist pass. A second ``--only rtl`` run with the registers listed
under ``[[retimed]]`` failed worse: with random start states the one-hot
machine reached states that the two-bit one cannot, and ``axil_awready``
and ``axil_wready`` differed. The entry was taken out again; the synthesis
script is to keep the state encoding at the top's next build.

``levels`` needs a passing run of the lane on the same GDS, which the lane
cannot give while its IR share is open. The IR row was removed, since the
routed top meets its share.
