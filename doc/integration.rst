Integration notes
=================

The CQE is delivered as one hard block, ``cqe``, of 632.016 x 395.280 um in
ASAP7. It contains ``LANES`` = 6 copies of the hardened lane ``cqe_lane``,
whose layout is merged into the top's GDS, so the chip places one macro,
beside the NTT and Merkle-hash engines, and streams out one GDS. The ports, registers and protocols are given in :doc:`interface`,
the structure and budgets in :doc:`spec`, and the clock gates in
:doc:`clocking`.

The block is not signed off. The lane passes its own sign-off
(``lane-signoff-10``). The top passes every check of its own sign-off but
the mutation score, which stays open on a ``tool:`` row: it meets setup
and hold at every corner in both modes through the lanes' views, the slew
and port register skew limits, and its static drop, RTL comparison, LVS,
DRC and level checks pass (``top-signoff-14``). Flat timing meets setup
and hold in both modes at SS and FF, and its slew check on the nets
across the lanes' edges, the worst 291.4 ps against 320 ps
(``flat-timing-12``, in ``project-checks-7``). Every open item and every
known weakness is listed with its figure and cause in the README and, for
the open items, in ``signoff/pending``.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff``
(``HANDOFF_DIR`` moves it), checks each of them and lists them in
``manifest.txt`` with the file each one was made from and its SHA-256. The
rules are in ``flow/handoff.mk``. Nothing under ``build/`` is committed.

=============  ================================  =================================================
view           files in ``cqe/`` and             made by
               ``cqe_lane/``
=============  ================================  =================================================
layout         ``cqe.gds``, ``cqe_lane.gds``     the final GDS of each level, copied (the top's
                                                 contains the lane's cell)
abstract       ``cqe.lef``, ``cqe_lane.lef``     ``write_abstract_lef`` on the final database
timing         ``cqe_slow.lib``,                 ``write_timing_model`` at SS, TT and FF, one
               ``cqe_typical.lib``,              corner per session, from the functional
               ``cqe_fast.lib`` and the          constraints without driving cells
               lane's three
netlist        ``cqe.v``, ``cqe_lane.v``         the final Verilog, copied
parasitics     ``cqe.spef``, ``cqe_lane.spef``   the flow's OpenRCX extraction, copied
constraints    ``cqe.func.sdc``,                 each mode's constraints read on the final
               ``cqe.shift.sdc`` and the         database and written flat with ``write_sdc``
               lane's two
=============  ================================  =================================================

All views but the SDC files are those of the level rules (``make
lane-views`` and ``make top-views``), and ``make handoff`` rebuilds them
first when any of their inputs changed. When they are known to be current,
make's ``-o`` option on the two abstracts (``build/lane/views/cqe_lane.lef``
and ``build/top/views/cqe.lef``, by their full paths) takes them as they are.
Runs ``handoff-1`` to ``handoff-7`` were made that way, in about 4 minutes
on one thread; in ``handoff-8`` make found both levels' views current,
so only the SDC views were written again.

The views of run ``handoff-8`` come from these databases:

=========  ===================================================  ==================================
level      database                                             runs
=========  ===================================================  ==================================
lane       ``build/lane/results/asap7/cqe_lane/eco/6_final``    ``axil-build-1``: the lane of
                                                                release 1.0 (``lane-final-3``
                                                                with the Vt swaps and slew
                                                                buffers of ``lane-eco-4``),
                                                                built again exactly
top        ``build/top/results/asap7/cqe/eco2/6_final``         ``top-eco-10``: ``axil-build-1``'s
                                                                top with the AXI4-Lite reset
                                                                mend, its ECO rounds eco1 and
                                                                eco1b and the swap round eco2
=========  ===================================================  ==================================

Both come from one build at ``af36be4`` (``axil-build-1``), in which make
built both levels from the committed files into an empty build folder; the
build was interrupted by the end of a machine session and resumed by make
from its content stamps. Release 1.0's views came from ``aeeb4fd``
(``release-build-2``, ``top-eco-9``).

There is one SPEF per level. The ASAP7 platform of the flow gives a single
OpenRCX rule file (``rcx_patterns.rules``) with one model, and the kit
itself has none, so the parasitics are typical and the timing views at all
three corners rest on them. The manifest says the same.

