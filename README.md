# Nias-CQE

The Nias-CQE is the STARK constraint and quotient evaluator of the proof
accelerator. It takes the low-degree extension of a trace as a stream of
256-bit rows from the NTT engine, evaluates the compiled constraint set on
every row and its successor, folds the values with challenge powers in the
degree-4 extension of p = 2^31 - 2^27 + 1, multiplies by the inverse
zerofier and streams 128-bit quotients to the hash engine. It is built in
ASAP7 at 1.0625 GHz as a top `cqe` over `LANES` = 6 hardened lane
partitions `cqe_lane`.

<img src="doc/figures/cqe.png" alt="Routed top cqe with six lanes, run top-eco-3" width="420">

*The routed block (run `top-eco-3`): six lanes, each with its four SRAMs
in a column on the west edge, under the band of the top's logic along the
north edge, with the 40 x 40 um keep-out a third of the way in.*

**Status: the lane is signed off, the top is not, and the block is not
released.** The lane's whole sign-off run is a SIGNOFF PASS
(`lane-signoff-5`, commit `3909531`). The top is being rebuilt: the
committed RTL and flow (commit `f800937` onwards) give a new top whose
request toggles clear in core reset and whose tree step copies no clock
gate and balances every port register that sign-off judges. It is routed
to no marker (`top-route-5`), and its ECO round had not finished when
these figures were written. The last whole sign-off run of a top is
`top-signoff-5` on the old top (commit `3909531`), SIGNOFF FAIL with 23
checks passing. On the new top before its ECO round, part of sign-off
(`top-signoff-7`, not recorded) and the project's reset check show:

- `exceptions` and `constrained` pass: the lock-up latch exceptions now
  name the scan inputs that the latches reach, and match their paths;
- the port registers pass the `clocks` bound at every corner; clock-pin
  slew at TT misses on 56 pins, worst 106.4 ps at a lock-up latch, against
  60 ps, because the tree step's leaf split groups a leaf's pins by x alone
  and left a column of sinks 142 um tall on one buffer, row `cqe:clocks`;
- the four-state reset simulation of the routed netlists passes
  (`reset-xcheck-2`, 0 violations in 1,730 cycles), where `reset-xcheck-1`
  had left `trace_tready` unknown; the row `reset_xcheck` stays until the
  final netlists pass in a whole run;
- the RTL comparison still fails on 236 registers with no copied gate: it
  pairs the RTL's `load_select` with no netlist register, and the registers
  that read it follow; the earlier attribution to the copied gates is
  withdrawn, row `cqe:rtl`;
- slew misses on 171 pins at SS before the ECO round's repair, row
  `cqe:electrical`;
- the top's mutation bar, 24 of 30 against 26, unchanged with the new RTL,
  row `cqe:mutants`;
- flat timing has not run on the new top (row `flat_timing`); its repair
  keeps 25 ps of setup at every lane input for the miss of `flat-timing-5`.

Release 1.0 is not declared: the top is open, and `make signoff` has not
been run from a clean checkout. The new top's ECO round, views, whole
sign-off and project checks come next.

The figures below were measured on the old top's final databases, commit
`3909531` (RTL of `7152451`), each by the run named beside it in `runs/`,
except the lane count and the channel width, which were fixed at
`lane-gpl-2` and `top-gpl-2` and have not changed since.

| target | limit | measured | run |
|---|---|---|---|
| sustained rate at 16 terms | at most 34.0 lane cycles a row | 34.000 | `lane-signoff-5` bench, run `workload` |
| core clock, setup at SS with 5% OCV | 941 ps, slack at least 0 | lane +35.1 ps; top +4.0 ps | `lane-signoff-5`, `top-signoff-5` |
| hold at SS and FF | slack at least 0 | lane +4.8 ps at FF; top +0.8 ps at FF | `lane-signoff-5`, `top-signoff-5` |
| lane cells | 172,000 (86,000 planned) | 85,664 synthesized, 96,514 placed | `lane-signoff-5` |
| top cells | 72,000 (36,000 planned) | 36,254 synthesized, 50,389 placed | `top-signoff-5` |
| lane count | 6 to 8, nearest 248,000 cells in all | 6 | `lane-gpl-2` |
| lane utilization | 54% | 53.5% routed | `lane-signoff-5` |
| die area | lane 31,400 um2, top 250,000 um2 | lane 31,368 um2, top 249,830 um2 (632.0 x 395.3 um, 1.599:1) | `lane-signoff-5`, `top-signoff-5` |
| channels between lanes | at most 12 um | 12 um | `top-gpl-2` |
| SLVT share | at most 25% of cells | lane 1.8%, top 0.8% | `project-checks-1` |
| static IR drop | lane 0.4%, top 2.0% | lane 0.342% VSS; top 1.45% VSS, 1.04% VDD with the lanes' power | `lane-signoff-5`, `top-signoff-5` |
| IR at 1.25 times full load, both levels | 3% per rail | 1.65% VDD, 1.56% VSS (top at its worst lane plus that lane's own, an estimate) | `power-report-2` |
| power on the workload (typical) | | 238.9 mW: 213.1 mW of cells and 25.8 mW of SRAM at the specification's figures (an estimate) | `power-report-2` |
| idle power | at most 15% of full load | 0.9% of 213.1 mW | `power-report-2` |
| partial-load power | at most 40% of full load | 34.3% (two of six lanes busy) | `power-report-2` |
| flat timing | slack at least 0 | func SS setup -21.2 ps on 1 endpoint; hold at FF +0.8 ps; shift passes | `flat-timing-5` |
| four-state reset of the routed netlists | no control output unknown | old top fails: `trace_tready` unknown after reset; new top's routed netlist (before its ECO) passes, 0 violations in 1,730 cycles | `reset-xcheck-1`, `reset-xcheck-2` |
| scan chains | every chain intact | lane 4, top 28 with the lanes' | `project-checks-1` |
| memory BIST on the routed netlists | every memory passes; a planted fault is reported at its lane and memory | passes; three planted faults reported | `bist-gate-2` |
| coverage | 90% of lines and branches | lane 99.7% and 99.7%; top 99.3% and 98.8% | `lane-signoff-5`, `top-signoff-5` |
| mutants | 26 of 30, and 14 of 20 in control | lane 28 of 30 and 16 of 20; top 24 of 30 (open) and 20 of 20 | `lane-signoff-5`, `top-signoff-5` |
| clock tree | slew at clock pins and port register skew within the SDC limits | lane passes; top misses both (`cqe:clocks`) | `lane-signoff-5`, `top-signoff-5` |

As built, the block holds 629,473 standard cells besides fill, tap and decap
cells: six lanes of 96,514 and 50,389 in the top, with 24 SRAM macros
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
is asserted (`f800937`, run `reset-xcheck-1`).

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
| `make project-checks` | the project's own checks alone, on the final results as they stand |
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
