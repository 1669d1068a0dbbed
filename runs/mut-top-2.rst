mut-top-1 and mut-top-2: the top's mutants after the RTL changes
=================================================================

``signoff run signoff/cqe.toml --only coverage,mutants`` on commit
``ab0f04f`` (mut-top-1, 13 minutes, patience 5) and ``--only mutants``
with patience 30 in a scratch copy of the configuration (mut-top-2, 11
minutes). Coverage passed. Both runs caught 24 of the 30 drawn mutants
against the bar of 26, with the same six survivors:

.. code-block:: text

   survivor 1:  rtl/top/gather_stage.sv:143: u_gather.gen_stage[2].u_stage.rows_left[2] stuck at 1
   survivor 12: rtl/lane/lane_trace.sv:63: gen_lane[5].u_lane.u_trace.own_rows_after[1] stuck at 0 in 'own_rows_after == 4'd8'
   survivor 14: rtl/lane/lane_deal_rx.sv:36: the value after 'if (beat_valid && write_pointer == i) begin' inverted
   survivor 17: rtl/lane/lane_bist.sv:41: 'element == 3'd5' inverted
   survivor 26: rtl/common/clock_gate.sv:15: u_clock_ctrl.gen_tap[2].u_lane_gate.enable stuck at 1
   survivor 28: rtl/top/gather.sv:115: u_gather.port_valid stuck at 1 in 'stage_occupied[lane] || port_valid'

The draw follows each expression's text, and the RTL change removed
``job_setup`` from the gather stage request, so mutant 28 is new. Like 26,
it only keeps a clock gate open, which costs power and changes no port. The
proofs that would set 26 and 28 aside ran out of time at both settings
(20 s of CPU per proof at patience 5); the committed setting stays at 5.

Survivors 1, 12, 14 and 17 were each planted by hand in a copy of the RTL
and run through the 12 bench runs and 180 extra jobs (every lane count
from 1 to 6, LOG_N 3 to 8, LOG_B 0 to 2, with and without stream gaps),
with every output port logged on every cycle and compared with the clean
design. Each fault was seen to change its internal value, and no port
changed, except for 14, where only the timing of ``trace_tready`` and
``quot_tvalid`` moved by a cycle or two:

==========  ===============================================================
mutant      why no port sees it
==========  ===============================================================
1           the row counter is a multiple of 8, so bit 2 only matters in a
            full last round of four lanes, where stage 2 never sets tlast
12          the dealer never sends a lane more than 8 own rows a block, so
            the compare never sees the changed bit
14          entry 4 always holds beat 0 of a row; the wrong kind costs lane
            1 a cycle or two, and every quotient stays right at 34 cycles a
            row
17          lane 1 ends its BIST early, but BIST_DONE waits for all six
            lanes and no memory fault is present in the bench
==========  ===============================================================

A bench that sees only the ports can therefore not reach 26 with this
draw. The row ``cqe:mutants`` stays open with these figures.
