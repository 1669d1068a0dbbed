Clock gating and memory enables
===============================

The CQE runs from one core clock source and stops it wherever there is no
work. The clock enters through a scan clock mux and reaches the root gate,
which drives the band trunk. At each lane's tap the trunk feeds the lane
gate, which drives that lane's ``core_clk`` pin, and three occupancy gates
for the deal, gather and configuration stages beside the lane. The gates
inside the units hang below these, some written in the RTL and the rest
inferred by synthesis, and each lane has its own inferred gates below its
pin. Every gate is the kit's integrated clock gate (ICG), whose latch is
transparent while the clock is low. Its SE pin is ``scan_en``, so every gate
is open during scan shift.

Gate hierarchy
--------------

The top's counts below come from the synthesized netlist of run
``top-cts-14`` (``1_2_yosys.v`` in its results folder). The registers behind
each gate were counted in a flattened copy of that netlist by tracing every
register's clock pin back through buffers to the nearest gate or scan mux.
Synthesis left 20 registers of the deal stages without a load (the own and
successor bits of lanes west of the stage), and they are not counted.

=========================================  ======  =====  ======================
gate                                       cell    count  registers directly
                                                          behind each
=========================================  ======  =====  ======================
core scan clock mux (the ungated root)     AO22x2  1      9
AXI4-Lite scan clock mux (its root)        AO22x2  1      211
root gate (the band trunk)                 ICGx4   1      390
lane gate, one per tap                     ICGx4   6      the lane's clock pin
deal stage gate, one per tap               ICGx2   6      263 to 274
gather stage gate, one per tap             ICGx2   6      61 to 88
configuration stage gate, one per tap      ICGx2   6      46 to 52
inverse-zerofier gate                      ICGx2   1      785
gather queue entries, stage items, port    ICGx2   19     128 to 130
trace skid queue entries                   ICGx2   2      256
zerofier table entries                     ICGx2   31     31
inferred by synthesis                      ICGx1   19     4 to 101
=========================================  ======  =====  ======================

So the top holds 97 gates, 78 of them instances of ``clock_gate`` and 19
inferred. The inferred ones are the dealer's six credit counters, six groups
in ``zinv_unit``, three in ``axil_regs``, one in each AXI4-Lite request slice
and the sequencer's job copy (101 registers). Of the 8,028 registers counted,
220 run on the two ungated roots. With six lanes of 108 gates each, the
block holds 745 gates.

Synthesis turns every register enable that covers at least four flops into
a gate (the Yosys ``clockgate`` pass ahead of flop mapping), and the
floorplan step joins each SE to ``scan_en``. The lane has no gate in its RTL,
so all of its gates are inferred. Its counts come from the lane's final
netlist after ``lane-eco-1`` (``6_final.v``), counted the same way.

=====================================  =====  ==================
lane unit                              gates  registers behind
=====================================  =====  ==================
port registers (deal, configuration,   3      431
gather data)
``lane_deal_rx``                       8      2,096
``lane_trace``                         3      84
``lane_evaluator``                     56     3,343
``lane_ext``                           16     1,364
``lane_zinv``                          16     496
``lane_cfg``                           4      135
``lane_gather_tx``                     2      248
ungated, on the lane's pin             0      2,764
=====================================  =====  ==================

The lane's 108 gates are ICGx1 (two of them SLVT after the Vt swap), and
8,197 of its 10,961 registers (74.8%) sit behind one. The four SRAM clock
pins hang on the ungated lane root, so an SRAM sees every edge of its lane's
clock and its chip enable decides whether it does anything.

What opens each gate
--------------------

