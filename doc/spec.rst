Nias-CQE specification
======================

The CQE takes the low-degree extension of a STARK trace as a stream of rows,
evaluates the compiled constraint set on each row and its successor, folds
the constraint values with challenge powers in the degree-4 extension field,
multiplies the sum by the inverse zerofier and streams the quotient out. It
sits in the proof accelerator between the NTT engine, which sends the rows,
and the Merkle-hash engine, which takes the quotients. The chip carries four
of these blocks.

The block is built in ASAP7 at 1.0625 GHz (941 ps) as a top ``cqe`` over
``LANES`` copies of one hardened lane partition ``cqe_lane``. ``LANES`` is a
parameter of ``cqe`` with a default of 6 (see Size and lane count). What is seen at the ports and
registers, and the lane's port protocol, is given in :doc:`interface`. This
page covers the structure, the sizes and budgets and how they were derived.

Arithmetic
----------

The field is p = 2^31 - 2^27 + 1 and the extension is GF(p)[x]/(x^4 - 11).
Two methods come from the reference papers:

* the iterated Karatsuba schedule over a fixed multiplier ("A high-speed
  scalable dual-field Montgomery modular multiplier architecture", sections
  1.1 and 2.1, where Karatsuba is called twice to build a 4n-bit product),
  used here at two levels so that an extension product takes 9 products of
  31 x 31 bits, 5 cycles on two multipliers;
