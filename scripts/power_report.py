#!/usr/bin/env python3
"""Power and static IR drop of cqe on the bench's workload, partial and idle runs."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_ratio as shared  # noqa: E402
from power_ratio import DUT_SCOPE, TESTS, Failure, escape, run  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build"
THREADS = 2

IR_LIMIT_PCT = 3.0
IR_MARGIN = 1.25
FULL = "full125"
DESELECTED_SHARE = 0.05
CLOCK_TOLERANCE = 0.01
LANE_MODULE = "cqe_lane"


def fail(message):
    print(f"FAIL power report not made: {message}")
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        raise Failure(f"missing file: {path}")
    return Path(path).resolve()


def plain(name):
    """A name as both tools agree on it: escapes dropped."""
    return name.replace("\\", "")


# Clocks at their source

def clock_periods(sdc):
    periods = {name: float(period) for period, name in
               re.findall(r"create_clock\s+-name\s+\S+\s+-period\s+([\d.]+).*?\[get_ports\s+(\w+)\]",
                          sdc.read_text())}
    if not periods:
        raise Failure(f"no create_clock on a port in {sdc}")
    return periods


def rising_edges(path, ports):
    """Rising edges of each top port in an activity file, counted in its body."""
    codes = {}
    with open(path, "rb") as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == [b"$var"] and len(fields) >= 5 and fields[4].decode() in ports:
                codes[fields[4].decode()] = fields[3]
            elif fields[:1] == [b"$enddefinitions"]:
                break
        missing = sorted(set(ports) - set(codes))
        if missing:
            raise Failure(f"{path} declares no {', '.join(missing)}")
        patterns = {port: b"\n1" + code + b"\n" for port, code in codes.items()}
        counts = dict.fromkeys(ports, 0)
        carry = b"\n"
        while True:
            block = handle.read(1 << 26)
            if not block:
                break
            data = carry + block
            cut = data.rfind(b"\n")
            for port, pattern in patterns.items():
                counts[port] += data.count(pattern, 0, cut + 1)
            carry = data[cut:]
    return counts


def check_clocks(activities, periods):
    """Every clock must run at its period through each window, idle included."""
    lines = []
    for test, path in activities.items():
        start, end = shared.activity_window(path)
        edges = rising_edges(path, list(periods))
        found = []
        for port, period in periods.items():
            expected = (end - start) * 1000 / period
            if abs(edges[port] - expected) > CLOCK_TOLERANCE * expected:
                plural = "" if edges[port] == 1 else "s"
                raise Failure(f"{port} has {edges[port]} rising edge{plural} in the {test} window, not the "
                              f"{expected:.0f} of a {period:g} ps clock running at its source")
            found.append(f"{port} {edges[port]}")
        lines.append(f"{test}: {end - start:.1f} ns, rising edges {', '.join(found)}")
    return lines


# Timer

def timer_script(libraries, netlists, spefs, sdc, activities, lanes, folder):
    lines = ["puts \"TIME start [clock seconds]\""]
    lines += [f"read_liberty {library}" for library in libraries]
    lines += [f"read_verilog {netlist}" for netlist in netlists]
    lines += ["link_design cqe", f"read_sdc {sdc}", "set_propagated_clock [all_clocks]"]
    for path, spef in spefs:
        lines.append(f"read_spef -path {{{path}}} {spef}" if path else f"read_spef {spef}")
    lines.append("puts \"MACROS [llength [get_cells -hierarchical -filter {is_memory == 1 || is_macro == 1}]]\"")
    lines.append("puts \"TIME setup [clock seconds]\"")
    lines.append("""
