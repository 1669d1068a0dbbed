# Nias-CQE

The Nias-CQE is the STARK constraint and quotient evaluator of the proof
accelerator. It takes the low-degree extension of a trace as a stream of
256-bit rows from the NTT engine, evaluates the compiled constraint set on
every row and its successor, folds the values with challenge powers in the
degree-4 extension of p = 2^31 - 2^27 + 1, multiplies by the inverse
zerofier and streams 128-bit quotients to the hash engine. It is built in
ASAP7 at 1.0625 GHz as a top `cqe` over `LANES` = 6 hardened lane
partitions `cqe_lane`.

<img src="doc/figures/cqe.png" alt="Routed top cqe with six lanes, run top-eco-8" width="420">

*The routed block (run `top-eco-8`): six lanes, each with its four SRAMs
in a column on the west edge, under the band of the top's logic along the
north edge, with the 40 x 40 um keep-out a third of the way in.*

**Status: the lane is signed off; the top passes every sign-off check but
one, which stays open on a `tool:` row, so the block is not signed off and
not released. One project check, flat timing's slew check on the lanes'
edge nets, fails on two pins.** The lane's whole sign-off run is a SIGNOFF
PASS (`lane-signoff-6`, commit `c89ed48`, on the lane that is delivered).
The top's whole sign-off run on the delivered top, `top-signoff-11`
(commit `96f6076`), is SIGNOFF OPEN: 28 checks pass, among them slack,
clocks, electrical, ir, rtl, equiv, gatesim, lvs and drc, and `mutants` is
open with its row in `signoff/pending`:

- `mutants` is open at 24 of 30 against 26 (`tool:` row `cqe:mutants`).
  Two survivors only hold a clock gate open, which the command's own rule
  for power-saving enables would set aside, but its proofs run under fixed
  CPU limits at every `patience` setting and end undecided: with
  `signoff` 1.6d a `pdr` proof under a 107 s limit beside the first ones
  under 20 s, at patience 5 and 60 alike (`mut-top-4`, `mut-top-5`;
  earlier `mut-top-3` at patience 200). The other four change nothing
  that the ports can see in any legal run (`mut-top-2`). The bench may not
  reach inside the design.

The delivered top, `top-eco-8`, is `top-route-6` with three ECO rounds on
its routed database: eco1 balances the port registers and puts repeaters
halfway along long wires into cell and lane inputs, then reroutes; eco1b
reads eco1's rerouted wires as extracted and repairs again, then reroutes;
eco2 swaps Vt where still needed (nothing on this top). Against the
previous top (`top-eco-6`, `top-signoff-10`) the worst slew has 14.4 ps of
margin where it had 0.3 ps, hold at FF 6.6 ps where it had 1.1 ps, and the
`core_clk` port register spread 6.4 ps under its bound where it had
4.0 ps; setup is +15.1 ps at SS (+15.4 ps). The lanes' input pins over
320 ps at SS fell from 35 to one.

Every project check but flat timing passes on the delivered databases
(`project-checks-5`): the memory BIST, the four-state reset simulation,
both scan shifts, the SLVT shares, the outline, the power ratios and the
power report. Flat timing meets setup and hold in both modes at SS and FF
(`flat-timing-10`: SS setup +12.9 ps, FF hold +4.8 ps), and fails its slew
check on the nets across the lanes' edges, which came with commit
`328e987` and failed on `top-eco-6` with 32 pins (`flat-timing-9`): two pins are over
320 ps, lane 1's first cell behind `scan_in[1]` at 368.6 ps and one of
lane 5 at 320.5 ps behind `deal_data[148]`. Both read under 290 ps on
eco1's wires and were taken up by eco1b's full reroute.

The delivered top was built by the committed flow through make from
synthesis to its views (`top-route-6`, `top-eco-8`): synthesis to routing
by the flow of commits `a07ee64` to `e828dc9`, the ECO rounds by that of
`96f6076`.

Release 1.0 is not declared: `mutants` is open at the top, flat timing
fails on two pins, and `make signoff` has not finished from a clean
checkout. The build cache of the runs above was lost with its machine, so
both levels are being built again from the committed files in a clean
clone at `aeeb4fd` with an empty build folder (`release-build-2`). Its
lane repeated the delivered lane exactly (the same detailed route passes
and the same ECO timing table as `lane-eco-4`), and the lane's whole
sign-off on it is again a SIGNOFF PASS with the figures of
`lane-signoff-6` (`lane-signoff-7`). The top of that build, with eco1b's
repeater bound lowered to 250 ps for the edge slew miss, repeated
`top-route-6` through detailed routing (the same marker counts pass for
pass, to none); its ECO rounds, views, sign-off and the project's checks
had not run on it when these notes were written. The figures of the top in the
table below are those of the delivered top `top-eco-8`, whose database was
lost with the cache; the rebuilt top replaces it once signed off. The
whole flow of both levels takes about ten hours (the lane alone 4 h
36 min), so the build is resumed from the same build folder, and make redoes
only stages whose inputs' contents changed.

Known weaknesses, found by the runs and probes named:

- Slew on the lanes' edge nets: two pins over 320 ps in flat timing
  (above). Each full reroute moves a long net's slew by tens of
  picoseconds (up to 83 ps on lane 1's `scan_in[1]` between eco1 and
  eco1b, `top-eco-8`), so a repeater bound of 290 ps in the last round
  before a reroute left too little margin. The flow now uses 250 ps in
  eco1b (`aeeb4fd`), not yet routed. The lanes' views carry no
  slew limit at their pins, so sign-off's `electrical` check does not see
  these pins; flat timing does.
- The ECO rounds reroute every signal net: routing only the changed nets
  stopped on DRT-1231 at scan pins of untouched registers in three tries
  (`top-eco-8`), as it had in `top-eco-1` and `top-eco-3`.