A gate passes a rising edge when its enable is high through the low phase
before it. Every enable below is a register, or a few gates over registers
beside the gate, except the three named at the end of this section.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - gate
     - opens for
     - enable from
   * - root gate
     - a pending START, BIST or store load, a running sequencer, dealer,
       gather or configuration bus, any gate below that still asks, and
       reset hold
     - ``root_enable``, a register on the ungated root, placed with the
       gate under the clock pins
   * - lane gate
     - the lane's part in a job (from the job write to the end of DRAIN),
       the lane's ``sts_busy``, BIST on every lane, a configuration bus
       wake, and reset hold
     - ``lane_enable[j]``, a register on the trunk, placed at tap j, with an
       enable driver of its own beside the gate
   * - gather stage gate
     - a quotient in the stage, in its queue or coming from the west, the
       cycle after every cycle of an open lane gate, job setup, and reset
       hold. Tap 5 also while the port register is full
     - ``gather_open[j]`` at tap j (``lane_enable`` one cycle later, merged
       with the sequencer's ``job_setup`` register) and ``tap_hold[j]``,
       ORed with the stage's own registers
   * - deal stage gate
     - a beat entering or leaving the stage, and reset hold
     - the registers of this stage and of its west neighbour, and
       ``tap_hold[j]``
   * - configuration stage gate
     - a write entering or leaving the stage, and reset hold. Tap 0 also
       while any lane is in wake
     - the stage registers, the bus's ``wake`` register at tap 0, and
       ``tap_hold[j]``
   * - inverse-zerofier gate
     - the sequencer's TABLE state, and reset hold
     - a decode of the sequencer's state
   * - gates in the units
     - their own register groups' enables
     - the unit's own logic

The gather gate follows its lane gate one edge later because a lane's
``gath_valid`` leaves the lane about 500 ps after its clock pin at SS (run
``top-cts-2``), too late for a gate enable in the same cycle. Keeping the
gate open for the edge after every lane edge covers the capture of each
quotient pulse. The
two-entry queues work the same way. A free entry's gate stays open until a
push fills it, so that neither ``gath_valid`` nor ``trace_tvalid`` (which
arrives 470 ps into the cycle) has to reach a gate enable.

Reset hold is high from the assertion of ``core_rst_n`` until 22 cycles
(LANES + 16) after the core synchronizer releases, and it opens every gate
above. The lane reset chain has one register per tap, so the synchronous
resets of the chain, the stages and the lanes all land before any gate can
close.

The stage gates take reset hold from ``tap_hold[j]``, a register at each
tap loaded from the tap before it (tap 0 from the decode beside the root),
so a stage gate opens and closes j + 1 cycles after reset hold. In
``top-cts-14`` and at global route of ``top-route-3`` the decode still went
straight to every stage gate, and it was the worst path at global route
(-58.5 ps at SS into tap 0's gather gate), which is why the chain was
added for the next build. Two enables still carry logic that is not a
register next to the gate. The inverse-zerofier gate
decodes the sequencer's state. Tap 0's deal gate sees the dealer's
acceptance of a beat, which decodes the trace queue, the dealer's state and
credits and the sequencer's RUN state. In ``top-cts-14`` these were the
tightest enables. Before repair after the tree, reset hold missed tap 0's
gather gate by 115.7 ps and the sequencer state missed tap 0's deal gate by
89.6 ps. After repair every gate enable met setup at SS, with +0.9 ps from
the core synchronizer to tap 5's gather gate as the worst. The ungated
root's registers are balanced with the trunk's leaves, so they launch about
690 ps after the clock pin, and reset hold is the latest enable at the far
taps for that reason.

Wake latency
------------

The figures below are in ``core_clk`` cycles and follow from the RTL. Cycle
0 is the cycle in which the request is first high.

===============================================================  ==========
event                                                            cycles
===============================================================  ==========
first trunk edge after a request to the stopped root gate        edge 2
first lane edge after ``lane_request`` rises, trunk running      edge 2
wait before a configuration write issues, lanes parked           3
the same wait from idle, trunk stopped                           4
a write issued in cycle 0 reaches lane j's port register         edge j + 2
the same write reaches the lane's store                          edge j + 4
the bus holds a woken lane gate open after its last write        18
START toggle to ``job_start`` at the units, from idle            edge 4
START toggle to ``job_start`` at the units, trunk running        edge 3
===============================================================  ==========

For example, a host loads a word into the operation store of lane 3 while
the block is idle. The LOAD_DATA toggle raises the bus's request in cycle 0,
``root_enable`` is set at edge 1 and the trunk's first edge is edge 2, where
the bus sets lane 3 in ``wake``. ``lane_enable[3]`` follows at edge 3 and
lane 3 sees its first edge at edge 4, and the write issues in cycle 4. It
reaches lane 3's port register at edge 9 and the SRAM writes at edge 11. The
bus keeps lane 3 awake for 18 cycles after the issue, then ``wake`` clears
and the lane gate closes two edges later.

A job start spends one cycle in the sequencer's WAKE state, in which
``job_setup`` is already high, so that every ``gather_open`` register is set
before ``job_start`` reaches the gather stages.

Idle, partial load, BIST and reset
----------------------------------

The AXI4-Lite root runs in every state, and its register groups have their
own inferred gates.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 22 24 10

   * - state
     - core root
     - trunk
     - lane gates
     - stage gates
     - zinv gate
   * - idle
     - 9 registers
     - stopped
     - closed
     - closed
     - closed
   * - partial load (lanes 0 and 1 busy, 2 to 5 parked)
     - runs
     - runs
     - 0 and 1 open for the whole job, 2 to 5 closed
     - deal and configuration gates of taps 0 and 1 while a beat or write
       passes, gather gates of every tap while quotients pass east to the
       port, and of taps 0 and 1 behind their lane gates
     - during the table build only
   * - BIST
     - runs
     - runs
     - all open until every lane reports done
     - configuration gates for the start write, gather gates behind their
       lane gates, deal gates closed
     - closed
   * - core reset
     - runs
     - runs
     - all open
     - all open
     - open

A job always takes lanes 0 to ACTIVE_LANES - 1, so a partial load leaves
the east lanes parked. A beat on the deal bus travels east only as far as
its last target lane, and so does a configuration write, which keeps the
parked lanes' deal and configuration stages stopped. The gather chain must
carry every quotient to the east port, so the parked lanes' gather stages
run whenever an item passes through them.

Memory enables
--------------

Each SRAM wrapper (``sram_trace``, ``sram_program``, ``sram_challenge``) takes
its chip enable (``ce_in``), write enable (``we_in``), address and data from
the BIST engine while ``bist_active`` is high, and from its unit otherwise.

=================  ==========================================  ===================
memory             chip enable in normal operation             write enable
=================  ==========================================  ===================
trace bank b       a word drained into bank b while it fills,  the drained word
                   or an evaluator read of bank b
operation store    a store load word, or an instruction fetch  the load word
challenge store    coefficient 3 of a store load, or a term's  coefficient 3
                   challenge read (``grant``)
=================  ==========================================  ===================

In each state the enables are as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - state
     - trace banks
     - operation store
     - challenge store
   * - idle, or a parked lane
     - no clock edge, CE and WE low
     - no clock edge, CE and WE low
     - no clock edge, CE and WE low
   * - busy lane
     - CE for each drained word (WE high) and each evaluator read
     - CE on every fetch, WE low
     - CE on every term's read, WE low
   * - store load
     - CE low
     - CE and WE for one cycle per word
     - CE and WE once per four words
   * - BIST
     - CE every cycle of the March test (at least 2,560), WE on the write
       accesses
     - as the trace banks
     - as the trace banks
   * - core reset
     - CE and WE low after the second lane edge of the reset
     - as the trace banks
     - as the trace banks

A lane gate closes only after the lane has reported ``sts_busy`` low (or,
after a load, 18 cycles after the last write), and ``sts_busy`` covers every
source of a chip enable in a job, so each SRAM's CE is low at the last edge
before its clock stops. Note that during the first two lane edges of a
core reset, CE and WE still follow whatever the lane was doing, so a reset
in the middle of a load or a BIST can still write a word. This is one
reason why the interface leaves the stores undefined after a core reset.
The BIST write accesses are every access of the first March element and
the second access of elements 1 to 4. In ``power-report-1`` a busy lane's challenge
store was enabled 47% of the time and its operation store 94%.

Clock tree
----------

The tree builder balances the top's registers below the root gate, the
trunk and the stage gates, but not the lane gates. These take their clock
from a spine of one buffer per tap, chained west and east from the root
gate's output, so that each lane pin runs ahead of the stage registers
beside it. The lane's own tree puts its registers 212 to 374 ps behind its
pin at SS (the slow timing view of ``lane-eco-1``), and without that lead
every deal and configuration bit would miss hold into the lane (review
finding R9).

The placement and tree scripts carry the fixes that the top's ECO rounds
made by hand. They are listed here with what each did on release 1.0's
top, as the placement and tree stages' logs of ``top-route-6`` report them
(the clean rebuild ``release-build-2`` logged the same counts), and on the
top with the AXI4-Lite reset mend (``axil-build-1``, the top of
``top-eco-10``).

============================================================  ===================  ===================
step                                                          ``top-route-6``      ``axil-build-1``
============================================================  ===================  ===================
tap gates, enable registers, root gate and muxes placed       57 cells             56 cells
enable cells moved to their tap gates                         30                   29
lane gate given an enable driver of its own (placement)       1 of 6               0 of 6
stage gate enable drivers copied beside the gate (placement)  62 copies            59 copies
clock gates whose registers lay apart, registers moved        4 gates, 33          4 gates, 33
                                                              registers            registers
scan clock muxes held in place while the tree is built        2 muxes              2 muxes
repeaters on far mux inputs                                   0                    0
lane gates on the spines (west / east)                        3 / 3                3 / 3
AXI4-Lite branch buffers moved onto their driver's way        2                    2
leaf buffers for clock pins over 50 ps or 25 um away          91 on 54 nets        108 on 70 nets
                                                              (262 pins)           (326 pins)
BUFx2 delay after the AXI4-Lite mux                           6                    6
port register rounds of delay buffers (``core_clk``)          6 rounds, to none    3 rounds, to none
                                                              over 25 ps early     over 25 ps early
============================================================  ===================  ===================

The AXI4-Lite tree must keep a lead over the mean of the ``core_clk``
registers, since the transfers between the two clocks were closed against
it. The tree step aims at about 143 ps on its placement estimate: it came
out 249.0 ps ahead after the tree and 138.6 ps after the six delay buffers
(``top-route-6`` and ``release-build-2`` alike). The lead on the routed
top is given under Figures.

Scan chains across branches
---------------------------

In ``shift``, ``test_mode`` selects ``scan_clk`` at both muxes and
``scan_en`` opens every gate, so the shift clock reaches each flop through
the same gates as the functional clock. Two neighbours on a chain that hang
on different gates therefore see the shift edge at different times.

The top's four chains are ordered by clock branch. A flop's branch is the
nearest clock gate above it, an inferred one as well as one of
``clock_ctrl``'s, and an ungated flop belongs to the scan mux of its root.
The flops of one branch are taken in stripes, down one and up the next,
and the branches follow one another west to east. At every change of
branch the stitch inserts a lock-up latch (``DLLx1_ASAP7_75t_L``, transparent
while its clock is low), clocked by the flop before it and placed beside
that flop. The next flop then sees the data change half a shift period
after the edge, so skew between branches needs no hold buffer on the shift
path. For example, a chain that leaves tap 0's deal stage for tap 1's deal
stage passes a latch on ``deal_stage_clk[0]``. The latches are named
``scan_lockup_CHAIN_INDEX``.

Each lane has four chains of its own, on its own ports, stitched by
location without regard to its gates. Shift paths between the lane's
branches are left to the lane's hold repair.

Figures
-------

The figures below were read on the routed top of ``top-eco-10`` (the top
with the AXI4-Lite reset mend) with its extracted SPEF and the lane views of
the same build, by run ``clock-figures-6``. They come from ``make clock-figures``, which runs
``scripts/clock_figures.py``. That driver starts an ``openroad`` session of
one thread for each of SS, FF and TT (``scripts/clock_figures.tcl``), two at
a time. Each session reads the libraries of its corner as the flow does, the
functional SDC with ``scan_en`` held low, and propagated clocks. A figure at
SS is the late arrival at the slow corner, so it carries the SDC's 5% late
derate, and the earliest register at FF is the early arrival at the fast
corner. The port register figures take the late arrival at both corners. A
register here is any flop or lock-up latch of the top, and the clock gates
are not counted. The target writes every figure as a name and a value, one
per line, to ``build/clock-figures/figures.txt`` (for example
``ss_core_clk_insertion_late_mean``), with a short table beside it. It fails
when an input file is missing, a clock, a kind of register or a clock pin is
not found, or a line of a session's output cannot be read.

==================================================  ===================  ===================
figure                                              value                run
==================================================  ===================  ===================
insertion, ``core_clk`` registers of the top at SS  552.2 to 805.2 ps,   ``clock-figures-6``
                                                    mean 628.5 ps,
                                                    7,755 registers
insertion, earliest ``core_clk`` register at FF     276.7 ps             ``clock-figures-6``
insertion, ``axil_clk`` registers at SS             488.4 to 618.2 ps,   ``clock-figures-6``
                                                    mean 526.3 ps,
                                                    371 registers
root gate clock pin at SS                           106.3 ps             ``clock-figures-6``
lane gate clock pins at SS                          216.9 to 359.6 ps    ``clock-figures-6``
lane ``core_clk`` pins at SS                        259.2 to 394.9 ps    ``clock-figures-6``
stage gate clock pins at SS                         344.3 to 682.7 ps    ``clock-figures-6``
port registers on ``core_clk`` at SS (680)          mean 642.2 ps,       ``clock-figures-6``
                                                    -30.5 / +25.9 ps
port registers on ``core_clk`` at FF (680)          mean 380.0 ps,       ``clock-figures-6``
                                                    -22.7 / +21.0 ps
port registers on ``axil_clk`` at SS (111)          mean 511.8 ps,       ``clock-figures-6``
                                                    -22.0 / +41.5 ps
port registers on ``axil_clk`` at FF (111)          mean 316.7 ps,       ``clock-figures-6``
                                                    -30.3 / +42.8 ps
register clock-pin slew at TT                       worst 34.2 ps,       ``clock-figures-6``
                                                    0 of 8,126 pins
                                                    over 60 ps
clock gates of the top                              97 (7 ICGx4,         ``clock-figures-6``
                                                    71 ICGx2, 19 ICGx1)
clock gates of a lane                               108 ICGx1            ``lane-eco-4``
top scan chains                                     2,006 / 2,007 /      ``clock-figures-6``
                                                    2,007 / 2,007
lock-up latches on the top's chains                 92 (12 / 46 /        ``clock-figures-6``
                                                    15 / 19)
registers clocked in idle                           219 of 73,732        ``power-report-1``
                                                    (0.3%)
registers clocked in partial load                   23,610 of 73,732     ``power-report-1``
                                                    (32.0%)
registers clocked on the workload                   63,588 of 73,732     ``power-report-1``
                                                    (86.2%)
idle and partial-load power against full load       0.9% and 34.4%       ``power-ratio-6``
==================================================  ===================  ===================

The port register spread is given about the mean of each clock's port
registers. A port register is a register of the top at the end of a timed
path from a data input, or at the start of one to an output. The script
finds them as the tree step does (``flow/cqe/cts_post.tcl``), with the
timer's ``get_fanout -endpoints_only`` from every input except the clocks,
the resets, ``test_mode`` and ``scan_en``, and ``get_fanin
-startpoints_only`` to every output. The scan ports count as data ports
here, so the first and last flop of each of the top's chains are among
them. On ``top-eco-10`` the ``core_clk`` port registers lie from 30.5 ps
before to 25.9 ps after their mean at SS, and the ``axil_clk`` port
registers from 22.0 ps before to 41.5 ps after theirs (``clock-figures-6``;
-25.1 / +16.4 and -23.6 / +34.7 ps on release 1.0's ``top-eco-9``,
``clock-figures-5``). On ``top-eco-5``
they lay at -39.3 / +84.0 ps and -45.7 / +153.4 ps; a probe of that top
traced the late ends to the W channel slice, whose clock ran from the
AXI4-Lite root up to a branch buffer in the band and back down, and to
``lane_rst_n[4]`` on a late leaf. The ECO round's ``ports`` edit
(``flow/cqe/eco.tcl``) moved the W slice's first repeater onto the
root's own net, and ``lane_rst_n[4]`` and a ``trace_rx`` leaf higher up
their branches, then delayed the early registers (run ``top-eco-6``).
Sign-off bounds the spread at 5% of the period (47.1 ps on ``core_clk``,
94.1 ps on ``axil_clk``) with its own reading of the arrivals, so these
figures describe the tree and give no verdict.

The two means at SS put the AXI4-Lite tree 102.2 ps ahead of the
``core_clk`` registers on the routed top (628.5 and 526.3 ps,
``clock-figures-6``; 107.6 ps on ``top-eco-9``). The tree step aims at about 143 ps on its placement
estimate (138.6 ps after six delay buffers), and the transfers between the
two clocks were closed against the routed lead by the ECO rounds' repair.

The top's 97 gates are the 97 of the table in the gate hierarchy section,
and their counts by cell agree with it (7 ICGx4 for the root and lane
gates, 71 ICGx2 and 19 ICGx1). None of them is a copy made by the tree
builder (an instance named ``clone_*``), where ``top-eco-3`` had three. The
last ECO round of ``top-eco-10`` swapped three cells to SLVT for slew,
none of them a gate. The final lane netlist of ``lane-eco-4`` holds 108 gates (two of them
SLVT) and 10,961 registers. It was not read again.

The chains were traced in the SS session from each ``scan_in`` bit of the
top, through buffers and inverters, to the next scan input or lock-up
latch, and each ends at a ``scan_out`` bit. A bit that leads straight to a
lane pin carries a lane's chain and is passed over. The 92 latches on the
chains are the 92 instances named ``scan_lockup_*``.

The clock-pin slew is the larger of the rising and falling slew at the
clock pin of each register of the top. At TT the worst is 34.2 ps against
the kit's 60 ps (43.1 ps at SS and 30.1 ps at FF, no pin over 60 ps at any
corner; ``clock-figures-6``). On ``top-eco-10`` the tree step split 326
clock pins on 70 nets off to 108 leaf buffers, and the ECO round added one
more leaf buffer for the one pin still over 50 ps at SS or 25 um from its
driver (``axil-build-1``, ``top-eco-10``; release 1.0's ``top-eco-9`` had
262 pins on 54 nets, 91 leaf buffers and 8 more from the ECO round).