# Leaf cells under the current instance, and the enable of each SRAM
proc write_powers {path} {
  set scene [sta::cmd_scene]
  set channel [open $path w]
  foreach instance [get_cells *] {
    set cell [get_property $instance ref_name]
    if {$cell eq "cqe_lane"} {
      continue
    }
    set power [lindex [sta::instance_power $instance $scene] 3]
    puts $channel "$cell $power [get_name $instance]"
    if {[string match fakeram* $cell]} {
      foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin lib_pin_name] eq "ce_in"} {
          puts $channel "ENABLE [get_property $pin activity] [get_name $instance]"
        }
      }
    }
  }
  close $channel
}
""")
    for test, activity in activities.items():
        lines += [f"puts \"BEGIN {test}\"",
                  f"read_vcd -scope {'/'.join(DUT_SCOPE)} {activity}",
                  "report_activity_annotation",
                  "report_power -digits 6",
                  f"puts \"END {test}\"",
                  f"write_powers {folder / f'{test}_top.power'}"]
        for index, lane in enumerate(lanes):
            lines += [f"current_instance {{{escape(lane)}}}",
                      f"write_powers {folder / f'{test}_lane{index}.power'}",
                      "current_instance"]
        lines.append(f"puts \"TIME {test} [clock seconds]\"")
    return "\n".join(lines) + "\n"


def read_powers(path, expected, sram_mw):
    """Standard cells and estimated SRAMs of one level from a timer dump."""
    if not path.is_file():
        raise Failure(f"the timer wrote no {path}")
    cells = {}
    srams = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(" ")
        try:
            if fields[0] == "ENABLE" and len(fields) == 5:
                duty, origin, name = float(fields[2]), fields[3], plain(fields[4])
                if origin != "vcd":
                    raise Failure(f"the enable of {name} has no activity from the run ({origin}), {path}")
                srams[name]["duty"] = duty
                continue
            if len(fields) != 3:
                raise ValueError
            cell, power, name = fields[0], float(fields[1]), plain(fields[2])
        except (IndexError, ValueError, KeyError):
            raise Failure(f"unparsed line {number} of {path}: {line[:80]}")
        if cell in sram_mw:
            srams[name] = {"cell": cell, "duty": None}
        elif cell.startswith("fakeram"):
            raise Failure(f"no specification figure for the SRAM {cell}")
        else:
            cells[name] = power
    if len(cells) + len(srams) != expected:
        raise Failure(f"{path} holds {len(cells) + len(srams)} cells, the netlist {expected}")
    for name, sram in srams.items():
        if sram["duty"] is None:
            raise Failure(f"no enable activity for {name} in {path}")
        share = sram["duty"] + DESELECTED_SHARE * (1 - sram["duty"])
        sram["watts"] = sram_mw[sram["cell"]] * 1e-3 * share
    return {"cells": cells, "srams": srams, "cell_watts": sum(cells.values()),
            "sram_watts": sum(sram["watts"] for sram in srams.values())}


# Grid

def write_case(path, powers):
    with open(path, "w") as handle:
        for name, watts in powers.items():
            handle.write(f"{name} {watts!r}\n")
    return sum(powers.values())


def start_grid(folder, database, solves, supply, vsrc, log):
    """An OpenROAD session over the cases, started in the background."""
    environment = dict(os.environ, IR_DATABASE=str(database), IR_FOLDER=str(folder),
                       IR_SOLVES=" ".join(f"{case} {net}" for case, net in solves),
                       IR_SUPPLY=repr(supply), IR_VSRC="1" if vsrc else "0")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / "power_ir.tcl")]
    output = open(log, "w")
    try:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
    except OSError as error:
        raise Failure(f"openroad cannot run: {error}")
    return process, output, log, solves


def finish_grid(job, timeout=7200):
    """The drop and the drawn power of each solve of a session."""
    process, output, log, solves = job
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise Failure(f"openroad timed out after {timeout} s, see {log}")
    finally:
        output.close()
    if process.returncode != 0:
        raise Failure(f"openroad failed, see {log}")
    text = log.read_text()
    results = {}
    for case, net in solves:
        block = re.search(rf"^SOLVE {case} {net}$(.*?)^DONE {case} {net}$", text, re.M | re.S)
        if not block:
            raise Failure(f"no drop for {case} on {net}, see {log}")
        report = block.group(1)
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V", report, re.M)
        total = re.search(r"^Total power\s*:\s*(\S+) W", report, re.M)
        if not worst or not total:
            raise Failure(f"unparsed drop report for {case} on {net}, see {log}")
        results[(case, net)] = {"drop": float(worst.group(1)), "watts": float(total.group(1))}
    return results


def lane_voltages(path, lanes, net):
    """The solver's voltage at each lane instance of the top."""
    found = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("gen_lane"):
                continue
            fields = line.rstrip("\n").split(",")
            if len(fields) == 6 and plain(fields[0]) in lanes and fields[1] == net:
                found[plain(fields[0])] = float(fields[5])
    missing = [lane for lane in lanes if lane not in found]
    if missing:
        raise Failure(f"no voltage for {', '.join(missing)} in {path}")
    return found


