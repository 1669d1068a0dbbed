top-eco-3: the ECO of the new top, and a round of Vt swaps
==========================================================

``make top-final`` on the routed database of ``top-route-4`` (commit
``7152451``, stages of ``bfe17c0``), with the lane views of ``lane-eco-1``
for the repair and of ``lane-eco-4`` from the final report on. Round
``eco1`` repairs on the extracted database and routes again, and round
``eco2`` swaps the Vt of three clock buffers for the one hold miss that
the reroute left.

Round eco1
----------

The repair session read -47.0 ps of setup at SS and -17.1 ps of hold at FF
(with the flow's 6% margin on the lanes' early arcs, ``flat-timing-4``). No
port register needed a delay buffer, and the slew edits sized 11 buffers up.

.. code-block:: text

   [INFO RSZ-0039] Resized 59 instances.
   [INFO RSZ-0038] Inserted 71 buffers in 107 nets.
   [INFO RSZ-0051] Resized 14 instances: 4 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0032] Inserted 602 hold buffers.
   ECO: after, slow: setup 10.6 ps, hold 16.2 ps
   ECO: after, fast: setup 168.0 ps, hold 10.0 ps
   ECO: 745 new or resized cells

The log's ``0 nets lose their wires`` counts only nets that still had
wiring when the session looked: the incremental global route had already
taken the wiring off every changed net.

The route of the changed nets stopped 25 minutes in, at the first pass
after the router had assigned tracks to all 51,017 nets::

   [ERROR DRT-1231] Pin u_trace_rx/u_skid/gen_entry\[1\].value\[60\]$_DFF_P_/D does not have access point

The stage then stripped every signal net and routed the top again from
its guides, as it did in ``top-eco-1``. That route converged to no marker
after seven passes (15,304, 2,008, 1,152, 12, 3, 2, 0) in 1 h 18 min at
8 threads, with a peak of 14.4 GB. Since both tries of the changed-nets
route on a top ended so, the round now strips every net at once
(``flow/cqe/top.mk``).

Round eco2
----------

Timed against the lane views of ``lane-eco-4``, the reroute left one data
path under hold at FF: ``u_dealer/gen_stage[2].u_stage/out_succ[3]`` into
``gen_stage[3]``'s ``deal_valid``, -4.86 ps in both modes. Its cells are
already LVT at their least size, and RVT is not read at the top, so the
new stage ``flow/cqe/eco_swap.tcl`` swaps cells of the capture branch to
SLVT. A swap is kept only if no other endpoint loses hold at FF below its
own slack, hold at SS and setup at both corners keep their worst figure,
and no slew or capacitance limit breaks. The ICG of tap 3's deal gate and
the trunk buffers ahead of it were refused.

.. code-block:: text

   clkbuf_1_0__f_deal_stage_clk[3] BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL hold at ...deal_valid -4.86 ps, +2.36 ps
   clkbuf_leaf_7_deal_stage_clk[3] BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL hold at ...deal_valid -2.50 ps, +2.16 ps
   clkbuf_0_deal_stage_clk[3] BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL hold at ...deal_valid -0.34 ps, +1.11 ps
   ECO: after, slow: setup 4.00 ps, hold 14.32 ps
   ECO: after, fast: setup 167.46 ps, hold 0.77 ps

A swap keeps the cell's outline, so the round has no route. The flow's
``do-6_report`` extracted the same wiring again and ``do-gds`` merged the
lanes of ``lane-eco-4``.

Constraint change
-----------------

The first sign-off timing of ``eco1`` (``signoff run --only timing``, not
recorded) also failed on paths from lock-up latches to scan inputs between
the ``axil_clk`` and ``core_clk`` branches: setup on two endpoints
(-168.3 ps at SS) and hold on four (-139.2 ps at SS). They carry
no data in func mode, where scan_en is low. The flow's repair steps had
declared them false since ``top-cts-14``, but the func SDC had not, so it
now does. Each of the 92 latches reaches exactly one SI pin, five of them
through a repair buffer, which a session of ours on the database counted.
The SDC is an input of synthesis, placement, the tree and both ECO rounds,
and these stages were not run again for it, since every repair step had
already applied the same exception; their stamps were rewritten by hand.
The exception's form changed once more after ``top-signoff-5`` (a bound of
one period and no hold check in place of the full false path, run
``top-signoff-6``), which changes no hold check and only bounds paths that
the flow never timed, and the stamps were rewritten again. A clean build
runs every stage with the final file.

Timing
------

``make top-eco-timing``, a session per mode and corner with the lane views
of ``lane-eco-4`` and the SDC above, in ps:

.. code-block:: text

   design  mode   corner  setup   endpoints   hold   endpoints
                                  below 0            below 0
   base    func   SS      -24.8   10          16.1   0
   base    func   FF      161.8   0           -3.2   7
   base    shift  SS      327.8   0           33.4   0
   base    shift  FF      576.4   0           8.9    0
   eco1    func   SS      4.0     0           12.6   0
   eco1    func   FF      167.5   0           -4.9   1
   eco1    shift  SS      327.2   0           32.2   0
   eco1    shift  FF      577.2   0           10.5   0
   eco2    func   SS      4.0     0           15.2   0
   eco2    func   FF      167.5   0           0.8    0
   eco2    shift  SS      327.2   0           32.2   0
   eco2    shift  FF      577.2   0           10.5   0

The worst setup path at SS after the ECO is gather stage 0's
``pending_rows_after[7]`` (+4.0 ps). Sign-off of ``eco2`` is
``top-signoff-5``.

Not done or not checked
-----------------------

* Hold at FF ends 0.8 ps above zero on ``deal_valid`` of the last deal
  stage, and setup at SS 4.0 ps above. There is no margin left for
  anything that sign-off times differently.
* The session's shift timing at FF read +10.5 ps where the first sign-off
  timing of ``eco1`` read -4.86 ps on ``deal_valid``: the two differ in how
  ``scan_clk`` is brought in. Sign-off's figure is the one that counts.
* The ECO's repair read the lane views of ``lane-eco-1``. The lane's ECO
  changed only wiring inside ``u_deal`` and ``u_evaluator`` and its abstract
  is the same to the byte, but the repair's margins were set against the
  older arcs.
