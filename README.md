# Nias-CQE

The Nias-CQE is the STARK constraint and quotient evaluator of the proof
accelerator. It takes the low-degree extension of a trace as a stream of
256-bit rows from the NTT engine, evaluates the compiled constraint set on
every row and its successor, folds the values with challenge powers in the
degree-4 extension of p = 2^31 - 2^27 + 1, multiplies by the inverse
zerofier and streams 128-bit quotients to the hash engine. It is built in
ASAP7 at 1.0625 GHz as a top `cqe` over `LANES` = 6 hardened lane
partitions `cqe_lane`.

<img src="doc/figures/cqe.png" alt="Routed top cqe with six lanes, run top-eco-2" width="420">

*The routed block (run `top-eco-2`): six lanes, each with its four SRAMs
in a column on the west edge, under the band of the top's logic along the
north edge, with the 40 x 40 um keep-out a third of the way in.*

**Status: not signed off, and not released.** Release 1.0 waits for the
closure below to land. The routed databases that carry sign-off figures
are still the lane of `lane-eco-1` and the top of `top-eco-2`, and the
table gives their figures where nothing newer was measured.

Since then the causes of the top's misses were fixed in the RTL and the
flow, and a new top has been built from synthesis through global route
(`top-route-4`, commit `7152451`): no overflow, setup -3.6 ps at SS on one
endpoint (against -148.5 ps for the old flow at the same stage), hold
+7.9 ps. Every clock-gate enable now comes from registers (the gather
gates' job setup and the stage gates' reset hold are registered at each
tap), the AXI4-Lite requests are registered at the south pins, the ECO
rounds' tree fixes sit in placement and the clock tree, the scan chains
follow the clock branches with 92 lock-up latches, and the top keeps its
state encodings in synthesis. Its detailed routing converged to no marker
in 1 h 20 min, and its extracted timing before any ECO misses by 24.8 ps
at SS and 3.2 ps of hold at FF on a few data paths (`top-route-4`). The
top's ECO round, its views and both levels' sign-off runs are the next
work. Buffers at the far loads
fix the lane's FF slew limit (`lane-eco-2`), but their route left
corner-spacing markers (`lane-eco-3`), so the flow still gives the lane of
`lane-eco-1`.