def measure(options, build, lap):
    kit = shared.kit_directory()
    libraries = shared.typical_libraries(kit)
    sdc = need(ROOT / "constraints" / "cqe.func.sdc")
    top_netlist, top_spef, top_database = need(options.top_netlist), need(options.top_spef), need(options.top_database)
    lane_netlist, lane_spef, lane_database = (need(options.lane_netlist), need(options.lane_spef),
                                              need(options.lane_database))
    feeds = tomllib.loads(need(options.feeds).read_text())["power"]["sources"]
    sram_mw = tomllib.loads(need(ROOT / "signoff" / "cqe_lane.limits.toml").read_text())["power"]["macro_mw"]
    models = sorted((ROOT / "sim" / "models").glob("fakeram*.v"))
    bench = [need(ROOT / "tb" / "cqe_ref.sv"), need(ROOT / "tb" / "cqe_tb.sv")]
    if not models:
        raise Failure("missing file: no SRAM model in sim/models")
    nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)\s*;", gzip.open(libraries[0], "rt").read(200000))
    if not nominal:
        raise Failure(f"no nom_voltage in {libraries[0]}")
    supply = float(nominal.group(1))
    lap("inputs")

    top, lane, lanes, cells, macros, macro_libraries = shared.read_design(top_netlist, lane_netlist, libraries, kit)
    sources, digest, _ = shared.gate_model(top, lane, cells, models, bench)
    notes = []
    if options.activity:
        folder = options.activity.resolve()
        activities = {test: need(folder / f"{test}.vcd") for test in TESTS}
        stamp = folder / "model.sha256"
        if not stamp.is_file() or stamp.read_text() != digest:
            raise Failure(f"the activity in {folder} was not simulated from these netlists and bench "
                          f"({stamp.name} missing or different)")
        notes.append(f"activity read from {folder}, made from the same netlists and bench")
    else:
        activities, _, described = shared.simulate_windows(build, top, lane, cells, macro_libraries, models,
                                                           bench, lanes, lap, threads=THREADS)
        notes += described
    notes += check_clocks(activities, clock_periods(sdc))
    lap("activity")

    # Timer at TT with the routed parasitics
    timer = build / "timer"
    timer.mkdir(exist_ok=True)
    spefs = [(None, top_spef)] + [(escape(name), lane_spef) for name in lanes]
    (timer / "power.tcl").write_text(timer_script(libraries + macro_libraries, [lane_netlist, top_netlist],
                                                  spefs, sdc, activities, lanes, timer))
    run(["sta", "-no_splash", "-threads", str(THREADS), "-exit", str(timer / "power.tcl")], timer / "power.log",
        timeout=7200, environment=dict(os.environ, SIGNOFF_MODE="1"))
    totals, macro_count, steps = shared.read_power(timer / "power.log", TESTS)
    lap("power")

    placed = sum(1 for master, _, _ in top["instances"] if master in macros)
    placed += len(lanes) * sum(1 for master, _, _ in lane["instances"] if master in macros)
    if macro_count != placed:
        raise Failure(f"the timer takes {macro_count} cells for macros, the netlists hold {placed} SRAMs")
    top_count = sum(1 for master, _, _ in top["instances"] if master != LANE_MODULE)
    levels = {}
    for test in TESTS:
        if totals[test]["annotated"] < shared.MINIMUM_ANNOTATED:
            raise Failure(f"{test} activity on {totals[test]['annotated'] * 100:.1f}% of pins only")
        levels[test] = {"top": read_powers(timer / f"{test}_top.power", top_count, sram_mw)}
        for index, name in enumerate(lanes):
            levels[test][name] = read_powers(timer / f"{test}_lane{index}.power", len(lane["instances"]), sram_mw)
        summed = sum(level["cell_watts"] for level in levels[test].values())
        if abs(summed - totals[test]["cells"]) > 1e-3 * totals[test]["cells"]:
            raise Failure(f"{test}: the cells add up to {summed * 1e3:.3f} mW, the timer's total is "
                          f"{totals[test]['cells'] * 1e3:.3f} mW")

    # Grid cases: each run, and full load at the margin
    ir = build / "ir"
    for level in ("top", "lane"):
        (ir / level).mkdir(parents=True, exist_ok=True)
    if set(feeds) != {"VDD", "VSS"} or not all(feeds.values()):
        raise Failure(f"{options.feeds} must give feed points for VDD and VSS")
    for net, points in feeds.items():
        voltage = supply if net == "VDD" else 0.0
        (ir / "top" / f"{net}.vsrc").write_text("".join(f"{x},{y},1.0,{voltage}\n" for _, x, y in points))

    def lane_watts(test, name, scale=1.0):
        level = levels[test][name]
        return scale * (level["cell_watts"] + level["sram_watts"])

    def lane_case(test, name, scale=1.0):
        level = levels[test][name]
        powers = {cell: scale * watts for cell, watts in level["cells"].items()}
        powers.update({sram: scale * value["watts"] for sram, value in level["srams"].items()})
        return powers

    cases = {test: 1.0 for test in TESTS}
    cases[FULL] = IR_MARGIN
    top_expected = {}
    for case, scale in cases.items():
        test = "workload" if case == FULL else case
        powers = {cell: scale * watts for cell, watts in levels[test]["top"]["cells"].items()}
        powers.update({name: lane_watts(test, name, scale) for name in lanes})
        top_expected[case] = write_case(ir / "top" / f"{case}.power", powers)
    busiest = {test: max(lanes, key=lambda name: lane_watts(test, name)) for test in TESTS}
    lane_expected = {}
    lane_solves = []
    for test in TESTS:
        lane_expected[test] = write_case(ir / "lane" / f"{test}.power", lane_case(test, busiest[test]))
        lane_solves += [(test, "VDD"), (test, "VSS")]
    top_solves = [(case, net) for case in cases for net in ("VDD", "VSS")]
    top_job = start_grid(ir / "top", top_database, top_solves, supply, True, ir / "top.log")
    lane_job = start_grid(ir / "lane", lane_database, lane_solves, supply, False, ir / "lane.log")
    try:
        top_drops = finish_grid(top_job)
    except Failure:
        lane_job[0].kill()
        raise
    lane_drops = finish_grid(lane_job)
    at_lanes = {(case, net): lane_voltages(ir / "top" / f"{case}_{net}.csv", lanes, net) for case, net in top_solves}
    lap("grid")

    # At the margin the lane draws the power of the lane that sees the top's
    # worst drop on that rail.
    def drop_at(case, net, name):
        voltage = at_lanes[(case, net)][name]
        return supply - voltage if net == "VDD" else voltage

    worst_lane = {net: max(lanes, key=lambda name: drop_at(FULL, net, name)) for net in ("VDD", "VSS")}
    margin_solves = []
    for net in ("VDD", "VSS"):
        case = f"{FULL}_{net}"
        lane_expected[case] = write_case(ir / "lane" / f"{case}.power",
                                         lane_case("workload", worst_lane[net], IR_MARGIN))
        margin_solves.append((case, net))
    lane_drops.update(finish_grid(start_grid(ir / "lane", lane_database, margin_solves, supply, False,
                                             ir / "lane_margin.log")))
    lap("grid at the margin")

    # Every solve must have drawn exactly the power that it was given.
    for drops, expected in ((top_drops, top_expected), (lane_drops, lane_expected)):
        for (case, net), result in drops.items():
            if abs(result["watts"] - expected[case]) > 0.01 * expected[case]:
                raise Failure(f"the {case} solve on {net} drew {result['watts'] * 1e3:.2f} mW, "
                              f"not the {expected[case] * 1e3:.2f} mW given")
    for net in ("VDD", "VSS"):
        ratio = top_drops[(FULL, net)]["drop"] / top_drops[("workload", net)]["drop"]
        if abs(ratio - IR_MARGIN) > 0.01 * IR_MARGIN:
            raise Failure(f"the top's drop on {net} scales by {ratio:.3f} at {IR_MARGIN} times the power")

    return report(levels, totals, lanes, busiest, worst_lane, top_drops, lane_drops, drop_at, supply, steps, notes,
                  options, top_spef, lane_spef)


