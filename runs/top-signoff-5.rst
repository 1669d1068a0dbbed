top-signoff-5: the final top's whole sign-off run
=================================================

``signoff run signoff/cqe.toml -j 4 --record`` on the top of ``top-eco-3``
(``eco2``), with the lanes of ``lane-eco-4`` as judged by ``lane-signoff-5``,
commit ``3909531`` with ``signoff/pending`` as it stood at the start (rows
``cqe:electrical``, ``cqe:mutants``, ``cqe:rtl`` and the project's
``flat_timing``). A first start with the ``cqe:slack`` row still in place was
stopped once ``slack`` passed. The run took 2 h 4 min, most of it in ``drc`` (7,059 s).

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 623 s
           fail slew/func/SS: 11 pins over; worst clone_1_u_axil_regs__2931_/SE 0.4472 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 627 s
   FAIL  exceptions   2 of 3 items passed, 1226 s
           fail paths: 2 of 16 exceptions match no path in any mode: set_false_path at constraints/cqe.func.sdc:114, ...:115
   FAIL  clocks       10 of 13 items passed, 1226 s
           fail port_skew/func/SS/core_clk: 0.051058 ns (at most 0.04705), u_gather/quotients_out[22]$_SDFFE_PP0P_/CLK at 0.5583, mean 0.6094; 21 of 680 port registers over
           fail slew/func/TT: 107.48 ps (at most 60), u_dealer/gen_stage[0].u_stage/deal_coset[0]$_DFF_P_/CLK; 32 of 8126 pins over
   FAIL  constrained  18 of 19 items passed, 1226 s
           fail crossings/func: core_clk to axil_clk: no bound on the paths to u_aw_slice/out_data[1]$_DFFE_PP_/SI, ...
   OPEN  rtl          5 of 6 items passed, 1828 s
           fail registers: 213 of 8116 registers' next states differ from the RTL
   OPEN  mutants      1 of 2 items passed, 3863 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 7059 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL cqe (not signed off): 23 passed; failed: clocks, constrained, exceptions; open: mutants, rtl, electrical

Passed: lock, size, placement, structure, design, grid, crossings, macros,
parasitics, corners, slack, equiv, coverage, power, bench, lvs, sdc, ir,
routing, gatesim, drc (no marker from the deck's 258 rules), levels and
goals. Coverage is 99.3% of lines and 98.8% of branches, control mutants
20 of 20, power on the workload 257.1 mW, 50,389 cells placed. Setup is +4.0 ps at SS and hold +0.8 ps at FF,
the static drop 1.45% on VSS and 1.04% on VDD with the lanes' power, against
the top's 2.0% share.

What failed, and why
--------------------

* ``exceptions`` and ``constrained`` failed on the first form of the
  lock-up latch exceptions in the func SDC (full false paths, and
  ``-quiet`` read as a pin name by the audit). The second form passes
  ``constrained`` (``top-signoff-6``); ``exceptions`` is open as
  ``cqe:exceptions``.
* ``clocks``: the port-register skew and the clock-pin slew of one leaf net,
  row ``cqe:clocks``. Both came in with the ECO's full reroute and the
  tree step's port search; neither was seen before sign-off.
* ``electrical``, ``rtl``, ``mutants``: their rows, with causes.

The verdict is a FAIL rather than OPEN because ``exceptions``, ``clocks``
and ``constrained`` had no row when the run started. The rows now exist.
Figures were written to ``runs/signoff.csv``.
