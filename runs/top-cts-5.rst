top-cts-5: gate enables from registers and a lane spine
=========================================================

This run took the top from synthesis through the clock tree and its repair,
on the lane views of ``lane-gds-1`` (pin narrowed to 24 nm, as in
``top-route-1``), and then through global routing by the flow's own stage.
It carries the RTL and flow changes that ``top-cts-2`` and the stopped run
``top-cts-4`` called for. Global routing converged with no overflow.

What changed
------------

``top-cts-2`` ended at -328 ps with every bad path at a clock-gate enable
that came from a port or a lane within the same cycle. ``top-cts-4`` (the
same RTL with the lane spine below, stopped during repair) added a third
case: the configuration bus opened its first stage gate on the arbiter's
issue, which it decodes from the sequencer's state. The westmost of those
gates sits 270 um from the sequencer and is clocked about 300 ps ahead of
the registers:

.. code-block:: text

   u_job_seq/state[3] -> u_clock_ctrl/gen_tap[0].u_cfg_gate ENA   -254.2 ps
   trace_tvalid -> u_trace_rx/ready_q                              -211.6 ps

The changes, all with the enable or count taken from a register:

========================================  =====================================
path                                       change
========================================  =====================================
lane ``gath_valid`` to gather stage gate   gate stays open for the cycle after
                                           each cycle of the lane's clock
``push`` to two-entry queue entry gates    a free entry's gate is open until a
                                           push fills it
``trace_tvalid`` to the beat counters      counters take the registered accept
issue to the first configuration gate      gate opens on the wake register
lane pin behind the gather gate            lane spine, one buffer per tap from
                                           the root gate; lane gates ICGx4
AXI4-Lite bus in channel 1                 channel 3
========================================  =====================================

The bench passes all 12 runs with these changes, and the mutation check of
the top passes its bars with four survivors (answered separately).

Results
-------

==========================  ================  ================
after the tree, SS           top-cts-2         top-cts-5
==========================  ================  ================
into lanes, hold, SS / FF    -96.8 / -118.6    +52.6 / +4.5
out of lanes, setup, SS      -310.1            -81.3
WNS before repair            -478.0            -179.6
WNS after repair             -328.4            -48.9
worst hold after repair      -151.4            +10.0
cells added by repair        4,021 (hold)      3,401
cells after repair           50,873            42,377
==========================  ================  ================

Global routing of the repaired tree converged without overflow, with 11.4%
of the routing resources used and 666,819 um of wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1727813        281556           16.30%             0 /  0 /  0
   M4             1622767        285764           17.61%             0 /  0 /  0
   M6             1005322        167212           16.63%             0 /  0 /  0
   Total          8992927       1028977           11.44%             0 /  0 /  0

The worst path after repair ran from a lane's ``scan_out`` to the top's
``scan_out`` pins in ``func`` mode: 400 um of band from lane 0 against half
the period. Nothing samples the chains in that mode, so ``scan_out`` now has
10% of the period outside the block in ``func`` (a project budget, not a
limit of the specification). The next paths were ``trace_tvalid`` to
``ready_q`` (-29.1 ps) and two enables of the gather gates from the clock
controller (-18.0 and -12.1 ps).

A trial with ``axil_regs`` in an exclusive region above its channel
(``top-gpl-3``) stopped in global placement on GPL-0305 (divergence) and
was dropped, since ``top-cts-5`` closed the AXI4-Lite paths without it.

Not checked
-----------

Timing after global routing was being repaired when the run was stopped,
since the routed lane of the frozen RTL was about to give new views. The
run did not reach detailed routing.
