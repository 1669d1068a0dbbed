# Nias-CQE

The Nias-CQE is the STARK constraint and quotient evaluator of the proof
accelerator. It takes the low-degree extension of a trace as a stream of
256-bit rows from the NTT engine, evaluates the compiled constraint set on
every row and its successor, folds the values with challenge powers in the
degree-4 extension of p = 2^31 - 2^27 + 1, multiplies by the inverse
zerofier and streams 128-bit quotients to the hash engine. It is built in
ASAP7 at 1.0625 GHz as a top `cqe` over `LANES` = 6 hardened lane
partitions `cqe_lane`.

<img src="doc/figures/cqe.png" alt="Routed top cqe with six lanes, run top-eco-9" width="420">

*The routed block (run `top-eco-9`): six lanes, each with its four SRAMs
in a column on the west edge, under the band of the top's logic along the
north edge, with the 40 x 40 um keep-out a third of the way in.*

**Status: the RTL at this commit mends three faults of release 1.0's
AXI4-Lite side under core reset, and the bench passes on it. The top has
not been laid out with the mend, so at the top no database matches this
RTL yet, and the top's figures below are release 1.0's.** In release 1.0
a START or BIST taken just before a core reset ran after it, a core reset
dropped the AXI4-Lite readies between `axil_clk` edges, and one STATUS
read at the end of BIST showed BIST_BUSY 0 with BIST_DONE 0 (rows A1 to A3
of `doc/design_review.rst`, run `axil-reset-1`). The lane's RTL did not change,
and the lane is signed off. `make top-final` at this commit lays out the
mended top with the same flow. Release 1.0's top is built by make at
commit `c9c9a17`.

Release 1.0, with the figures of commit `f8a8709` (the flow of `aeeb4fd`):
the lane is signed off, and the top passes every sign-off check but
`mutants`, which stays open on a `tool:` row, so the block as a whole is
not signed off and the release bars are not met at the top. Every project
check passed on its final databases.

The figures of this release come from one clean build: a clean clone with
an empty build folder built both levels through make (`release-build-2`,
the lane with `make lane-final`, the top with `make top-final`, resumed
from its last finished stage after the machine session ended), and `make
signoff SIGNOFF_RECORD=--record` then ran both levels' sign-off and the
project's checks on it (`release-signoff-1`, at commit `f8a8709`):

- `signoff run signoff/cqe_lane.toml`: SIGNOFF PASS, 28 checks
  (`lane-signoff-8`).
- `signoff run signoff/cqe.toml`: SIGNOFF OPEN, 28 checks pass,
  `mutants` open (`top-signoff-12`).
- The project's ten checks pass (`project-checks-6`): flat timing in both
  modes at SS and FF with the edge slew check, both scan shifts, the
  memory BIST with three planted faults, the four-state reset simulation,
  the SLVT shares, the outline, the power ratios and the power report.
- `signoff run signoff/cqe_lane.toml --release` on the same lane: SIGNOFF
  PASS, 29 checks, the recorded figures compared (`lane-release-1`). It was
  not run at the top: a release allows no open row, and `mutants` is open
  there.

Open row (`signoff/pending`):

- `cqe:mutants` (`tool:`), 24 of 30 caught against 26. Two survivors only
  hold a clock gate open (lane 2's gate, and the last gather stage's gate
  through `port_valid`); the command's own rule for power-saving enables
  would set them aside, but its proofs run under fixed CPU limits at every
  `patience` setting and end undecided (`mut-top-4` to `mut-top-6`). The
  other four change nothing that the ports can see in any legal run
  (`mut-top-2`), and the bench may not reach inside the design.

The delivered top, `top-eco-9`, is the routed top of `release-build-2`
with three ECO rounds on its routed database: eco1 balances the port
registers and puts repeaters halfway along long wires into cell and lane
inputs over 290 ps, then reroutes; eco1b reads eco1's rerouted wires as
extracted and does the same for inputs over 250 ps, then reroutes; eco2
swaps Vt where still needed (nothing on this top). The delivered lane is
`lane-eco-4`'s, built again exactly by `release-build-2`.

Known weaknesses, found by the runs and probes named:

- Slew on the lanes' edge nets passes flat timing with 11.1 ps to spare
  (308.9 ps at SS, `flat-timing-11`). The lanes' views carry no slew limit
  at their pins, so sign-off's `electrical` check does not see these pins;
  flat timing does. Each full reroute moves a long net's slew by tens of
  picoseconds (up to 83 ps on lane 1's `scan_in[1]` between eco1 and eco1b
  of `top-eco-8`), which is why eco1b now puts repeaters on every data
  input over 250 ps (255 of them in `top-eco-9`).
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
  far branch (`top-route-6`). The ECO round repairs the result with one
  moved repeater and delay buffers for the early port registers; the tree
  step was not changed.
- The ECO rounds took 911 hold buffers (740 in eco1, 171 in eco1b;
  `top-eco-9`).
- Thin margins remain at the `core_clk` port registers: `lane_rst_n[4]` is
  39.3 ps after their mean against 47.05 ps (`top-signoff-12`).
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
| sustained rate at 16 terms | at most 34.0 lane cycles a row | 34.000 | `top-signoff-12` bench, run `workload` |
| core clock, setup at SS with 5% OCV | 941 ps, slack at least 0 | lane +35.1 ps; top +15.9 ps | `lane-signoff-8`, `top-signoff-12` |
| hold at SS and FF | slack at least 0 | lane +4.8 ps at FF; top +5.1 ps at FF | `lane-signoff-8`, `top-signoff-12` |
| slew at every pin | at most 0.32 ns | lane worst 291.8 ps; top worst 302.6 ps; the nets across the lanes' edges worst 308.9 ps | `lane-signoff-8`, `top-signoff-12`, `flat-timing-11` |
| lane cells | 172,000 (86,000 planned) | 85,664 synthesized, 96,514 placed | `lane-signoff-8` |
| top cells | 72,000 (36,000 planned) | 35,971 synthesized, 50,303 placed | `top-signoff-12` |
| lane count | 6 to 8, nearest 248,000 cells in all | 6 | `lane-gpl-2` |
| lane utilization | 54% | 53.5% routed | `lane-signoff-8`, `project-checks-6` |
| die area | lane 31,400 um2, top 250,000 um2 | lane 31,368 um2, top 249,823 um2 (632.0 x 395.3 um, 1.599:1) | `lane-signoff-8`, `top-signoff-12` |
| channels between lanes | at most 12 um | 12 um | `top-gpl-2` |
| SLVT share | at most 25% of cells | lane 1.8%, top 2.0% | `project-checks-6` |
| static IR drop | lane 0.4%, top 2.0% | lane 0.342% (VSS); top 1.044% VDD and 0.865% VSS with the lanes' power | `lane-signoff-8`, `top-signoff-12` |
| IR at 1.25 times full load, both levels | 3% per rail | 1.649% VDD, 1.560% VSS (top at its worst lane plus that lane's own; an estimate) | `power-report-7` |
| power on the workload (typical) | | 239.0 mW, of which 25.8 mW is SRAM at the specification's figures (an estimate) | `power-report-7` |
| idle power | at most 15% of full load | 0.9% of 213.2 mW | `power-ratio-8` |
| partial-load power | at most 40% of full load | 34.3% (two of six lanes busy) | `power-ratio-8` |
| flat timing | slack at least 0 at SS and FF in both modes | SS setup +12.3 ps; FF hold +4.8 ps | `flat-timing-11` |
| four-state reset of the routed netlists | no control output unknown | 0 violations in 1,730 cycles | `project-checks-6` |
| scan chains | every chain intact | lane 4, top 28 with the lanes' | `project-checks-6` |
| memory BIST on the routed netlists | every memory passes; a planted fault is reported at its lane and memory | passes in 2,584 core cycles; three planted faults reported | `bist-gate-7` |
| coverage | 90% of lines and branches | lane 99.7% and 99.7%; top 99.3% and 98.8% | `lane-signoff-8`, `top-signoff-12` |
| mutants | 26 of 30, and 14 of 20 in control | lane 28 of 30 and 16 of 20; top 24 of 30 (open) and 20 of 20 | `lane-signoff-8`, `top-signoff-12` |
| clock-pin slew | at most 60 ps | lane passes; top 43.8 ps at TT | `lane-signoff-8`, `top-signoff-12` |
| port register skew at SS | 5% of the period | top `core_clk` 39.3 ps (47.05), `axil_clk` 29.3 ps (94.1) | `top-signoff-12` |

As built, the block holds 629,387 standard cells besides fill, tap and decap
cells: six lanes of 96,514 and 50,303 in the top, with 24 SRAM macros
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
not run side by side.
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
