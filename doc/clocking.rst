Clock gating and memory enables
===============================

The CQE stops every clock that has no work, at three levels: the root of the
band trunk, each lane's tap, and each register group inside the units. Every
gate is the kit's integrated clock gate (ICG), whose latch is transparent
while the clock is low, and its test enable (SE) is ``scan_en``, so every
gate is open during scan shift. This note lists the gates, what opens them,
and how the SRAMs are enabled, for the chip team's power and test planning.

Gates at the top
----------------

All gates of the top are instances of ``clock_gate`` in
``rtl/top/clock_ctrl.sv``. The two scan clock muxes come first, so that in
``shift`` mode ``scan_clk`` reaches every gate below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - gate
     - feeds
     - opens when
   * - scan muxes (core, AXI4-Lite)
     - both roots
     - ``test_mode`` selects ``scan_clk``; static in each mode
   * - root gate (``ICGx4``)
     - band trunk
     - core reset hold, or any unit not idle: the job sequencer, a pending
       START, BIST or store load, the dealer's credits and pipeline, the
       gather chain, the configuration bus, or any gate below still open
   * - lane gate (``ICGx4``), one per lane
     - the lane's ``core_clk`` pin
     - the lane takes part in the job (from the job write until done), BIST
       on every lane, a configuration write to the lane (the write waits 3
       cycles for the gate), the lane's ``sts_busy``, or core reset hold
   * - deal, gather and configuration stage gates, one of each per lane
     - that lane's stage registers in the band
     - the stage holds or receives data, gather setup at job start, or core
       reset hold; the gather gate also for the cycle after every cycle in
       which the lane gate was open
   * - inverse-zerofier gate
     - ``zinv_unit``
     - the sequencer is filling the table, or core reset hold

Each lane gate's enable register is clocked by the ungated trunk beside the
gate. The root gate's enable register and the reset hold counter are on the
ungated root.

Every gate enable comes from registers, with one exception: the gather
gates also open while the sequencer sets up a job, and that term is a decode
of the sequencer's state. At the outer taps it reaches the gate about 95 ps
too late at SS (run ``top-eco-1``), because the gate samples it some 430 ps
before the sequencer's registers launch it. Registering the decode is the
fix, and it needs a new synthesis of the top. A lane's ``gath_valid`` leaves the
lane about 500 ps after its clock pin at SS, too late to open the gather
stage's gate in the same cycle, and the trace stream's ``trace_tvalid``
arrives 470 ps into the cycle. We therefore keep the gather gate open for
one cycle after each cycle of the lane's own clock, which covers the
capture of every quotient pulse, and a two-entry queue keeps its free
entry's gate open until a push fills it, instead of opening it on the push.

Clock tree
----------

The tree builder balances the top's registers below the root gate, the
trunk and the stage gates. The lane gates are not part of it. They take
their clock from a separate spine of one buffer per tap, chained west and
east from the root gate's output, so that each lane pin runs well ahead of
the stage registers beside it. The lane's own tree puts its port registers
some 250 to 430 ps behind the pin at SS, and without that lead every deal
and configuration bit would miss hold into the lane (review finding R9).

An ECO round on the routed top (``flow/cqe/eco.tcl``) finishes the tree.
Each lane gate gets an enable inverter of its own beside it, since the
flow had placed the one inverter for the gate, the root enable and the
gather delay register up to 100 um away. The inputs of both scan clock
muxes get a repeater every 40 um, because the AXI4-Lite mux stands in
channel 3, 200 um from the pins, and its inputs saw 0.71 ns of slew at SS.
Five buffers after that mux then give its tree back the latency that the
slow inputs had lent it, since the transfers with ``core_clk`` were closed
against it. Leaf nets that reach stage registers far apart get a buffer
for each group of far pins, and the quotient port registers get delay
buffers on their clock until they lie within 25 ps of the port registers'
mean arrival, which sign-off bounds at 5% of the period.

