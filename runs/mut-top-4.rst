mut-top-4 and mut-top-5: the top's mutants with signoff 1.6d
============================================================

``signoff run signoff/cqe.toml --only mutants`` (patience 5, the committed
setting, 533 s) and the same on a scratch copy whose only change is
``patience = 60`` (546 s), both on commit ``19de4e4``'s RTL and bench,
after the command was updated to 1.6d. Both end with the survivors of
every run since ``top-signoff-5``:

.. code-block:: text

   24 of 30 caught (1 others proved equivalent)
   survivor 1:  rtl/top/gather_stage.sv:143: u_gather.gen_stage[2].u_stage.rows_left[2] stuck at 1
   survivor 11: rtl/lane/lane_trace.sv:63: gen_lane[5].u_lane.u_trace.own_rows_after[1] stuck at 0
   survivor 13: rtl/lane/lane_deal_rx.sv:36: the value after 'if (beat_valid && write_pointer == i) begin' inverted
   survivor 16: rtl/lane/lane_bist.sv:41: 'element == 3'd5' inverted
   survivor 25: rtl/common/clock_gate.sv:15: u_clock_ctrl.gen_tap[2].u_lane_gate.enable stuck at 1
   survivor 27: rtl/top/gather.sv:115: u_gather.port_valid stuck at 1 in 'stage_occupied[lane] || port_valid'

New in 1.6d: beside the first proof of each survivor (``yosys-abc`` with
``dsat`` or ``dprove`` under ``prlimit --cpu=20``), the command builds a
second model of each survivor (``spread*.blif``) and runs ``pdr`` on it
under ``prlimit --cpu=107``. Survivor 28's own proof closes there in
0.12 s. The ``pdr`` logs of survivors 25 and 27 are empty in both runs:
they were stopped at 107 s of CPU before printing anything. The command
lines carry ``--cpu=20`` (51 proofs) and ``--cpu=107`` (8 proofs) at
patience 60 exactly as at patience 5, so the patience setting still does
not reach these proofs. The pending row ``cqe:mutants`` says so with its
``tool:`` reason. The proofs were not repeated by hand with a longer
limit.
