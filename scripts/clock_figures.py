#!/usr/bin/env python3
"""Clock figures of the routed top at SS, FF and TT, an openroad session for each corner."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = ROOT / "scripts" / "clock_figures.tcl"
CORNERS = {"slow": "ss", "fast": "ff", "typical": "tt"}
PARALLEL_SESSIONS = 2
SESSION_LIMIT_S = 1200
FIGURE = re.compile(r"^(\w+) (-?\d+(?:\.\d+)?)$")

SUMMARY = ("count", "min", "max", "mean")
EVERY_CORNER = (
    ["registers", "registers_not_on_one_clock", "lanes", "clock_pin_slew_worst", "clock_pin_slew_over_60ps"]
    + [f"{clock}_insertion_{side}_{part}" for clock in ("core_clk", "axil_clk") for side in ("late", "early")
       for part in SUMMARY]
    + [f"{pins}_clk_late_{part}" for pins in ("root_gate", "lane_gate", "lane_pin", "stage_gate") for part in SUMMARY]
    + [f"{clock}_port_{part}" for clock in ("core_clk", "axil_clk") for part in ("count", "mean", "early", "late")]
)
SLOW_ONLY = ["clock_gates", "clock_gate_copies", "scan_chains", "lockup_latches_on_chains", "lockup_latch_instances"]


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--lane-views", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    return parser.parse_args()


def start_session(corner, options):
    environment = dict(os.environ, CQE_CORNER=corner, CQE_OUTPUT=str(options.output),
                       CQE_ODB=str(options.odb.resolve()), CQE_SPEF=str(options.spef.resolve()),
                       CQE_SDC=str(options.sdc.resolve()), CQE_LANE_VIEWS=str(options.lane_views.resolve()),
                       CQE_PLATFORM=str(options.platform))
    log = open(options.output / f"session_{corner}.log", "w")
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(SESSION_SCRIPT)]
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    return process, log, time.monotonic()


def run_sessions(options):
    waiting = list(CORNERS)
    running = {}
    stopped = set()
    failed = []
    while waiting or running:
        while waiting and len(running) < PARALLEL_SESSIONS:
            corner = waiting.pop(0)
            running[corner] = start_session(corner, options)
        pid, status, usage = os.wait4(-1, os.WNOHANG)
        if pid == 0:
            for corner, (process, _, started) in running.items():
                if time.monotonic() - started > SESSION_LIMIT_S and corner not in stopped:
                    print(f"clock_figures: session {corner} stopped after {SESSION_LIMIT_S} s")
                    process.kill()
                    stopped.add(corner)
            time.sleep(1)
            continue
        corner = next(name for name, (process, _, _) in running.items() if process.pid == pid)
        process, log, started = running.pop(corner)
        process.returncode = os.waitstatus_to_exitcode(status)
        log.close()
        print(f"clock_figures: session {corner} ended with {process.returncode} after "
              f"{time.monotonic() - started:.0f} s, peak {usage.ru_maxrss / 2**20:.2f} GB")
        if process.returncode != 0:
            failed.append(corner)
    if failed:
        for corner in failed:
            log = options.output / f"session_{corner}.log"
            errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")]
            print(f"clock_figures: session {corner}: {errors[-1] if errors else 'no error line'} (log {log})")
        raise Failure(f"{len(failed)} of {len(CORNERS)} sessions failed ({', '.join(failed)})")


def read_figures(corner, options):
    path = options.output / f"figures_{corner}.txt"
    if not path.is_file():
        raise Failure(f"the {corner} session wrote no figures ({path})")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = FIGURE.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")
        figures[match.group(1)] = float(match.group(2))
    expected = EVERY_CORNER + (SLOW_ONLY if corner == "slow" else [])
    missing = [name for name in expected if name not in figures]
    if missing:
        raise Failure(f"{path} lacks {len(missing)} figures, the first {missing[0]}")
    return figures


def ps(value):
    return f"{value:.1f}"


def spread(figures, clock):
    return (f"{figures[clock + '_port_count']:,.0f} registers, mean {ps(figures[clock + '_port_mean'])} ps, "
            f"{ps(figures[clock + '_port_early'])} / +{ps(figures[clock + '_port_late'])} ps")


def span(figures, name):
    return f"{ps(figures[name + '_min'])} to {ps(figures[name + '_max'])} ps"


def table_rows(ss, ff, tt):
    chains = sorted(int(name.split("_")[2]) for name in ss if re.fullmatch(r"scan_chain_\d+_flops", name))
    gates = sorted((name[len("clock_gates_"):], count) for name, count in ss.items()
                   if name.startswith("clock_gates_"))
    rows = []
    for clock in ("core_clk", "axil_clk"):
        name = f"{clock}_insertion_late"
        rows.append((f"{clock} registers, insertion at SS",
                     f"{span(ss, name)}, mean {ps(ss[name + '_mean'])} ps, {ss[name + '_count']:,.0f} registers"))
    rows.append(("earliest core_clk register at FF", f"{ps(ff['core_clk_insertion_early_min'])} ps"))
    rows.append(("root gate clock pin at SS", f"{ps(ss['root_gate_clk_late_max'])} ps"))
    rows.append(("lane gate clock pins at SS", span(ss, "lane_gate_clk_late")))
    rows.append(("lane core_clk pins at SS", span(ss, "lane_pin_clk_late")))
    rows.append(("stage gate clock pins at SS", span(ss, "stage_gate_clk_late")))
    for clock in ("core_clk", "axil_clk"):
        rows.append((f"{clock} port registers at SS", spread(ss, clock)))
        rows.append((f"{clock} port registers at FF", spread(ff, clock)))
    rows.append(("clock gates of the top",
                 f"{ss['clock_gates']:.0f} ({', '.join(f'{count:.0f} {cell}' for cell, count in gates)}), "
                 f"{ss['clock_gate_copies']:.0f} copies"))
    rows.append(("top scan chains, flops", " / ".join(f"{ss[f'scan_chain_{bit}_flops']:,.0f}" for bit in chains)))
    rows.append(("lock-up latches on the chains",
                 f"{ss['lockup_latches_on_chains']:.0f} ("
                 + " / ".join(f"{ss[f'scan_chain_{bit}_latches']:.0f}" for bit in chains) + ")"))
    rows.append(("register clock-pin slew at TT",
                 f"worst {ps(tt['clock_pin_slew_worst'])} ps, {tt['clock_pin_slew_over_60ps']:.0f} of "
                 f"{tt['registers']:,.0f} pins over 60 ps"))
    return rows


def main():
    options = parse_arguments()
    inputs = [options.odb, options.spef, options.sdc, options.platform / "liberty_suppressions.tcl"]
    inputs += [options.lane_views / f"cqe_lane_{corner}.lib" for corner in CORNERS]
    for path in inputs:
        if not path.is_file():
            raise Failure(f"missing file {path}")
    options.output.mkdir(parents=True, exist_ok=True)
    for stale in ["figures.txt", "table.txt"] + [f"figures_{corner}.txt" for corner in CORNERS]:
        (options.output / stale).unlink(missing_ok=True)

    run_sessions(options)
    figures = {corner: read_figures(corner, options) for corner in CORNERS}
    for corner in CORNERS:
        if figures[corner]["registers_not_on_one_clock"] > 0:
            raise Failure(f"{figures[corner]['registers_not_on_one_clock']:.0f} registers not on exactly one clock "
                          f"at {corner} (log {options.output / f'session_{corner}.log'})")

    with open(options.output / "figures.txt", "w") as channel:
        for corner, tag in CORNERS.items():
            for name, value in figures[corner].items():
                channel.write(f"{tag}_{name} {value:g}\n")

    rows = table_rows(figures["slow"], figures["fast"], figures["typical"])
    width = max(len(label) for label, _ in rows)
    lines = [f"Clock figures of {options.odb}", f"{'figure':{width}s}  value"]
    lines += [f"{label:{width}s}  {value}" for label, value in rows]
    (options.output / "table.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock_figures: figures in {options.output / 'figures.txt'}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as error:
        print(f"clock_figures: FAIL {error}")
        sys.exit(1)