Core reset hold. From the assertion of ``core_rst_n`` until LANES + 16
cycles after its synchronizer releases, every gate above is held open. The
lane reset chain has one register per lane on the trunk, so the synchronous
resets of the chain, the stages and the lanes all land before any gate can
close. This covers the case of a core reset while the gather order token
waits at an empty stage, whose gate would otherwise be closed (review case
S3).

Gates inferred inside the units
-------------------------------

Synthesis turns every register enable that covers at least four flops into
an ICG (the Yosys ``clockgate`` pass ahead of flop mapping), and the
floorplan step joins each gate's SE to ``scan_en``. The first synthesis of
the full RTL gave 104 such gates in the lane (run ``lane-gpl-2``) and 93 in
the top's own logic. The wide groups that they stop are the deal buffer's 8
beats, the register file and constant store, the term queue, the
extension unit's operand and pipeline registers, the gather queues and the
port registers.

SRAM enables
------------

Every SRAM's chip enable is raised only in a cycle that reads or writes it,
so a parked lane's SRAMs see no enable at all.

=====================  ===========================================================
SRAM                   chip enable
=====================  ===========================================================
trace banks            a word drained from the deal buffer into the filling bank,
                       or an evaluator load from the bank being evaluated
operation store        a store load, or an instruction fetch while a row runs
challenge store        a store load, or a term's challenge read
all four               the BIST engine, which takes each wrapper's port while it
                       runs
=====================  ===========================================================

For the IR estimate every SRAM is nevertheless counted at its every-cycle
figure (1.5 mW for 256x64 and 256x32, 3.0 mW for 256x128), which keeps that
estimate on the safe side.

Idle and partial load
---------------------

With no job the root gate is closed and the trunk stops, so only the
ungated root's few registers (the root gate's enable, the reset hold
counter and the AXI4-Lite side) toggle. With two lanes busy, the other lane
gates stay closed, and the band stages of those lanes open only while
either bus passes data through them.

Scan chains across the branches
-------------------------------

In ``shift`` every gate is open, and ``scan_clk`` reaches each of the top's
flops through a scan mux, the root gate and the gate of the flop's branch.
Two neighbours on a chain that hang on different branches therefore see
the shift edge at different times, and without help the flow repairs that
skew on the shift path with hold buffers. We name a flop's branch by the
nearest ``clock_ctrl`` gate above it: a tap's deal, gather or configuration
gate, the zinv gate, or the root gate for the trunk and for the gates that
synthesis inferred under it. The ungated core root and the AXI4-Lite root
are named by their scan muxes. That gives 22 branches.

``flow/cqe/scan_stitch.tcl`` stitches the four chains of the top's own flops
by branch. The flops of one branch are taken in stripes, down one and up
the next, with a stripe width of sqrt(3A/N) for N flops over an area A, so
that a stripe's vertical run and the step between neighbours come out
about equal. The branches follow one another west to east by their mean x,
and the whole sequence is cut into four chains of equal length. Where a
chain passes from one branch to the next, a lock-up latch
(``DLLx1_ASAP7_75t_L``, transparent while its clock is low) is inserted,
clocked by the flop before it and placed beside that flop. The next flop
then sees the data change half a shift period after the edge (2.5 ns at the
tester's 5 ns), so skew between branches needs no hold buffer there. For
example, a chain that leaves tap 0's deal stage for tap 1's deal stage
passes a latch on ``deal_stage_clk[0]``. The latches are named
``scan_lockup_CHAIN_INDEX``.

Note that ORFS skips the placement of the stage that runs the stitch when
every pin is already placed, as the floorplan leaves ours. The stitch
therefore places the design coarsely itself, without timing, before it
orders the flops. The next stage places everything again from the centre.

=======================================  =============================
figure (run ``top-scan-1``)              value
=======================================  =============================
clock branches                           22
branch crossings and lock-up latches     21
chain lengths (flops)                    1,989 / 1,990 / 1,990 / 1,990
=======================================  =============================
