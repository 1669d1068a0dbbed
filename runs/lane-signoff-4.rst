lane-signoff-4: the lane's whole sign-off under the new limits
==============================================================

``signoff run signoff/cqe_lane.toml --record -j 4`` on the lane of
``lane-eco-1`` (``lane-final-3`` with its Vt swaps), the bench on the top's
RTL of ``7152451``, 41 minutes with four checks at a time.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 439 s
           fail slew/func/FF: 12 pins over; worst u_deal/place6955/A 0.3277 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 1912 s
   PASS  mutants      2 of 2 items passed, 2443 s
   SIGNOFF OPEN cqe_lane (not signed off): 27 passed; open: electrical

27 checks pass, among them rtl, equiv, gatesim, bench, coverage, mutants,
drc, lvs, routing, slack (+35.1 ps setup, +4.3 ps hold), clocks, power
(40.6 mW) and ir. The static drop is 0.342% (2.39 mV), within the lane's
0.4% share that the limits now carry; under the first 0.3% share it was
the row ``cqe_lane:ir`` (0.35% in ``lane-signoff-3``). The only open item
is the FF slew on the far loads of one net in ``u_deal``, whose fix
(``lane-eco-2``) is not yet routed clean (``lane-eco-3``). Because the run
is OPEN, the top's ``levels`` check still has no passing lane run to rest
on. The figures were written to ``runs/signoff.csv``.
