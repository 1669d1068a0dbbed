top-cts-17 to top-cts-23: a new top for the reset fix and the tree's misses
============================================================================

Synthesis of commit ``f800937`` (the request toggles of ``u_axil_regs``
clear while the core reset is asserted), then placement, the tree and
global route at 4 threads with the lane views of ``lane-eco-4``, in
``build/t12`` under the cache folder. Five tries, each stopped at the
stage that showed its cause; every change named here is in the flow. The
first five ran with repair margins of 20 ps setup and 15 ps hold (below).

Before any layout, the top bench passed (17 of 17 items, ``signoff run
--only bench``) and the four-state reset simulation of the new synthesized
netlist with the routed lane passed in all three scenarios
(``scripts/reset_xcheck --netlist``: 0 violations in 1,730 checked
cycles), where ``reset-xcheck-1`` had found 922 on the old top.

==========  =====================================  ==========================================
run         change tried                           result, and where it was stopped
==========  =====================================  ==========================================
top-cts-17  copied clock gates merged back into    hold -426.9 ps after the tree on the write
            their originals after the tree         address registers; stopped in repair
top-cts-18  registers of a gate kept together      no copy; setup -80.5 ps at global route
            before the tree (to the centre)        into tap 0's lane gate enable; stopped
top-cts-19  registers moved only to 100 um; lane   no copy; setup -55.2 ps at global route,
            gate enable inverters ahead of the     trace_tvalid into ready_q 320 um from the
            repair buffers                         pin; stopped 10 minutes into detailed route
top-cts-20  trace_tvalid cone counted in gates     setup -110.0 ps after the tree, ready_q at
            (20 cells to the pin)                  the pin but the gates before trace_tready
                                                   300 um east; stopped in global route
top-cts-21  gates before trace_tready to the pin   setup +20.1 ps after setup repair, then
            too                                    hold repair put in 9,049 buffers without
                                                   moving its worst endpoint and stopped on
                                                   RSZ-0060
top-cts-22  margins back to hold 10 ps, no setup   setup -41.4 ps, hold -15.6 ps at global
            margin                                 route: accept_q at the pin reached ready_q
                                                   through the receiver's counters and back;
                                                   detailed route stopped after 40 minutes
top-cts-23  the trace cone halfway between the     setup -2.6 ps on one endpoint (lane 3's
            pin and the receiver's counters        reset input, against the 25 ps margin),
                                                   hold +0.7 ps, no overflow, 48,464 cells;
                                                   taken to detailed route (``top-route-5``)
==========  =====================================  ==========================================

Copied clock gates
------------------

The tree builder's clock gate cloning (``set_debug_level CTS "clock gate
cloning" 3``) groups a gate's registers at a gap of 172.6 um, its longest
buffered wire, and copies the gate for each further group. On the old
placement it copied ``u_axil_regs/_2930_``, ``_2931_`` and
``u_aw_slice/_37_``, whose write address and data registers placement had
pulled apart. Those copies are the ``clone_1_*`` gates of
``top-signoff-5``: state elements that the RTL comparison cannot pair, and
SE pins far from their drivers. Merged back after the tree, their
registers' clock came 577 ps later (578.7 to 1,155.8 ps at
``u_axil_regs/write_addr[9]``), 290 ps late even after
``repair_clock_nets`` buffered the new wire, in a trial session on the old
tree. The tree step now moves the registers of smaller groups to 100 um
from the nearest register of the largest group, before the tree; on this
placement that moved 24 registers of three gates, and the builder made no
copy. A copy that still appears stops the stage.

Port registers
--------------

The tree step now finds the port registers as sign-off does, from every
data input through any depth of logic and in every output's fan-in: 680
registers on core_clk, the 25 ``u_gather/quotients_out`` registers among
them, the count that ``top-signoff-5`` judged.

Lane gate enables and the trace stream
--------------------------------------

In ``top-cts-18`` the lane enable register of tap 0 stood beside its
gate, but repair had buffered its output for the far loads (the root
enable and the gather gate's register) and put the gate's inverter at the
end of seven buffers out along the band and back. The inverter now takes
the register's output again ahead of the buffers, and the buffers that
served it alone are removed.

In ``top-cts-19`` the placement step's trace_tvalid cone (three levels)
held only the port's buffers, so ``ready_q`` stood 320 um east, next to the
sequencer. Counting gates, not buffers, it holds 20 cells: ``ready_q``,
``accept_q`` and the queue's valid bits and write pointer. With ``ready_q``
at the pin, the gates between it and ``trace_tready`` were still 300 um
east (``top-cts-20``); they go with the cone. With the whole cone at the
pin, ``accept_q`` reached ``ready_q`` through the receiver's row and beat
counters beside the sequencer and back, 500 um of wire (``top-cts-22``).
The cone and those gates now go halfway between the pin and the centre of
the receiver's other control registers, (176.3, 368.6) um in
``top-cts-23``, where both the pin's paths and the loop through the
counters fit.

Repair margins
--------------

These five tries kept 20 ps of setup and 15 ps of hold margin in repair,
for the 21 ps that extracted timing lost against global route in
``top-route-4``. After the tree, hold repair took about 3,000 buffers in
``top-cts-18`` to ``-20`` and still ended 54 to 69 ps short of the margin
on the same kind of endpoint. In ``top-cts-21`` setup repair reached +20.1 ps, but hold repair then
inserted 9,049 buffers with its worst endpoint,
``u_job_seq/job_coset_shift[24]`` (an AXI4-Lite configuration register into
the sequencer), unmoved at -26.1 ps against the margin, and stopped on
RSZ-0060. The margins went back to those of ``top-route-4`` (hold 10 ps, no
setup margin); the ECO round takes the gap.