The SDC of a mode is the mode as sign-off defines it, so ``scan_en`` is held
at 0 in ``func`` and at 1 in ``shift``. The flow itself leaves ``scan_en``
free and gives it a two-cycle setup instead, which is why these files
differ from the flow's ``6_final.sdc``. Every port delay in them carries a
``-reference_pin`` on a register clock pin inside the block (see Port
budgets), so they read only against the hand-off netlist.

Pins
----

Every signal pin is on the outline. The trace stream enters on the west edge
and the quotients leave on the east edge, both at the height of the band of
the top's logic. AXI4-Lite and ``irq`` are on the south edge, where the bus
climbs the channel between lanes 3 and 4. Clocks, resets and test pins are
on the north edge, east of the keep-out. The table below is generated by
``scripts/pin_table.py`` from the hand-off abstract, and ``make handoff``
fails when it no longer matches.

.. include:: cqe_pins.inc

The lane's pins are all on its north edge and are reached only by the top.

Instantiating the block
-----------------------

The chip instantiates ``cqe`` as a macro from ``cqe.lef`` and the three
``cqe_*.lib`` views, and merges ``cqe.gds``. ``LANES`` is fixed at 6 in the
hardened block. The top's netlist instantiates the lane six times as
``gen_lane[0].u_lane`` to ``gen_lane[5].u_lane``, from west to east. The
lane views are needed only for flat timing, which reads both netlists and
both SPEFs, and the top's Liberty already contains the lanes through their
own timing views.

The chip must supply:

* ``core_clk`` and ``axil_clk`` from one source, balanced at our pins (see
  Clocks), and ``scan_clk`` from the tester,
* both resets, held for their minimum length with the clocks running,
* VDD and VSS on the bumps of the bump map, which is what the IR analysis
  assumed,
* drivers and loads close to those in the constraints (a
  ``BUFx2_ASAP7_75t_R`` on every input, 4 fF on every output), or a timing
  run of its own with the real ones,
* the process monitor and thermal sensor in the keep-out, with their own
  supply bump,
* trace rows in Montgomery form and in the stream order of
  :doc:`interface`.

Clocks
------

==============  ==========  ==========================================================
clock           period      source and relation
==============  ==========  ==========================================================
``core_clk``    941 ps      the chip's clock, lanes and every datapath
``axil_clk``    1,882 ps    ``core_clk`` divided by two at the source, rising edges
                            aligned with every other ``core_clk`` edge at our pins
``scan_clk``    5 ns        the tester, scan shift only, asynchronous to both
==============  ==========  ==========================================================

Every clock has 30 ps of setup and 8 ps of hold uncertainty, with 5% OCV
derates. ``core_clk`` and ``axil_clk`` are declared as two clocks on one
time base and timed as synchronous, and the CQE has no synchronizer between
them. So the two pins must be balanced as one clock. The constraints leave
no budget for skew between them beyond the hold uncertainty, and we have not
measured how much the transfers would take. In ``shift`` a mux at the top
root puts ``scan_clk`` on both trees, and the ``core_clk`` and ``axil_clk``
pins are timed as plain inputs.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer on their own clock inside the CQE. Both clocks must run during
reset. Either reset can be applied alone.

==============  ==============================  =================================
reset           minimum length                  constraint at the pin
==============  ==============================  =================================
``core_rst_n``  32 ``core_clk`` cycles          at most 941 ps to the synchronizer,
                (30.1 ns)                       no hold check
``axil_rst_n``  8 ``axil_clk`` cycles           at most 1,882 ps to the
                (15.1 ns)                       synchronizer, no hold check
==============  ==============================  =================================

What each reset clears, and how the AXI4-Lite ready signals behave for up to
4 ``axil_clk`` cycles after the later release, is given in
:doc:`interface`. After a core reset the host loads the lane stores again.

Port budgets
------------

A budget is the part of the period that the chip's side of a path may take,
given to the block as an input or output delay. Each one counts from the mean
arrival of its clock at the block's own registers, so the block's insertion
delay is inside the chip's part. In the written SDC this mean is a register
clock pin (``-reference_pin``), and the Liberty views carry the insertion in
their arcs. The minimum delay is 0 on every port.

=======================================================  ==========  ===========  ===========
ports                                                    clock       ``func``     ``shift``
=======================================================  ==========  ===========  ===========
``trace_tdata``, ``trace_tvalid``, ``trace_tlast``,      core_clk    470 ps       470 ps
``trace_tready``
``quot_tdata``, ``quot_tvalid``, ``quot_tlast``,         core_clk    376 ps       376 ps
``quot_tready``
AXI4-Lite and ``irq``                                    axil_clk    850 ps       850 ps
``scan_in``, ``scan_out``                                core_clk    94 ps        2,000 ps
``test_mode``, ``scan_en``                               static      0            0
=======================================================  ==========  ===========  ===========

