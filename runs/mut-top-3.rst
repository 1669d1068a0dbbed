mut-top-3: the top's mutants with patience 200
==============================================

``signoff run`` with ``--only mutants`` on a scratch copy of
``signoff/cqe.toml`` whose only change is ``patience = 200`` (the committed
setting is 5), commit ``3948689`` RTL and bench, 484 s. The verdict and the
survivors are those of mut-top-1 (patience 5) and mut-top-2 (patience 30):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 484 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   survivor 1:  rtl/top/gather_stage.sv:143: u_gather.gen_stage[2].u_stage.rows_left[2] stuck at 1
   survivor 11: rtl/lane/lane_trace.sv:63: gen_lane[5].u_lane.u_trace.own_rows_after[1] stuck at 0
   survivor 13: rtl/lane/lane_deal_rx.sv:36: the value after 'if (beat_valid && write_pointer == i) begin' inverted
   survivor 16: rtl/lane/lane_bist.sv:41: 'element == 3'd5' inverted
   survivor 25: rtl/common/clock_gate.sv:15: u_clock_ctrl.gen_tap[2].u_lane_gate.enable stuck at 1
   survivor 27: rtl/top/gather.sv:115: u_gather.port_valid stuck at 1 in 'stage_occupied[lane] || port_valid'

The command's proof for each survivor is a ``yosys-abc`` run (``dprove``)
started under ``prlimit --cpu=20``. The command lines that the run wrote
beside each proof carry that same limit at patience 200 as at patience 5
(top-signoff-8), and the logs of the proofs for survivors 25 and 27 are
empty: they were stopped at 20 s of CPU before printing anything. The
patience setting, which the command's help says multiplies every tool's
time-out, therefore does not reach these proofs, and the two clock gate
survivors, which its own rule for power-saving enables would set aside,
stay survivors at any setting. The pending row ``cqe:mutants`` now says so
with a ``tool:`` reason. The proofs were not repeated by hand with a longer
limit.
