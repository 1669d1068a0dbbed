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

**Status: not signed off.** Both levels are routed to GDS with hand-off
views and no routing marker, and both have had a whole `signoff` run. The
lane (`lane-final-3` with the Vt swaps of `lane-eco-1`, run
`lane-signoff-3`) passes 25 checks, and its IR share and one FF slew limit
stay open. The top took two ECO rounds on its routed database
(`top-eco-1`, `top-eco-2`) for the clock tree, the scan clock muxes, port
register skew, slew and hold. Its whole run after the first round
(`top-signoff-2`) and the timing, layout and power parts after the second
(`top-signoff-3`, `top-signoff-4`, DRC on its own) pass every check but
these: setup misses by 91 ps on three paths (the gather gates of the outer
taps, whose enable decodes the sequencer's state, and one long AXI4-Lite
input), seven pins exceed the slew limit, the RTL comparison fails on a
state machine that synthesis recoded, the mutation bar misses by one, and
the lane's own run is not a pass. The table gives each target with the best measured figure and the run
that made it. Open items stand in `signoff/pending` with their figures.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate at 16 terms | at most 34.0 lane cycles a row | 34.000 | `signoff` bench, run `workload` |
| core clock, setup at SS with 5% OCV | 941 ps, slack at least 0 | lane +35.1 ps; top -91.1 ps on 3 endpoints after two ECO rounds (-135.0 ps on 9 before) | `lane-signoff-3`, `top-signoff-3`, `top-route-2` |
| hold at SS and FF | slack at least 0 | lane +4.3 ps at FF; top passes in both modes | `lane-signoff-3`, `top-signoff-3` |
| lane cells | 58,000 (29,000 planned) | 85,664 synthesized, 96,512 at global route | `lane-final-3` |
| top cells | 32,000 (16,000 planned) | 36,036 synthesized, 51,017 after the ECO rounds | `top-gpl-2`, `top-eco-2` |
| lane count | 6 to 8, nearest 248,000 cells in all | 6 | `lane-gpl-2` |
| lane utilization | 54% | 53.5% routed | `lane-final-3` |
| die aspect ratio | 1.6:1 | 1.599 (632.0 x 395.3 um) | `top-route-2` |
| channels between lanes | at most 12 um | 12 um | `top-gpl-2` |
| SLVT share | at most 25% of cells | lane 1.8%, top 1.5% | `lane-eco-1`, `top-eco-2` |
| static IR drop | lane 0.3%, top 2.1% | lane 0.35% VSS, 0.33% VDD; top 1.73% VSS, 1.07% VDD with the lanes' power | `lane-signoff-3`, `top-signoff-3` |
| power on the workload (typical) | | 263.6 mW in all: six lanes at 41.6 mW and the top's own 13.6 mW | `top-signoff-3`, `lane-signoff-3` |
| idle power | at most 15% of full load | 0.9% of 213.0 mW | `power-ratio-2` |
| partial-load power | at most 40% of full load | 34.3% (two of six lanes busy) | `power-ratio-2` |
| flat timing | slack at least 0 | func SS setup -91.1 ps; FF hold -2.6 ps; hold into the lanes +102.2 ps (SS), +26.4 ps (FF) | `flat-timing-3` |
| scan chains | every chain intact | lane 4, top 28 with the lanes' (73,725 flops) | `scan-shift-top-1` |
| coverage | 90% of lines and branches | passed at both levels | `signoff` coverage |
| mutants | 26 of 30, and 14 of 20 in control | top 25 and 20 (one power-only survivor, pending); lane passed | `top-signoff-2`, `lane-signoff-3` |
| clock tree | slew at clock pins and port register skew within the SDC limits | passes at both levels | `top-signoff-3`, `lane-signoff-3` |

The RTL was frozen at commit `ec1790d`. After it, an RTL change needs a
reason from a report, a review or a failing test. The changes since then
are in the top only: a zinv table entry that was never written (`831c876`,
run `top-gpl-2`), and clock-gate enables and stream controls taken from
registers, with x4 lane gates (`e5d34d4` and `1074af8`, runs `top-cts-2` to
`top-cts-10`). The lane is 94.6 x 331.6 um, the die 632.0 x 395.3 um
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
| `make lane-final`, `make top-final` | each level to GDS and hand-off views, through the lane's Vt-swap ECO (`make lane-eco`) and the top's two ECO rounds on its routed database |
| `make top-eco-timing` | the top's routed database and each ECO round's result timed in both modes at SS and FF, a session each |
| `make signoff` | every level from a clean build to GDS, then `signoff run` at each level and the project's own checks |
| `python3 model/test_cqe_model.py` | the reference model's tests |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane's flow through global
placement with its floorplan checks, `signoff run --early` at both levels,
the reference model's tests, the four-state reset simulation and the scan
shift bench on its broken-chain case, which must fail on that chain, and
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