The clocked shares count the registers whose clock pin rose at least once
in each test's window (2,000 cycles in idle, 1,632 in partial load, 2,176 on
the workload), in the gate-level activity that ``power-report-1`` simulated
on ``top-eco-2`` and six copies of ``lane-eco-1``. Weighted by edges, the
registers received 0.2%, 13.7% and 39.8% of the ``core_clk`` edges. In idle
only the top's ungated roots run, and in partial load each busy lane clocked
9,752 of its 10,961 registers and each parked lane none. Those netlists are
older than ``top-eco-3``, without the registered job setup, the AXI4-Lite
request slices and the reset hold chain along the taps, so the top's part of
these shares will move a little with the final netlist.

Open points
-----------

The figures above come from ``clock-figures-6`` on ``top-eco-10``. The
register clock-pin slew at TT is within 60 ps on every pin (worst 34.2 ps),
and sign-off's ``clocks`` check passes on this top, port register skew
included: at SS the dealer's ``deal_data[139]`` register of stage 3 is
38.7 ps after the ``core_clk`` port registers' mean against 47.05 ps, and
the worst ``axil_clk`` port register 34.6 ps from its mean against 94.1
ps (``top-signoff-14``; on release 1.0's ``top-eco-9`` ``lane_rst_n[4]``
39.3 ps, ``top-signoff-12``; 40.6 ps on ``top-eco-8``,
``top-signoff-11``). Sign-off reads other arrivals than ``make
clock-figures`` does on the same top (a ``core_clk`` mean of 583.6 ps
against 642.2 ps at SS, and the latest register 38.7 ps after it against
25.9 ps); the cause of the difference was not traced, and the project
takes sign-off's figure against the limit.

On ``top-eco-5`` it failed (``top-signoff-9``): 6 of the 680 ``core_clk``
port registers were over 47.05 ps from their mean at SS, the worst
``u_clock_ctrl/lane_rst_n[4]`` 98.0 ps after it, and 2 of the 111
``axil_clk`` port registers over 94.1 ps, the worst
``u_w_slice/out_data[7]`` 153.5 ps after it. The tree step's port skew
balance only delays registers that come early, and the W slice's clock
ran up to the branch buffer ``clkbuf_1_1_0_axil_root_clk`` in the band,
where the tree step's detour guard had moved it, and back down. The ECO
round now moves late port registers, or the buffer above a group of them,
up their branch (``top-eco-6``). The cause in the tree step, the detour
guard that pulls a branch buffer towards the centre of its loads away from
a far branch, is still there: the tree step was not run again.

Some figures were not read again on the later tops. The clocked shares still
come from ``power-report-1`` on ``top-eco-2``. The gate hierarchy tables and the
registers behind each gate come from the synthesized netlist of
``top-cts-14`` and from ``lane-eco-1``, and the lane's gate count from
``lane-eco-4``. The tree step's counts and lead in the clock tree section
are those of ``top-route-6``, which ``release-build-2`` repeated.
