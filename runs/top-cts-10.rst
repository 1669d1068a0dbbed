top-cts-6 to top-cts-10: the top on the frozen lane's abstract
================================================================

These runs took the top from synthesis through the clock tree on views of
``lane-final-3`` written from its clock-tree database (the LEF is the same
as the routed lane's, and the timing views come from placement
parasitics), so that the top could start while the lane was routed. Each
judged one placement change at the tree and at global route.

The first of them, ``top-cts-6``, ended the tree at -36.8 ps, but after
global route two groups of paths missed:

.. code-block:: text

   trace_tvalid -> u_trace_rx/ready_q                          -107.8 ps
   u_clock_ctrl/lane_enable_q[5] -> gen_tap[5].u_gather_gate    -74.7 ps
   u_clock_ctrl/lane_enable[5]   -> gen_tap[5].u_lane_gate      -69.2 ps

``trace_tvalid`` comes 470 ps into the cycle, and the placer had put
``ready_q`` 330 um east of the pin, next to the sequencer that its counters
talk to. The tap gates' enables came from registers at their taps, but the
gates' last OR and the inverter behind each scan flop's QN stood near the
root, so the enable crossed the band twice. The tree also clocks every
register about 800 ps after the root, behind the builder's delay buffers,
while the tap gates sample their enables some 450 ps earlier.

=============  ==========================================  ==========  ==========
run            placement change                            after tree  note
=============  ==========================================  ==========  ==========
top-cts-6      none                                        -36.8       -107.8 at global route
top-cts-7      ``trace_tvalid`` cone, six levels, to pin   -213.3      accept register split from its counters
top-cts-8      all of trace_rx's control to the pins       -472.6      core reset and job state across the band
top-cts-9      enable drivers two levels back, shared too  -248.4      reset hold fanout at one tap (stopped)
top-cts-10     three-level cone, exclusive enable drivers  -64.1       RTL: ready decoded from registers
=============  ==========================================  ==========  ==========

For ``top-cts-10`` the ready register of ``trace_rx`` takes one of two
values that are both decoded from registers, and the accept from the pins
only selects. The flow moves the pin's cone (four cells) beside the pin, and
each tap gate's enable driver to the gate when it drives nothing else.
``top-cts-10`` was continued to routing on the routed lane's views.

At global route it stood at:

.. code-block:: text

   Top routed_global: WNS -148.5 ps, TNS -1432.4 ps, worst hold 1.3 ps, 48518 cells

   u_clock_ctrl/lane_enable[5] -> tap 5 gate                   -148.5 ps
   core_rst_n synchronizer -> trace_tready                     -111.0 ps
   u_job_seq/state[3] -> stage gate enable                      -90.7 ps
   u_clock_ctrl/lane_enable[0] -> tap 0 gate                    -72.1 ps
   trace_tvalid -> trace_rx                                     -62.3 ps

The ``scan_in`` paths at the same stage (-93 ps) carry nothing in ``func``
mode. The tester drives ``scan_in`` only in shift mode, so the functional
SDC now gives ``scan_in``, like ``scan_out``, 10% of the period outside the
block.

What is left
------------

The remaining misses are clock-gate enables of the outer taps and the two
stream controls against the late register clock. The next step is to clock
each tap's enable registers from the tap's own trunk net, beside the gates,
instead of from the balanced tree, and to register the reset
synchronizer's output beside the trace pins. Neither was done in this run.
