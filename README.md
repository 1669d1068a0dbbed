# Nias-CQE

The Nias-CQE is the STARK constraint and quotient evaluator of the proof
accelerator. It takes the low-degree extension of a trace as a stream of
256-bit rows from the NTT engine, evaluates the compiled constraint set on
every row and its successor, folds the values with challenge powers in the
degree-4 extension of p = 2^31 - 2^27 + 1, multiplies by the inverse
zerofier and streams 128-bit quotients to the hash engine. It is built in
ASAP7 at 1.0625 GHz as a top `cqe` over `LANES` = 6 hardened lane
partitions `cqe_lane`.

<img src="doc/figures/cqe.png" alt="Routed top cqe with six lanes, run top-eco-6" width="420">

*The routed block (run `top-eco-6`): six lanes, each with its four SRAMs
in a column on the west edge, under the band of the top's logic along the
north edge, with the 40 x 40 um keep-out a third of the way in.*

**Status: the lane is signed off; the top passes every sign-off check but
one, which stays open on a `tool:` row, so the block is not signed off and
not released.** The lane's whole sign-off run is a SIGNOFF PASS
(`lane-signoff-6`, commit `c89ed48`, on the lane that is delivered). The
top's whole sign-off run on the delivered top, `top-signoff-10` (commit
`048690e`), is SIGNOFF OPEN: 28 checks pass, among them slack, clocks,
electrical, ir, rtl, equiv, gatesim, lvs and drc, and `mutants` is open
with its row in `signoff/pending`:

- `mutants` is open at 24 of 30 against 26 (`tool:` row `cqe:mutants`).
  Two survivors only hold a clock gate open, which the command's own rule
  for power-saving enables would set aside, but its proofs run under a
  fixed 20 s CPU limit at every `patience` setting and end undecided
  (`mut-top-3`, at patience 200). The other four change nothing that the
  ports can see in any legal run (`mut-top-2`). The bench may not reach
  inside the design.

`clocks` and `electrical`, which failed or were open on the previous top
(`top-signoff-9`, `top-eco-5`), pass on this one. The ECO round on the
routed database now moves late port registers, or the repeater above a
group of them, up their own clock branch and delays the early ones, and
puts a repeater halfway along long wires into cell inputs (`top-eco-6`):
the port register spread at SS went from +98.0 ps to 43.1 ps on
`core_clk` (bound 47.05 ps) and from +153.5 ps to 31.9 ps on `axil_clk`
(bound 94.1 ps), and no pin is over the 0.32 ns slew limit.

Every project check passes on the delivered databases (`project-checks-4`):
the memory BIST, the four-state reset simulation, both scan shifts, the
SLVT shares, the outline, flat timing, the power ratios and the power
report.

The delivered top was built by the committed flow through make from
synthesis to its views (`top-route-6`, `top-eco-6`): synthesis to routing
by the flow of commits `a07ee64` to `e828dc9`, the ECO rounds by that of
`4caa472`.
Release 1.0 is not declared: `mutants` is open at the top, and
`make signoff` has not run from a clean checkout (the whole flow of both
levels takes longer than a working session here).

Known weaknesses, found by the runs and probes named:

- Thin margins on the delivered top (`top-signoff-10`): the slew at
  `place10167/Y` is 319.7 ps against 320 ps at SS; `lane_rst_n[4]` is
  43.1 ps after the `core_clk` port registers' mean against 47.05 ps
  (the flow's extraction read 21.4 ps, `top-eco-6`); hold at FF is
  +1.1 ps (+3.4 ps on `top-eco-5`).
- The lanes' timing views carry no slew limit on their inputs, so no
  check bounds the edges that the top brings to the lane pins: 35 lane
  input pins read over 320 ps at SS in the flow's extraction, the worst
  553.8 ps at `gen_lane[0].u_lane/scan_in[1]` and 531.8 ps at lane 0's
  `cfg_sel` (a probe of `top-eco-6`; 33 pins on `top-eco-5`). The lane
  was signed off with a BUFx4 at each input. Flat timing times these paths
  with their real edges and passes; the slew inside the lane behind such a
  pin was not read. The ECO round's repeater edit leaves block pins out: a
  round that took them too (`top-eco-7`, not delivered) brought the lane
  pins to 7 over 320 ps (worst 385.0 ps), but its reroute left two deal
  stage data inputs at 483 and 373 ps whose drivers have no SLVT variant,
  which the round's repair, blind to the wires of the nets that it builds,
  cannot foresee. A slew check after the reroute with a local repair is
  the next step.
- The cause of the late `axil_clk` branch is still in the tree step: its
  detour guard pulls a branch buffer towards its loads' centre, away from a
  far branch (`top-route-6`). The ECO round repairs the result with one
  moved repeater and delay buffers (89 in all, for the early port
  registers of both clocks); the tree step was not run again.
- The ECO round took 738 hold buffers (516 on `top-eco-5`).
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
| sustained rate at 16 terms | at most 34.0 lane cycles a row | 34.000 | `top-signoff-10` bench, run `workload` |
| core clock, setup at SS with 5% OCV | 941 ps, slack at least 0 | lane +35.1 ps; top +15.4 ps | `lane-signoff-6`, `top-signoff-10` |
| hold at SS and FF | slack at least 0 | lane +4.8 ps at FF; top +1.1 ps at FF | `lane-signoff-6`, `top-signoff-10` |
| slew at every pin | at most 0.32 ns | lane passes; top passes, worst 319.7 ps at SS (the lanes' input pins carry no limit, see above) | `lane-signoff-6`, `top-signoff-10` |
| lane cells | 172,000 (86,000 planned) | 85,664 synthesized, 96,514 placed | `lane-signoff-6` |
| top cells | 72,000 (36,000 planned) | 35,971 synthesized, 49,753 placed | `top-signoff-10`, `project-checks-4` |
| lane count | 6 to 8, nearest 248,000 cells in all | 6 | `lane-gpl-2` |
| lane utilization | 54% | 53.5% routed | `lane-signoff-6` |
| die area | lane 31,400 um2, top 250,000 um2 | lane 31,368 um2, top 249,823 um2 (632.0 x 395.3 um, 1.599:1) | `lane-signoff-6`, `top-signoff-10` |
| channels between lanes | at most 12 um | 12 um | `top-gpl-2` |
| SLVT share | at most 25% of cells | lane 1.8%, top 1.2% | `project-checks-4` |
| static IR drop | lane 0.4%, top 2.0% | lane 0.342% VSS; top 1.044% VDD and 0.865% VSS with the lanes' power | `lane-signoff-6`, `top-signoff-10` |
| IR at 1.25 times full load, both levels | 3% per rail | 1.65% VDD, 1.56% VSS (top at its worst lane plus that lane's own, an estimate) | `power-report-5` |
| power on the workload (typical) | | 238.9 mW: 213.1 mW of cells and 25.8 mW of SRAM at the specification's figures (an estimate) | `power-report-5` |
| idle power | at most 15% of full load | 0.9% of 213.0 mW | `power-ratio-6` |
| partial-load power | at most 40% of full load | 34.4% (two of six lanes busy) | `power-ratio-6` |
| flat timing | slack at least 0 | SS setup +15.4 ps, hold +10.4 ps; FF hold +1.1 ps; shift passes | `flat-timing-8` |
| four-state reset of the routed netlists | no control output unknown | 0 violations in 1,730 cycles | `project-checks-4` |
| scan chains | every chain intact | lane 4, top 28 with the lanes' | `project-checks-4` |
| memory BIST on the routed netlists | every memory passes; a planted fault is reported at its lane and memory | passes in 2,584 core cycles; three planted faults reported | `project-checks-4` |
| coverage | 90% of lines and branches | lane 99.7% and 99.7%; top 99.3% and 98.8% | `lane-signoff-6`, `top-signoff-10` |
| mutants | 26 of 30, and 14 of 20 in control | lane 28 of 30 and 16 of 20; top 24 of 30 (open) and 20 of 20 | `lane-signoff-6`, `top-signoff-10` |
| clock tree | slew at clock pins and port register skew within the SDC limits | lane passes; top passes: clock-pin slew 40.9 ps at TT, port registers within 43.1 ps of the mean on `core_clk` (47.05) and 31.9 ps on `axil_clk` (94.1) at SS | `lane-signoff-6`, `top-signoff-10` |

As built, the block holds 628,837 standard cells besides fill, tap and decap
cells: six lanes of 96,514 and 49,753 in the top, with 24 SRAM macros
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
| `make lane-final`, `make top-final` | each level to GDS and views, through the lane's ECO (`make lane-eco`: Vt swaps and slew buffers) and the top's two ECO rounds on its routed database (repair with a full reroute, then Vt swaps) |
| `make handoff` | the hand-off views of both levels with their manifest (`make handoff-faults` plants faults in a copy) |
| `make top-eco-timing` | the top's routed database and its ECO round's result timed in both modes at SS and FF, a session each |
| `make signoff` | every level from a clean build to GDS, then `signoff run` at each level and the project's own checks |
| `make project-checks` | the project's own checks alone, on the final results as they stand (`PROJECT_CHECK_NAMES="flat_timing power_ratio"` picks some by name, so that groups can run side by side) |
| `make clock-figures` | the clocking note's figures of the final top, one timing session a corner |
| `python3 model/test_cqe_model.py` | the reference model's tests |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane's flow through global
placement with its floorplan checks, `signoff run --early` at both levels,
the reference model's tests, the four-state reset simulation and the scan
shift bench on its broken-chain and stuck lock-up latch cases, which must
fail on those chains, and
closes with a line such as `7 passed, 0 failed`. It took about 20 minutes
on 15 cores from a clean clone, beside the top's sign-off run (`ci-8`). `.ci/run` calls it.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run. Every stage follows the contents of its
inputs, so a changed script rebuilds its stage and everything after it.
To make views, timing sessions or the hand-off from a database that is
known to be current, name its final GDS (or the views' abstracts) with
make's `-o` option, as the runs `top-eco-4` and `handoff-3` to `handoff-5`
and the layout picture of `top-eco-6` did. The lane in the build cache of these runs was built with another
work path in its settings stamp, so a lane target (or `make handoff`
without `-o` on the lane's abstract) rebuilds the lane from its
floorplan: a first start of `handoff-4` did so, and was stopped at the
lane's tree step with the lane's final databases and views untouched.
Note that the floorplan stage's stamp includes `1_synth.sdc`, and
`write_sdc` does not always write its derate lines in the same order, so
a rerun of synthesis can rebuild a level whose netlist did not change.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review, clocking note, integration notes |
| `rtl/` | SystemVerilog: `top/`, `lane/`, `common/` |
| `tb/` | the self-checking top-level testbench and its run list |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl by level, synthesis script |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | the run table and a record of each run that decided something |