- The ECO repair session leaves `scan_en` free with a two-cycle setup
  towards `core_clk` only, so its paths to the scan enables of `axil_clk`
  registers read a single cycle there (-89.2 ps in eco1b's session), and
  the repair resized and cloned scan enable buffers for paths that
  sign-off does not time (`top-eco-8`).
- The cause of the late `axil_clk` branch is still in the tree step: its
  detour guard pulls a branch buffer towards its loads' centre, away from a
  far branch (`top-route-6`). The ECO round repairs the result with one
  moved repeater and delay buffers (89 in all, for the early port
  registers of both clocks); the tree step was not run again.
- The ECO rounds took 874 hold buffers (740 in eco1, 134 in eco1b; 738 on
  `top-eco-6`).
- Thin margins remain at the `core_clk` port registers: `lane_rst_n[4]` is
  40.6 ps after their mean against 47.05 ps (`top-signoff-11`).
- Near copies of code (`duplicates`): the port register search in
  `flow/cqe/cts_post.tcl`, `flow/cqe/eco.tcl` and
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
| sustained rate at 16 terms | at most 34.0 lane cycles a row | 34.000 | `top-signoff-11` bench, run `workload` |
| core clock, setup at SS with 5% OCV | 941 ps, slack at least 0 | lane +35.1 ps; top +15.1 ps | `lane-signoff-6`, `top-signoff-11` |
| hold at SS and FF | slack at least 0 | lane +4.8 ps at FF; top +6.6 ps at FF | `lane-signoff-6`, `top-signoff-11` |
| slew at every pin | at most 0.32 ns | lane passes; top passes, worst 305.6 ps at SS; on the nets across the lanes' edges 2 pins over, worst 368.6 ps (miss, see above) | `lane-signoff-6`, `top-signoff-11`, `flat-timing-10` |
| lane cells | 172,000 (86,000 planned) | 85,664 synthesized, 96,514 placed | `lane-signoff-6` |
| top cells | 72,000 (36,000 planned) | 35,971 synthesized, 50,055 placed | `top-signoff-11`, `project-checks-5` |
| lane count | 6 to 8, nearest 248,000 cells in all | 6 | `lane-gpl-2` |
| lane utilization | 54% | 53.5% routed | `lane-signoff-6` |
| die area | lane 31,400 um2, top 250,000 um2 | lane 31,368 um2, top 249,823 um2 (632.0 x 395.3 um, 1.599:1) | `lane-signoff-6`, `top-signoff-11` |
| channels between lanes | at most 12 um | 12 um | `top-gpl-2` |
| SLVT share | at most 25% of cells | lane 1.8%, top 1.5% | `project-checks-5` |
| static IR drop | lane 0.4%, top 2.0% | lane 0.342% VSS; top 1.044% VDD and 0.865% VSS with the lanes' power | `lane-signoff-6`, `top-signoff-11` |
| IR at 1.25 times full load, both levels | 3% per rail | 1.65% VDD, 1.56% VSS (top at its worst lane plus that lane's own, an estimate) | `power-report-6` |
| power on the workload (typical) | | 238.9 mW: 213.1 mW of cells and 25.8 mW of SRAM at the specification's figures (an estimate) | `power-report-6` |
| idle power | at most 15% of full load | 0.9% of 213.1 mW | `power-ratio-7` |
| partial-load power | at most 40% of full load | 34.4% (two of six lanes busy) | `power-ratio-7` |
| flat timing | slack at least 0, slew at most 320 ps on the lanes' edge nets | SS setup +12.9 ps, hold +10.4 ps; FF hold +4.8 ps; shift meets timing; edge slew 2 pins over (miss) | `flat-timing-10` |
| four-state reset of the routed netlists | no control output unknown | 0 violations in 1,730 cycles | `project-checks-5` |
| scan chains | every chain intact | lane 4, top 28 with the lanes' | `project-checks-5` |
| memory BIST on the routed netlists | every memory passes; a planted fault is reported at its lane and memory | passes in 2,584 core cycles; three planted faults reported | `project-checks-5` |
| coverage | 90% of lines and branches | lane 99.7% and 99.7%; top 99.3% and 98.8% | `lane-signoff-6`, `top-signoff-11` |
| mutants | 26 of 30, and 14 of 20 in control | lane 28 of 30 and 16 of 20; top 24 of 30 (open) and 20 of 20 | `lane-signoff-6`, `top-signoff-11` |
| clock tree | slew at clock pins and port register skew within sign-off's limits | lane passes; top passes: clock-pin slew 43.6 ps at TT, port registers within 40.6 ps of the mean on `core_clk` (47.05) and 30.2 ps on `axil_clk` (94.1) at SS | `lane-signoff-6`, `top-signoff-11` |

As built, the block holds 629,139 standard cells besides fill, tap and decap
cells: six lanes of 96,514 and 50,055 in the top, with 24 SRAM macros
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
is asserted (`f800937`, run `reset-xcheck-1`). The top's synthesis script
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
| `make signoff` | every level from a clean build to GDS, then `signoff run` at each level and the project's own checks, three steps at a time (`SIGNOFF_JOBS`); `SIGNOFF_RECORD=--record` records both levels' figures |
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
on 15 cores from a clean clone (`ci-12`, 21 minutes). `.ci/run` calls it.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run. Every stage follows the contents of its
inputs, so a changed script rebuilds its stage and everything after it.
To make views, timing sessions or the hand-off from a database that is
known to be current, name its final GDS (or the views' abstracts) with
make's `-o` option, as the runs `top-eco-4` and `handoff-3` to `handoff-5`
and the layout pictures of `top-eco-6` and `top-eco-8` did.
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
