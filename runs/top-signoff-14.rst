top-signoff-14: the mended top's sign-off, open on mutants only
===============================================================

``signoff run signoff/cqe.toml -j 8 --record`` (signoff 1.6d) on
``top-eco-10`` with the lane views of ``axil-build-1``, in the default
folder ``build/signoff/cqe``, started 02:11 after ``lane-signoff-10``
had passed in the lane's default folder ``build/signoff/cqe_lane``, and
ended 04:40 (drc alone 9,025 s on 512 windows). Nothing else ran on the
machine meanwhile.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        5 of 5 items passed
           note: each cqe_lane counts with the 40.63 mW of its own run
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 9025 s
   PASS  levels       1 of 1 items passed
           cqe_lane: build/signoff/cqe_lane/report.json says PASS
   SIGNOFF OPEN cqe (not signed off): 28 passed; open: mutants;
     not applicable: frozen, antenna, rebuilt, faults, record

The levels failure of ``top-signoff-13`` is gone: its only cause was the
lane run's folder. The mutants check is open on the ``tool:`` row of
``signoff/pending``, with the same six survivors (1, 11, 13, 16, 25 and
27) as in every run since ``top-signoff-5``. The two survivors that only
hold a clock gate open were again given pdr proofs under ``prlimit
--cpu=107`` beside the first proofs under ``prlimit --cpu=20`` (8 and 51
command lines in ``mutants/proofs``), so the row's reason still holds at
signoff 1.6d.

Figures (written by ``--record`` to ``runs/signoff.csv``, release 1.0's
``top-signoff-12`` in brackets):

==============================  ===============================================
setup, func SS                  +11.7 ps (+15.9 ps), ``u_job_seq/state[3]``
                                to a clock gate enable of ``u_zinv_unit``
hold, worst                     +6.2 ps at FF in shift (``trace_tdata[225]``
                                into the trace skid buffer), +7.1 ps at FF in
                                func (+5.1 ps)
slew                            0 pins over; worst 314.9 ps at SS
                                (``u_dealer/gen_stage[5]`` ``deal_data[246]``
                                D pin) against 320 ps (302.6 ps)
port register skew at SS        ``core_clk`` 38.7 ps against 47.05 ps
                                (``u_dealer/gen_stage[3]`` ``deal_data[139]``);
                                ``axil_clk`` 34.6 ps against 94.1 ps;
                                worst at any corner ``axil_clk`` 39.2 ps at FF
clock-pin slew at TT            34.2 ps against 60 ps (43.8 ps)
static drop, lanes' power       VDD 1.043%, VSS 0.864%, against 2.0%
                                (1.044%, 0.865%)
power                           256.8 mW, six lanes at 40.63 mW each
                                (257.2 mW)
coverage                        lines 99.3%, branches 98.8%
synthesized cells               36,082 (35,971); placed 47,210 besides fill,
                                tap and decap (``project-checks-7``;
                                50,303)
mutants                         24 of 30 (open, ``tool:`` row)
==============================  ===============================================