The clock column is that of ``func``. In ``shift`` every budget is counted
against ``scan_clk``, because the neighbours shift on the same clock. The
scan pins get only 94 ps in ``func`` since the chains' ends still reach
flops as far as lane 0 there, while the tester drives them only in
``shift``, at 200 MHz.

Floorplan, keep-out and supply
------------------------------

The six lanes stand in one row along the south of the block, 12 um apart,
and the top's logic fills the band above them along the north edge. The top
routes signals on M1 to M7. M8 and M9 carry the top's power mesh only, and
the lanes route on M1 to M6.

The keep-out for the process monitor and thermal sensor is the box from x =
190.6 to 230.6 um and y = 355.28 to 395.28 um (40 x 40 um on the north edge,
centred a third of the way in from the west corner). The top has a hard
placement blockage and routing blockages on M1 to M7 there, so no cell and no
signal wire of ours is placed in it, and the M9 supply straps stop 1 um
below it (y = 354.28 um).

Note that the abstract, which is written with bloated obstructions, obstructs
the whole outline on M1 to M9, the keep-out included. A chip tool that reads
only the LEF will neither place nor route inside the keep-out, so the monitor
must be placed by the coordinates above until the abstract leaves that box
open.

Supply bumps stand at 50 um pitch over the outline, 16 um pads centred on a
grid of 13 columns and 8 rows whose first bump is at (16.0, 22.64) um. They
alternate like a chessboard, VDD where column plus row is even, so the
south-west bump is VDD and its east neighbour at (66.0, 22.64) um is VSS. The
position in column 4 of row 7, at (216.0, 372.64) um, overlaps the keep-out
and feeds the monitor, not the core. That leaves 52 VDD and 51 VSS bumps
for the core, which land on the M9 straps of the supply pins below them. The
IR analysis takes every core bump as an ideal source
(``signoff/cqe.feeds.toml``), so the drop in the bumps and the package
belongs to the chip's budget.

Stream partners
---------------

Trace rows must be in Montgomery form (x * 2^32 mod p) and in the stream
order of :doc:`interface`, with each coset's row 0 sent again after its
last row. The CQE drives ``trace_tready`` and ``quot_tvalid`` from registers
next to the pins.

Test
----

Scan shift mode is ``test_mode`` = 1 and ``scan_en`` = 1, with ``scan_clk``
running. There are 4 chains in the top and 4 in each lane, all on top pins
(``scan_in`` and ``scan_out``, 28 bits for 6 lanes). The chains are mux-D
flops of the kit, whose scan output is inverting, so a chain may invert the
shifted pattern. ``scripts/scan_shift`` finds each chain's length and
polarity from the netlist by a flush. Every clock gate opens on
``scan_en``.

Memory BIST runs from the AXI4-Lite registers (CTRL.BIST) and tests every
SRAM of every lane with March C-. It overwrites the stores.

What was checked
----------------

``make handoff`` (runs ``handoff-1`` to ``handoff-8``) fails unless every view is present and
not empty, every copied view is identical to its source, every written view
is newer than the database it was written from, each file holds the expected
macro, library, module, design or mode clocks, the top's GDS contains the
lane's cell with its shapes, the platform has exactly one RC rule file, and
the pin table above matches the abstract. ``make handoff-faults`` plants
each of these faults in a copy of the hand-off (``tests/cases/handoff``) and
fails if the check lets one through.

The layout, timing and power of the two databases were checked by their own
sign-off runs (``lane-signoff-10`` for the lane, ``top-signoff-14`` for the
top), with the results and open items in the README.

These were not checked:

* The SRAM macros have only a typical timing view, and the lane's
  constraints derate them by 10% each way. Every figure at SS or FF that
  rests on an SRAM path, the SS and FF Liberty views of both levels among
  them, is an estimate.
* The Liberty views were not compared with a flat timing run of the
  netlists and SPEF.
* The written SDC files were not used for timing. Only the top's ``shift``
  file was read back once into OpenSTA with the top's database, where it
  raised no constraint warning and every register clock pin had a clock.
* No chip-level tool has read the abstract, and the keep-out is not open in
  it (see above).
* The skew that the transfers between ``core_clk`` and ``axil_clk`` can take
  at our pins was not measured.
* There is one extraction corner only.
