# Nias-CQE

The Nias-CQE is the STARK constraint and quotient evaluator of the proof
accelerator. It takes the low-degree extension of a trace as a stream of
256-bit rows from the NTT engine, evaluates the compiled constraint set on
every row and its successor, folds the values with challenge powers in the
degree-4 extension of p = 2^31 - 2^27 + 1, multiplies by the inverse
zerofier and streams 128-bit quotients to the hash engine. It is built in
ASAP7 at 1.0625 GHz as a top `cqe` over `LANES` = 6 hardened lane
partitions `cqe_lane`.

<img src="doc/figures/cqe.png" alt="Routed top cqe with six lanes, run top-eco-10" width="420">

*The routed block (run `top-eco-10`): six lanes, each with its four SRAMs
in a column on the west edge, under the band of the top's logic along the
north edge, with the 40 x 40 um keep-out a third of the way in.*

**Status: the lane is signed off (SIGNOFF PASS, `lane-signoff-10`). The
top is laid out again with the AXI4-Lite mend (`top-eco-10`); its sign-off
`top-signoff-14` ends in SIGNOFF OPEN: 28 checks pass, `levels` among
them, and `mutants` is open on a `tool:` row, so the block is not signed
off.** This build mends three faults of release 1.0's AXI4-Lite side
under core reset: a START or BIST taken just before a core reset ran
after it, a core reset dropped the AXI4-Lite readies between `axil_clk`
edges, and one STATUS read at the end of BIST showed BIST_BUSY 0 with
BIST_DONE 0 (rows A1 to A3 of `doc/design_review.rst`, run
`axil-reset-1`). The lane's RTL did not change. Both levels were built
again with the flow of release 1.0 (`axil-build-1`), the top laid out anew
(`top-eco-10`), and both run through sign-off and checked on the results:

- `signoff run signoff/cqe_lane.toml -j 8 --record`: SIGNOFF PASS, 28
  checks (`lane-signoff-10`, in the default folder `build/signoff/cqe_lane`;
  figures equal to release 1.0's `lane-signoff-8`).
- `signoff run signoff/cqe.toml -j 8 --record`: SIGNOFF OPEN, 28 checks
  pass and `mutants` is open (`top-signoff-14`). The first run on this
  top, `top-signoff-13`, failed `levels`, because the lane's first run
  (`lane-signoff-9`) had been written to another folder with `--out`, so
  the top's run found no lane run that had judged the lane's GDS and
  counted the lanes' power from Liberty alone.
- The project's ten checks pass (`project-checks-7`): flat timing in both
  modes at SS and FF with the edge slew check, both scan shifts, the
  memory BIST with three planted faults, the four-state reset simulation,
  the SLVT shares, the outline, the power ratios and the power report.
- The hand-off views with their manifest (`handoff-8`) and the clocking
  note's figures (`clock-figures-6`) were made from the same databases.

These steps ran as separate commands, not as one `make signoff`: the
project's checks, the hand-off and the clock figures ran beside
`top-signoff-13`, on the same databases as `top-signoff-14`, and the two
levels' final sign-off runs ran one after the other. `signoff run
--release` was not run at either level on this build; it allows no open
row, and `mutants` is open at the top. Release 1.0 is commit `f8a8709`
(its top is built by make at `c9c9a17`).

Open row (`signoff/pending`):

- `cqe:mutants` (`tool:`), 24 of 30 caught against 26. Two survivors only
  hold a clock gate open (lane 2's gate, and the last gather stage's gate
  through `port_valid`); the command's own rule for power-saving enables
  would set them aside, but its proofs run under fixed CPU limits at every
  `patience` setting and end undecided (`mut-top-4` to `mut-top-6`, tried
  again in `mut-top-9` and in `top-signoff-14`, with the same six
  survivors). The other four change nothing that the ports can
  see in any legal run (`mut-top-2`), and the bench may not reach inside
  the design.

The delivered top, `top-eco-10`, is the routed top of `axil-build-1` with
three ECO rounds on its routed database: eco1 balances the port
registers and puts repeaters halfway along long wires into cell and lane
inputs over 290 ps, then reroutes; eco1b reads eco1's rerouted wires as
extracted and does the same for inputs over 250 ps, then reroutes; eco2
swaps Vt where still needed (three cells for slew on this top). The
delivered lane is `lane-eco-4`'s, built again exactly by `axil-build-1`.

Known weaknesses, found by the runs and probes named:

- Slew on the lanes' edge nets passes flat timing with 28.6 ps to spare
  (291.4 ps at SS, `flat-timing-12`; 308.9 ps on release 1.0's top). The
  lanes' views carry no slew limit at their pins, so sign-off's
  `electrical` check does not see these pins; flat timing does. Each full
  reroute moves a long net's slew by tens of picoseconds (up to 83 ps on
  lane 1's `scan_in[1]` between eco1 and eco1b of `top-eco-8`; eco1's
  reroute of `top-eco-10` left lane 0's `deal_coset[3]` at 423.7 ps), which
  is why eco1b puts repeaters on every data input over 250 ps (185 of them
  in `top-eco-10`). After eco1b's reroute, eco2 still swapped three cells
  to SLVT for slew, the worst pin ending at 314.9 ps (`top-eco-10`).
- The ECO rounds reroute every signal net: routing only the changed nets
  stopped on DRT-1231 at scan pins of untouched registers in three tries
  (`top-eco-8`), as it had in `top-eco-1` and `top-eco-3`.
- The ECO repair session leaves `scan_en` free with a two-cycle setup
  towards `core_clk` only, so its paths to the scan enables of `axil_clk`
  registers read a single cycle there (-89.2 ps in eco1b's session of
  `top-eco-9`), and the repair may resize and clone scan enable buffers
  for paths that sign-off does not time.
- The cause of the late `axil_clk` branch is still in the tree step: its
  detour guard pulls a branch buffer towards its loads' centre, away from a
  far branch (`top-route-6`). The ECO round repairs the result by moving
  clock pins up their branch and with delay buffers for the early port
  registers (3 pins and 4 buffers in `top-eco-10`); the tree step was not
  changed.
- The ECO rounds took 760 hold buffers (660 in eco1, 100 in eco1b;
  `top-eco-10`; 911 in release 1.0's `top-eco-9`).
- The top's detailed route and the ECO rounds' reroutes took about twice
  as long in `axil-build-1` and `top-eco-10` as in `release-build-2` at
  the same thread count (eco1b's reroute 2 h 14 min against 58.9 min), as
  did the lane's ECO route; the cause was not found.
- Thin margins remain at the `core_clk` port registers: the dealer's
  `deal_data[139]` register of stage 3 is 38.7 ps after their mean at SS
  against 47.05 ps (`top-signoff-14`; release 1.0's `lane_rst_n[4]` 39.3
  ps, `top-signoff-12`). Setup at SS is +11.7 ps, hold at FF +6.2 ps and
  the worst slew 314.9 ps against 320 ps (`top-signoff-14`).
- Near copies of code (`duplicates` lists 257 pairs of places, most of
  them in the bench and in the three SRAM fault models): the port register
  search in `flow/cqe/cts_post.tcl`, `flow/cqe/eco.tcl` and
  `scripts/clock_figures.tcl`; `net_driver` in `flow/cqe/eco.tcl` and
  `flow/common/scan.tcl`; the Vt swap loops and ECO route steps of the lane
  and the top. They were not merged because `flow/common` and the tree
  step are inputs of stages that would then be built again.

The figures below were measured on the delivered databases, each by the
run named beside it in `runs/`; the lane's come from its own runs, and
the lane count and the channel width were fixed at `lane-gpl-2` and
`top-gpl-2` and have not changed since.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate at 16 terms | at most 34.0 lane cycles a row | 34.000 | `top-signoff-14` bench, run `workload` |
| core clock, setup at SS with 5% OCV | 941 ps, slack at least 0 | lane +35.1 ps; top +11.7 ps | `lane-signoff-10`, `top-signoff-14` |
| hold at SS and FF | slack at least 0 | lane +4.8 ps at FF; top +6.2 ps at FF | `lane-signoff-10`, `top-signoff-14` |
| slew at every pin | at most 0.32 ns | lane worst 291.8 ps; top worst 314.9 ps; the nets across the lanes' edges worst 291.4 ps | `lane-signoff-10`, `top-signoff-14`, `flat-timing-12` |
| lane cells | 172,000 (86,000 planned) | 85,664 synthesized, 96,514 placed | `lane-signoff-10` |
| top cells | 72,000 (36,000 planned) | 36,082 synthesized, 47,210 placed | `top-signoff-14`, `project-checks-7` |
| lane count | 6 to 8, nearest 248,000 cells in all | 6 | `lane-gpl-2` |
| lane utilization | 54% | 53.5% routed | `lane-signoff-10`, `project-checks-7` |
| die area | lane 31,400 um2, top 250,000 um2 | lane 31,368 um2, top 249,823 um2 (632.0 x 395.3 um, 1.599:1) | `lane-signoff-10`, `top-signoff-14` |
| channels between lanes | at most 12 um | 12 um | `top-gpl-2` |
| SLVT share | at most 25% of cells | lane 1.8%, top 1.6% | `project-checks-7` |
| static IR drop | lane 0.4%, top 2.0% | lane 0.342% (VSS); top 1.043% VDD and 0.864% VSS with the lanes' power | `lane-signoff-10`, `top-signoff-14` |
| IR at 1.25 times full load, both levels | 3% per rail | 1.648% VDD, 1.560% VSS (top at its worst lane plus that lane's own; an estimate) | `power-report-8` |
| power on the workload (typical) | | 238.6 mW, of which 25.8 mW is SRAM at the specification's figures (an estimate) | `power-report-8` |
| idle power | at most 15% of full load | 0.9% of 212.7 mW | `power-ratio-9` |
| partial-load power | at most 40% of full load | 34.3% (two of six lanes busy) | `power-ratio-9` |
| flat timing | slack at least 0 at SS and FF in both modes | SS setup +11.7 ps; FF hold +4.8 ps | `flat-timing-12` |
| four-state reset of the routed netlists | no control output unknown | 0 violations in 1,730 cycles | `project-checks-7` |
| scan chains | every chain intact | lane 4, top 28 with the lanes' | `project-checks-7` |
| memory BIST on the routed netlists | every memory passes; a planted fault is reported at its lane and memory | passes in 2,584 core cycles; three planted faults reported | `project-checks-7` |
| coverage | 90% of lines and branches | lane 99.7% and 99.7%; top 99.3% and 98.8% | `lane-signoff-10`, `top-signoff-14` |
| mutants | 26 of 30, and 14 of 20 in control | lane 28 of 30 and 16 of 20; top 24 of 30 (open) and 20 of 20 | `lane-signoff-10`, `top-signoff-14` |
| clock-pin slew | at most 60 ps | lane passes; top 34.2 ps at TT | `lane-signoff-10`, `top-signoff-14` |
| port register skew at SS | 5% of the period | top `core_clk` 38.7 ps (47.05), `axil_clk` 34.6 ps (94.1) | `top-signoff-14` |

As built, the block holds 626,294 standard cells besides fill, tap and decap
cells: six lanes of 96,514 and 47,210 in the top, with 24 SRAM macros
(four in each lane). `LANES` is 6, the least that the plan allows: the
plan asks for the count from 6 to 8 that comes nearest 248,000 cells in
all, and at the first synthesis every count was above it (see
`doc/spec.rst`, Size and lane count).

The RTL was frozen at commit `ec1790d`. After it, an RTL change needs a
reason from a report, a review or a failing test. The changes since then
are in the top only: a zinv table entry that was never written (`831c876`,
run `top-gpl-2`), and clock-gate enables and stream controls taken from
registers, with x4 lane gates (`e5d34d4` and `1074af8`, runs `top-cts-2` to
`top-cts-10`); the gather gates' job setup registered at each tap and the
AXI4-Lite request slices (`ab0f04f`, run `top-signoff-3`); the write
response from one register (`c13846d`, run `rtl-top-1`); and the stage
gates' reset hold registered at each tap (`7152451`, run `top-route-3`);
and the request toggles of the register file cleared while the core reset
is asserted (`f800937`, run `reset-xcheck-1`). After release 1.0, the core
reset reaches the AXI4-Lite side as a register on `axil_clk`, a command
held in the pin slices when it begins is dropped, and BIST_BUSY waits for
BIST_DONE (`0585c7f` and `0f37a1c`, run `axil-reset-1`). The top's synthesis script
changed after that without an RTL change (`f80884c`, run `rtl-top-2`).

## Building and testing

The project needs the machine's tools on `PATH`: `signoff` (the sign-off
command, which judges every level), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 12 or later, OpenROAD and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command of CI (below) |
| `make lane-gpl`, `make top-gpl` | each level through global placement, with its checks |
| `make lane-final`, `make top-final` | each level to GDS and views, through the lane's ECO (`make lane-eco`: Vt swaps and slew buffers) and the top's three ECO rounds on its routed database (eco1: repair with a full reroute; eco1b: repair on eco1's extracted wires with a full reroute; eco2: Vt swaps) |
| `make handoff` | the hand-off views of both levels with their manifest (`make handoff-faults` plants faults in a copy) |
| `make top-eco-timing` | the top's routed database and its ECO round's result timed in both modes at SS and FF, a session each |
| `make signoff` | every level from a clean build to GDS, then `signoff run` at each level, the project's own checks, the hand-off views and the clock figures, three steps at a time (`SIGNOFF_JOBS`); `SIGNOFF_RECORD=--record` records both levels' figures |
| `make project-checks` | the project's own checks alone, on the final results as they stand (`PROJECT_CHECK_NAMES="flat_timing power_ratio"` picks some by name) |
| `make clock-figures` | the clocking note's figures of the final top, one timing session a corner |
| `python3 model/test_cqe_model.py` | the reference model's tests |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane's flow through global
placement with its floorplan checks, `signoff run --early` at both levels,
the reference model's tests, the four-state reset simulation and the scan
shift bench on its broken-chain and stuck lock-up latch cases, which must
fail on those chains, and
closes with a line such as `7 passed, 0 failed`. It took about 20 minutes
on 15 cores from a clean clone (`ci-13`, 21 minutes, beside the lane's release run). `.ci/run` calls it.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run. Every stage follows the contents of its
inputs, so a changed script rebuilds its stage and everything after it.
To make views, timing sessions or the hand-off from a database that is
known to be current, name its final GDS (or the views' abstracts) with
make's `-o` option, as the runs `top-eco-4` and `handoff-3` to `handoff-7`
and the layout pictures of `top-eco-6` to `top-eco-9` did.

On this machine (15 cores, 47 GB) the whole build takes about eleven
hours (`release-build-2`, `release-signoff-1`): `make lane-final` 4 h
36 min, `make top-final` about 4 h 20 min in two starts (the two ECO reroutes about an
hour each at 12 threads, 16.6 GB at most), and the sign-off steps of
`make signoff` 112 minutes, most of it the top's DRC (66 minutes). The
lane's detailed route peaks at 29.5 GB, so the two levels' routes should
not run side by side. In `axil-build-1` the top's detailed route and ECO
reroutes took about twice as long (see the known weaknesses), and the
final sign-off runs, one after the other at 8 threads, took 80 minutes for
the lane (`lane-signoff-10`) and two and a half hours for the top
(`top-signoff-14`), which is the length of its DRC (9,025 s) on this
machine.
Note that the floorplan stage's stamp includes `1_synth.sdc`, and
`write_sdc` does not always write its derate lines in the same order, so
a rerun of synthesis can rebuild a level whose netlist did not change.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review, clocking note, integration notes, checks (`checks.rst`) |
| `rtl/` | SystemVerilog: `top/`, `lane/`, `common/` |
| `tb/` | the self-checking top-level testbench and its run list |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl by level, synthesis script |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | the run table and a record of each run that decided something |