def report(levels, totals, lanes, busiest, worst_lane, top_drops, lane_drops, drop_at, supply, steps, notes,
           options, top_spef, lane_spef):
    def percent(volts):
        return 100 * volts / supply

    full = sum(level["cell_watts"] for level in levels["workload"].values())
    if full <= 0:
        raise Failure("full-load standard-cell power is not positive")
    lines = [f"Power and static IR drop of cqe ({len(lanes)} lanes) on the kit's TT corner ({supply:g} V).",
             f"top {options.top_netlist}, {top_spef}, {options.top_database}",
             f"lane {options.lane_netlist}, {lane_spef}, {options.lane_database}"] + notes
    lines += ["", "SRAM power is an estimate from the specification's figures (every cycle enabled, 5% when",
              "deselected, scaled by the enable's duty in the run). Columns marked * rest on it.", ""]
    lines.append(f"{'run':9} {'level':18} {'cells mW':>9} {'SRAM mW*':>9} {'total mW*':>10} {'clock mW':>9}")
    ratios = {}
    for test in TESTS:
        cells_all = sram_all = 0.0
        for name in lanes + ["top"]:
            level = levels[test][name]
            cells_all += level["cell_watts"]
            sram_all += level["sram_watts"]
            lines.append(f"{test:9} {name:18} {level['cell_watts'] * 1e3:9.3f} {level['sram_watts'] * 1e3:9.3f} "
                         f"{(level['cell_watts'] + level['sram_watts']) * 1e3:10.3f}")
        clock = totals[test]["groups"]["Clock"][3]
        lines.append(f"{test:9} {'all':18} {cells_all * 1e3:9.3f} {sram_all * 1e3:9.3f} "
                     f"{(cells_all + sram_all) * 1e3:10.3f} {clock * 1e3:9.3f}")
        ratios[test] = cells_all / full
    lines.append("")
    lines.append(f"{'run':9} {'cells / full':>12} {'limit':>6}")
    for test in TESTS:
        limit = f"{shared.LIMITS[test]:.2f}" if test in shared.LIMITS else ""
        lines.append(f"{test:9} {ratios[test]:12.3f} {limit:>6}")

    lines += ["", f"Static drop in % of {supply:g} V (estimate). The lane is fed at its own supply pins and draws",
              "the power of the named lane. The top is fed at the bumps' feed points and each lane draws",
              "its own power at its pins. 'at lane' is the solver's voltage at the worst lane instance.", ""]
    lines.append(f"{'case':8} {'rail':4} {'lane drawn':18} {'lane %':>7} {'top %':>7} {'at lane %':>9} "
                 f"{'worst lane':18}")
    for case in list(TESTS) + [FULL]:
        for net in ("VDD", "VSS"):
            lane_case = f"{FULL}_{net}" if case == FULL else case
            drawn = worst_lane[net] if case == FULL else busiest[case]
            at = max(lanes, key=lambda name: drop_at(case, net, name))
            lines.append(f"{case:8} {net:4} {drawn:18} {percent(lane_drops[(lane_case, net)]['drop']):7.3f} "
                         f"{percent(top_drops[(case, net)]['drop']):7.3f} {percent(drop_at(case, net, at)):9.3f} "
                         f"{at:18}")
    lines.append("")
    combined = {}
    for net in ("VDD", "VSS"):
        name = worst_lane[net]
        top_part = percent(drop_at(FULL, net, name))
        lane_part = percent(lane_drops[(f"{FULL}_{net}", net)]["drop"])
        combined[net] = top_part + lane_part
        lines.append(f"combined {net} at {IR_MARGIN} x full load: top at {name} {top_part:.3f}% + lane "
                     f"{lane_part:.3f}% = {combined[net]:.3f}% (limit {IR_LIMIT_PCT:.1f}%)")
    lines.append("Timer: " + ", ".join(f"{step} {seconds / 60:.1f} min" for step, seconds in steps.items()) + ".")

    problems = [f"{test} {ratios[test]:.3f} of full load, over {shared.LIMITS[test]:.2f}" for test in shared.LIMITS
                if ratios[test] > shared.LIMITS[test]]
    problems += [f"combined drop on {net} {combined[net]:.3f}% over {IR_LIMIT_PCT:.1f}%" for net in combined
                 if combined[net] > IR_LIMIT_PCT]
    summary = (f"full load {full * 1e3:.1f} mW of standard cells, idle {ratios['idle']:.3f}, partial "
               f"{ratios['partial']:.3f}; combined drop at {IR_MARGIN} x full load VDD {combined['VDD']:.2f}%, "
               f"VSS {combined['VSS']:.2f}% (estimate)")
    if problems:
        return lines, f"FAIL {summary}: {'; '.join(problems)}"
    return lines, f"PASS {summary}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    top_results = RESULTS / "top" / "results" / "asap7" / "cqe" / "eco2"
    lane_results = RESULTS / "lane" / "results" / "asap7" / "cqe_lane" / "eco"
    parser.add_argument("--top-netlist", type=Path, default=top_results / "6_final.v")
    parser.add_argument("--top-spef", type=Path, default=top_results / "6_final.spef")
    parser.add_argument("--top-database", type=Path, default=top_results / "6_final.odb")
    parser.add_argument("--lane-netlist", type=Path, default=lane_results / "6_final.v")
    parser.add_argument("--lane-spef", type=Path, default=lane_results / "6_final.spef")
    parser.add_argument("--lane-database", type=Path, default=lane_results / "6_final.odb")
    parser.add_argument("--feeds", type=Path, default=ROOT / "signoff" / "cqe.feeds.toml")
    parser.add_argument("--activity", type=Path,
                        help="activity folder of an earlier run of this script or of power_ratio.py, read "
                             "instead of simulating when it was made from the same netlists and bench")
    parser.add_argument("--build", type=Path, default=RESULTS / "power-report")
    options = parser.parse_args()

    build = options.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    times = {}
    clock = time.monotonic()

    def lap(step):
        nonlocal clock
        now = time.monotonic()
        times[step] = times.get(step, 0.0) + now - clock
        clock = now

    try:
        lines, verdict = measure(options, build, lap)
    except (Failure, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(str(error))

    lines.append("Run time: " + ", ".join(f"{step} {seconds / 60:.1f} min" for step, seconds in times.items())
                 + f", {sum(times.values()) / 60:.1f} min in all.")
    lines.append(verdict)
    report_path = build / "power_report.rpt"
    report_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:-1]))
    print(f"report: {report_path}")
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