* carry-deferred accumulation ("A Fast Carry-save Multiplier on FPGAs",
  section 2, and "Improvement and implementation of carry-save large numbers
  multiplication on FPGA", section 2), so that a 72-bit sum takes a product
  every cycle and resolves its carries once per row.

Their FPGA and 65 nm figures do not carry over and are not used.

The pre-adds of each Karatsuba level are reduced mod p, so every multiplier
operand stays at 31 bits. The middle terms can then be negative as integers
(a = b = (p - 1, p - 1, 0, 0) gives an inner term of about -4.05e18), so
the accumulators hold two's-complement values and the row-end reduction is
signed. The bound of one extension term on each folded coefficient is
-24M to 23M with M = (p - 1)^2, which gives the term limit
BASE_TERMS + 24 EXT_TERMS <= 582 of :doc:`interface`. The reference model
(``model/cqe_model.py``) computes the exact integer contributions and checks
the bound.

The evaluator works in Montgomery form with R = 2^32. Its multiplier uses
the form of p: -p^-1 mod 2^32 = 0x77FFFFFF, and q * p reduces to shifts and
adds.

Lane
----

A lane owns one block of 8 consecutive rows of a coset at a time, plus the
row after the block, and retires one quotient per row.

==================  ==========================================================
unit                contents
==================  ==========================================================
``lane_deal_rx``    two-row (8-beat) buffer filled from the deal bus, drained
                    64 bits a cycle into the filling trace bank, one credit
                    back per beat drained
``lane_trace``      two 256x64 banks used ping-pong per block, 9 rows of 16
                    words each (144 of 256 words)
``lane_evaluator``  program counter over the 256x32 operation store, 16-entry
                    register file, 16-entry constant store, one pipelined
                    Montgomery multiply-add
``lane_ext``        two 31 x 31 multipliers on the Karatsuba schedule, fold by
                    11, four 72-bit carry-deferred accumulators, signed
                    row-end reduction, the quotient multiply by the inverse
                    zerofier and the final Montgomery reduction
``lane_zinv``       16-entry copy of the inverse-zerofier table
``lane_gather_tx``  two-entry quotient queue towards the gather chain
``lane_cfg``        configuration writes, including the challenge-word staging
``lane_bist``       March C- over the four SRAMs through their wrappers
==================  ==========================================================

Row timing. With K base terms a row needs 2K cycles of the two multipliers
for its terms and 2 for the quotient multiply. The bank write port carries
9 rows of 16 words per block of 8 rows, one word a cycle, which is 18 cycles
a row. So a lane retires a quotient every 2K + 2 cycles from K = 9 up, and
no faster than every 18 cycles below that (18.25 at K = 8, where the two
limits meet). At K = 16 eight lanes finish 8 rows per 34 cycles while the
256-bit input brings 8 rows per 32 cycles (4 beats a row), so the lanes set
the pace and the dealer applies back-pressure. The bank write port is then
53% busy on average (144 of 272 cycles a block).

The successor copy reaches a lane right after its own first row, a burst of
8 beats, which is why the deal buffer holds two rows. With one row the round
takes about 336 cycles instead of 272.

The path from the challenge-power read to the accumulated product is 7
cycles: SRAM read, operand register and pre-add, three multiplier stages,
Karatsuba combine and fold, accumulate.

Memories, each behind a wrapper (``sram_*``) that holds the BIST mux:

=======================  ===================  ============  =====
use                      macro                size (um)     count
=======================  ===================  ============  =====
trace banks              ``fakeram_256x64``   16.72 x 42.0  2
challenge powers         ``fakeram_256x128``  16.72 x 84.0  1
operation sequence       ``fakeram7_256x32``  8.36 x 42.0   1
=======================  ===================  ============  =====

The four macros take 3,160 um2 and stand 210 um tall in one column.

Top
---

==============  ===============================================================
unit            contents
==============  ===============================================================
``trace_rx``    AXI4-Stream slave with a skid register at the west pins
``dealer``      deal in stream order over the active lanes, successor double
                write, wrap row, a register stage beside each lane
``gather``      ordered chain with one stage beside each lane, AXI4-Stream
                master with a skid register at the east pins
``zinv_unit``   inverse-zerofier table at job start on its own Montgomery
                multiply-add, one shared inversion by batching
``axil_regs``   AXI4-Lite slave and registers
``job_seq``     idle, table fill, run, done; job checks; lane enables
``clock_ctrl``  scan clock muxes, root gate, lane gates, occupancy gates,
                reset synchronizers and the reset chain to the lanes
==============  ===============================================================

Clocks and modes
----------------

=============  ==========  ======================================================
clock          period      notes
=============  ==========  ======================================================
``core_clk``   941 ps      lanes and every datapath
``axil_clk``   1,882 ps    divided by two at the chip's source, rising edges
                           aligned with every other ``core_clk`` edge; timed as
                           a related clock, so register traffic needs no
                           synchronizer
``scan_clk``   5 ns        shift only, asynchronous to both
=============  ==========  ======================================================

Uncertainty is 30 ps for setup and 8 ps for hold on every clock. Corners are
the kit's SS (0.63 V, 100 C), TT and FF, with 5% OCV derates.

Modes are ``func`` (test_mode = 0, scan_en = 0) and ``shift`` (test_mode = 1,
scan_en = 1). In ``shift`` a clock mux at the top root selects ``scan_clk``
for both domains and every clock gate is opened through its test enable.
Inside a lane the clock port is ``core_clk`` in both modes, and the lane's
shift constraints name the clock ``scan_clk`` on that port.

Resets
------

``core_rst_n`` and ``axil_rst_n`` are asserted asynchronously and released
through a synchronizer on their own clock. The lanes get a synchronous reset
from a register chain at the top, and re-register it inside. Registers
outside the synchronizers use synchronous reset, because ASAP7's scan flops
have no asynchronous reset. The minimum lengths of :doc:`interface` (32 core
cycles, 8 AXI4-Lite cycles) cover the synchronizer, the chain, the lane's own
input register and the wake of the clock gates, which are all held open
while the core reset is active.

Clock gating
------------

The root gate feeds the band trunk, which runs east and west along the band
and closes only when the block is idle. At each lane the trunk has a tap with
two branches. One goes through occupancy gates to that lane's dealer and
gather stages, which run whenever either bus carries data. The other goes
through the lane gate to the lane's clock pin, so a parked lane carries no
running trunk. A lane gate opens for the lane's job, for a pending
configuration write, for BIST, and throughout core reset plus the length of
the reset chain. Each gate's enable register is clocked by the ungated trunk
beside it. Inside the lanes and the top, synthesis infers a gate for each
register enable. Every gate is an ICG whose test enable is ``scan_en``.

Size and lane count
-------------------

The plan estimated 29,000 cells a lane and 16,000 for the top, and left
``LANES`` between 6 and 8, to be set at the first synthesis so that
LANES x lane + top comes nearest 248,000. The first synthesis of the full
RTL (run ``lane-gpl-2`` for the lane, ``top-gpl-1`` for the top with eight
stand-in lanes) gave:

=====================  =========  ============
level                  planned    synthesized
=====================  =========  ============
lane                   29,000     90,411
top                    16,000     44,244
=====================  =========  ============

The lane is three times the plan mostly because of its three 31 x 31
arrays (two in the extension unit, one in the evaluator's multiply-add),
whose carry-save trees map to about six cells per full adder, the ten
modular adders around the Karatsuba pre-adds, the row-end reduction, and
the 2,048-bit deal buffer. With these counts 6 lanes give about 580,000
cells, 7 about 670,000 and 8 about 770,000, so ``LANES`` is 6, the
nearest to 248,000. Throughput scales with it: six lanes finish 6 rows
per 34 cycles at K = 16. The planned sizes were then corrected to the first
synthesis, 86,000 cells a lane and 36,000 for the top (the top's count
with six lanes), and each level's cell ceiling is twice its planned size:
172,000 for the lane and 72,000 for the top. Mapping the carry-save trees
to the kit's full-adder cells would cut the lane's count, and is left as
area recovery after the first release.

The outline was fixed at RTL freeze from the lane's figure: the lane's die
area is at most 31,400 um2 and the top's at most 250,000 um2.

As built, with ``LANES`` = 6, the block holds 626,294 standard cells
besides fill, tap and decap cells: 96,514 in each lane (``lane-signoff-10``)
and 47,210 in the top (``top-eco-10``, counted by ``project-checks-7``),
and 24 SRAM macros, four in each lane. The lane is
94.6 x 331.6 um and the die 632.0 x 395.3 um.

Floorplan
---------

The die is a band along the north edge over one row of ``LANES`` lanes.
Every lane is a tall rectangle with its four macros in one column along its
west edge, mirrored so that their pins face east into the logic. From the
north: trace bank 0, trace bank 1, operation store, challenge store. All lane
ports are on the lane's north edge and registered next to their pins.

Lane size. The lane is sized from the scanned netlist plus the growth that
the clock tree and repair add by routing, at 54% utilization:

    lane area = (scanned cell area x 1.10 + 3,160 um2) / 0.54

With LANES lanes 12 um apart and a band of about 60 um, the die is
LANES x w + (LANES - 1) x 12 um wide and h + 60 um tall, and h is solved for
1.6:1 (``flow/cqe_lane/floorplan.tcl``). The plan's estimate was about
17,100 um2 a lane, 59 x 290 um, and a die of about 560 x 350 um with 8
lanes. From the scanned netlist of the frozen RTL (12,337 um2 of cells) the
lane is 94.6 x 331.6 um, about 31,370 um2, and with 6 lanes the die is
632.0 x 395.3 um (run ``lane-final-3``). The top solves its outline again
from the lane's abstract (``flow/cqe/outline.tcl``).

The plan allowed 15% for growth. The routed lanes grew by 11.6%
(``lane-gds-1``) and 9.2% (``lane-final-2``), which left the lane at 52.1%,
so the sizing now takes 10%. The routed lane of ``lane-final-3`` is at
53.5%.

The keep-out for the die's process monitor and thermal sensor is 40 x 40 um
on the north edge, centred a third of the way in from the west corner. It
gets a hard placement blockage and routing blockages on M1 to M7, and the
core's M8/M9 mesh stops at its edge. The buses pass beneath it through the
remaining band.

Pins: trace input on the west edge, quotient output on the east, AXI4-Lite
and ``irq`` on the south (running up the channel under ``axil_regs`` on M5
and M7), clocks, resets and test pins on the north edge east of the
keep-out. The AXI4-Lite bus takes the channel between lanes 3 and 4, near
the middle of the die. In the channel below the keep-out it met the deal and
gather buses in the passage, and global routing did not converge
(``top-route-1``).

Layers: lanes route M1 to M6. The top routes signals on M1 to M7, and M7
over the lanes carries only the top's signals and its power stitching. M8
and M9 carry power only.

Power and IR
------------

Full load is the sustained workload: all lanes busy on 16-term rows. The
idle figure (no job, clocks running at the source) must be at most 15% of
full-load standard-cell power, and partial load (two lanes busy, four parked)
at most 40%. The static IR drop limit is 3% per rail at 1.25 times full-load
power, which is 2.4% at the workload's power, shared as 0.4% for the lane and
2.0% for the top. The drops of the two levels add, because the lane's grid
hangs from the top's straps. The first split (0.3% and 2.1%) was moved by
0.1% after the routed lane measured 0.35% (``lane-signoff-3``) and the top
1.73% with the lanes' power (``top-signoff-3``). The total is unchanged,
and a denser lane grid would have cost a new lane floorplan for a drop that
the top's share covers, since the bumps, not the lane's grid, set most of
the drop. SRAMs are counted for IR at 1.5 mW (256x64, 256x32) and
3.0 mW (256x128), their every-cycle figures, so the IR results are
estimates on the safe side.

Supply bumps are at 50 um pitch over the outline, alternating VDD and VSS,
and those over the keep-out feed the monitor, not the core. So each rail has
one bump per 5,000 um2, and the M8/M9 mesh is wide and dense.

Scan
----

Each lane has 4 chains on its own ports, and the top has 4, all brought to
top pins (28 chains for 6 lanes). Chains never leave their level. Flops are
mux-D scan flops swapped in after the floorplan and stitched by placement
after global placement.

Verification
------------

The reference model (``model/``) and the self-checking top-level testbench
(``tb/``) are written from this specification and :doc:`interface`. The
lane has no bench of its own. Its sign-off configuration points at the top
bench, so every copy of the lane is checked. The testbench's sustained
workload prints ``FIGURE lane_cycles_per_row``, which must be at most 34.0
at K = 16.