Open items stand in `signoff/pending` with their figures: the top's setup
and slew (on `top-eco-2`), the top's RTL comparison (all outputs now match
on the new synthesis, `rtl-top-1`; the last difference is fixed in the RTL
and waits for the routed build), the mutation bar (24 of 30 against 26:
two survivors only hold clock gates open, and four change no port in any
legal run, `mut-top-2`), flat timing (on `top-eco-2`; the lane views' late
arcs are now covered by a margin in the top's repair, `flat-timing-4`),
the lane's routing after its slew ECO, and `levels`, which needs a passing
lane run.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate at 16 terms | at most 34.0 lane cycles a row | 34.000 | `signoff` bench, run `workload` |
| core clock, setup at SS with 5% OCV | 941 ps, slack at least 0 | lane +35.1 ps; top -91.1 ps on 3 endpoints (routed, old RTL); new top -3.6 ps on 1 endpoint at global route | `lane-signoff-4`, `top-signoff-3`, `top-route-4` |
| hold at SS and FF | slack at least 0 | lane +4.3 ps at FF; top passes in both modes (routed, old RTL); new top +7.9 ps at global route | `lane-signoff-4`, `top-signoff-3`, `top-route-4` |
| lane cells | 172,000 (86,000 planned) | 85,664 synthesized, 96,512 at global route | `lane-final-3` |
| top cells | 72,000 (36,000 planned) | 36,254 synthesized, 49,716 at global route | `top-route-4` |
| lane count | 6 to 8, nearest 248,000 cells in all | 6 | `lane-gpl-2` |
| lane utilization | 54% | 53.5% routed | `lane-final-3` |
| die area | lane 31,400 um2, top 250,000 um2 | lane 31,368 um2, top 249,830 um2 (632.0 x 395.3 um, 1.599:1) | `lane-final-3`, `top-route-4` |
| channels between lanes | at most 12 um | 12 um | `top-gpl-2` |
| SLVT share | at most 25% of cells | lane 1.8%, top 1.5% | `lane-eco-1`, `top-eco-2` |
| static IR drop | lane 0.4%, top 2.0% | lane 0.342%; top 1.73% VSS, 1.07% VDD with the lanes' power | `lane-signoff-4`, `top-signoff-3` |
| IR at 1.25 times full load, both levels | 3% per rail | 1.65% VDD, 1.56% VSS (top at its worst lane plus that lane's own) | `power-report-1` |
| power on the workload (typical) | | 239.7 mW: 213.1 mW of cells and 26.6 mW of SRAM at the specification's figures (an estimate) | `power-report-1` |
| idle power | at most 15% of full load | 0.9% of 213.1 mW | `power-report-1` |
| partial-load power | at most 40% of full load | 34.3% (two of six lanes busy) | `power-report-1` |
| flat timing | slack at least 0 | func SS setup -91.1 ps; FF hold -2.6 ps (old routed top) | `flat-timing-3` |
| scan chains | every chain intact | lane 4, top 28 with the lanes' (73,725 flops) | `scan-shift-top-1` |
| memory BIST on the routed netlists | every memory passes; a planted fault is reported at its lane and memory | passes; three planted faults reported | `bist-gate-1` |
| coverage | 90% of lines and branches | passed at both levels | `mut-top-1`, `lane-signoff-3` |
| mutants | 26 of 30, and 14 of 20 in control | top 24 of 30 (pending); lane passed | `mut-top-2`, `lane-signoff-3` |
| clock tree | slew at clock pins and port register skew within the SDC limits | passes at both levels | `top-signoff-3`, `lane-signoff-3` |

The RTL was frozen at commit `ec1790d`. After it, an RTL change needs a
reason from a report, a review or a failing test. The changes since then
are in the top only: a zinv table entry that was never written (`831c876`,
run `top-gpl-2`), and clock-gate enables and stream controls taken from
registers, with x4 lane gates (`e5d34d4` and `1074af8`, runs `top-cts-2` to
`top-cts-10`); the gather gates' job setup registered at each tap and the
AXI4-Lite request slices (`ab0f04f`, run `top-signoff-3`); the write
response from one register (`c13846d`, run `rtl-top-1`); and the stage
gates' reset hold registered at each tap (`7152451`, run `top-route-3`). The lane is 94.6 x 331.6 um, the die 632.0 x 395.3 um
(1.60:1), and the routed lane is at 53.5% utilization (run `lane-final-3`).

## Building and testing

The project needs the machine's tools on `PATH`: `signoff` (the sign-off
command, which judges every level), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 12 or later, OpenROAD and Python 3.11.

| command | what it does |
|---|---|
| `make ci` | the test command of CI (below) |
| `make lane-gpl`, `make top-gpl` | each level through global placement, with its checks |
| `make lane-final`, `make top-final` | each level to GDS and views, through the lane's Vt-swap ECO (`make lane-eco`) and the top's ECO round on its routed database |
| `make handoff` | the hand-off views of both levels with their manifest (`make handoff-faults` plants faults in a copy) |
| `make top-eco-timing` | the top's routed database and its ECO round's result timed in both modes at SS and FF, a session each |
| `make signoff` | every level from a clean build to GDS, then `signoff run` at each level and the project's own checks |
| `python3 model/test_cqe_model.py` | the reference model's tests |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane's flow through global
placement with its floorplan checks, `signoff run --early` at both levels,
the reference model's tests, the four-state reset simulation and the scan
shift bench on its broken-chain and stuck lock-up latch cases, which must
fail on those chains, and
closes with a line such as `7 passed, 0 failed`. It took 24 minutes on 15
cores from a clean clone, beside a routing run. `.ci/run` calls it.

Make `build/` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run. Every result is rebuilt from committed
files.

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
