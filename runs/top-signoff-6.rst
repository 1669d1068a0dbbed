top-signoff-6: the top's timing group with the lock-up latch bound
===================================================================

``signoff run signoff/cqe.toml --only timing --out build/s5/top-timing2 -j 2``
on the top of ``top-eco-3`` (``eco2``), not recorded. It checks the second
form of the func SDC's exceptions for the lock-up latches between
``axil_clk`` and ``core_clk``.

In ``top-signoff-5`` the first form, a full ``set_false_path`` each way,
failed two checks: ``constrained`` wants a crossing to keep a bound, and
``exceptions`` counted both lines as matching no path. The first cause was
also a slip of ours, since ``get_pins -quiet scan_lockup_*/Q`` reads to
sign-off's constraint audit as a pin named ``-quiet``; the option now comes
after the pattern. The second form bounds each crossing by one core period
with ``-ignore_clock_latency`` and drops its hold check.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 304 s
   FAIL  exceptions   2 of 3 items passed, 954 s
           fail paths: 4 of 18 exceptions match no path in any mode: set_max_delay at constraints/cqe.func.sdc:114,
           set_false_path at constraints/cqe.func.sdc:115, set_max_delay at constraints/cqe.func.sdc:116,
           set_false_path at constraints/cqe.func.sdc:117
   FAIL  clocks       10 of 13 items passed, 954 s
   PASS  constrained  19 of 19 items passed, 954 s
   PASS  sdc          22 of 22 items passed, 954 s

``constrained`` now passes, and setup and hold pass at every corner in
both modes. ``exceptions`` still counts the four lines as matching no path
(``covers ... 0`` in ``timing/func/SS/audit.tsv``). A timing session of
ours on the same database, SPEF and SDC at SS found 5 paths with the
filter of the first line (``find_timing_paths -path_delay min_max -from
[get_clocks axil_clk] -through [get_pins scan_lockup_*/Q] -to [get_clocks
core_clk]``), and 9 with ``-from [get_clocks axil_clk]`` alone. Why the two
counts differ was not found. The item stays open as ``cqe:exceptions``.

``clocks`` fails as in ``top-signoff-5`` (row ``cqe:clocks``), and
``electrical`` stays open on its row.
