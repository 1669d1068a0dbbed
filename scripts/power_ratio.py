#!/usr/bin/env python3
"""Idle and partial-load standard-cell power of cqe against full load."""

import argparse
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build"

TESTS = ("workload", "partial", "idle")
LIMITS = {"idle": 0.15, "partial": 0.40}
MINIMUM_ANNOTATED = 0.90
THREADS = 4
DUT_SCOPE = ("power_top", "cqe_tb", "dut")

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s*({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
CELL_GROUP = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[!*+^&|()'01])")
FIGURE = re.compile(r"^FIGURE (\w+) ([-\d.]+)$", re.M)

POWER_TOP = """module power_top;
  timeunit 1ns;
  timeprecision 1ps;

  cqe_tb cqe_tb ();

  real start_ns;
  string file;

  initial
    if ($value$plusargs("power_start_ns=%f", start_ns) && $value$plusargs("power_vcd=%s", file)) begin
      #(start_ns * 1ns);
      $dumpfile(file);
      $dumpvars(0, cqe_tb.dut);
      $display("POWER dump from %0.3f ns", $realtime);
    end
endmodule
"""

# The bench's own signals stay out of the dump, and so do the SRAM models'.
TRACE_CONFIG = """`verilator_config
tracing_off -file "*/sim/models/*"
tracing_off -scope "power_top.cqe_tb" -levels 1
"""


class Failure(Exception):
    pass


def kit_directory():
    if not os.environ.get("FLOW_HOME"):
        raise Failure("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"


def fail(message):
    print(f"FAIL idle and partial ratios not measured: {message}")
    sys.exit(1)


def run(command, log, timeout=None, environment=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except subprocess.TimeoutExpired:
            raise Failure(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise Failure(f"{command[0]} cannot run: {error}")
    if result.returncode != 0:
        raise Failure(f"{Path(command[0]).name} failed, see {log}")


# Liberty cells

def group_body(text, start):
    """Text inside the braces of the group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise Failure("unbalanced braces in a Liberty file")


def subgroups(body, kind):
    """(argument, body) of each direct subgroup of the given kind."""
    found = []
    pattern = re.compile(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{")
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return found
        inner = group_body(body, match.start())
        found.append((match.group(1).strip(), inner))
        position = match.end() + len(inner)


def attribute(body, name):
    """Value of a simple attribute at the top of a group, nested groups skipped."""
    flat = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    match = re.search(rf"(?<![\w]){name}\s*:\s*\"?([^\";]*)\"?\s*;", "".join(flat))
    return match.group(1).strip() if match else None


def read_cells(libraries, wanted):
    """Logic of the wanted cells from Liberty: pins, functions, flops, latches."""
    cells = {}
    for library in libraries:
        opener = gzip.open if str(library).endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        for match in CELL_GROUP.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.start())
            pins = subgroups(body, "pin")
            cell = {"inputs": [], "outputs": {}, "state": None}
            for pin, pin_body in pins:
                direction = attribute(pin_body, "direction")
                if direction == "input":
                    cell["inputs"].append(pin)
                elif direction == "output":
                    cell["outputs"][pin] = attribute(pin_body, "function") or attribute(pin_body, "state_function")
            for kind in ("ff", "latch"):
                for variables, state_body in subgroups(body, kind):
                    cell["state"] = {"kind": kind, "variables": [name.strip() for name in variables.split(",")]}
                    for key in ("clocked_on", "next_state", "enable", "data_in", "clear", "preset",
                                "clear_preset_var1"):
                        cell["state"][key] = attribute(state_body, key)

            # The kit's clock gates carry their latch as a state table.
            if attribute(body, "clock_gating_integrated_cell") == "latch_posedge_precontrol":
                role = {key: [pin for pin, pin_body in pins if attribute(pin_body, f"clock_gate_{key}_pin") == "true"]
                        for key in ("enable", "test", "clock")}
                if len(role["enable"]) != 1 or len(role["clock"]) != 1 or len(role["test"]) > 1:
                    raise Failure(f"clock gate {name} has no single enable and clock pin")
                data = " + ".join(role["enable"] + role["test"])
                cell["state"] = {"kind": "latch", "variables": ["IQ", "IQN"], "enable": f"!{role['clock'][0]}",
                                 "data_in": data}
                cell["gate_clock"] = role["clock"][0]
            cells[name] = cell
    return cells


# Netlists

def statements(body):
    """Statements of a module body, split at semicolons outside escaped names."""
    pieces = []
    position = 0
    for match in re.finditer(r"\\\S+\s|;", body):
        if match.group(0) == ";":
            pieces.append(body[position:match.start()])
            position = match.end()
    pieces.append(body[position:])
    return [piece for piece in pieces if piece.strip()]


def net_key(net):
    """A net as the simulator's dump names it: escaped names lose the backslash."""
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


def read_netlist(path):
    """Modules of a structural netlist: header, declarations, assignments, instances."""
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", path.read_text(), flags=re.S)
    text = re.sub(r"(?m)//.*$", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        parts = statements(match.group(1))
        name = re.match(r"\s*(\S+)", parts[0]).group(1)
        module = {"header": parts[0], "declarations": [], "assigns": [], "instances": [], "ports": {},
                  "vectors": {}}
        for statement in parts[1:]:
            declaration = re.match(r"\s*(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$",
                                   statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                module["declarations"].append((kind, statement[declaration.end(1):].rstrip()))
                for item in re.findall(r"\\\S+\s|[^\s,]+", names):
                    if kind != "wire":
                        module["ports"][item.strip()] = kind
                    if high is not None:
                        module["vectors"][item.strip()] = (int(high), int(low))
                continue
            if re.match(r"\s*assign\b", statement):
                module["assigns"].append(statement.strip())
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise Failure(f"unparsed statement in {path}: {' '.join(statement.split())[:80]}")
            connections = {pin: expression for pin, expression in CONNECTION.findall(instance.group(3))}
            module["instances"].append((instance.group(1).strip(), instance.group(2).strip(), connections))
        modules[name] = module
    if not modules:
        raise Failure(f"no module in {path}")
    return modules


def bits(expression, vectors):
    """Nets of a connection, most significant bit first; None for a constant bit."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        found = []
        for item in re.findall(r"\\\S+\s|[^\s,{}]+", expression[1:-1]):
            found += bits(item, vectors)
        return found
    constant = re.fullmatch(r"(\d+)'[bB]([01]+)", expression)
    if constant:
        return [None] * int(constant.group(1))
    if expression in vectors:
        high, low = vectors[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [net_key(expression)]


def escape(name):
    """An instance name as a path element for the timer."""
    return re.sub(r"([/\[\]])", r"\\\1", net_key(name))


# Functional netlist

def translate(function, pins, state=None):
    """Liberty function as a Verilog expression over the connected nets."""
    output = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = FUNCTION_TOKEN.match(function, position)
        if not match:
            raise Failure(f"cannot read the Liberty function {function!r}")
        token = match.group(1)
        position = match.end()
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token in ("^", "(", ")"):
            output.append(token)
        elif token in ("0", "1"):
            output.append(f"1'b{token}")
        elif state and token in state:
            output.append(state[token])
        elif token in pins:
            output.append(f"({pins[token]})")
        else:
            raise Failure(f"pin {token} of the Liberty function {function!r} is not connected")
    return " ".join(output)


def single_pin(expression, pins):
    match = re.fullmatch(r"\s*(!?)\s*\(?\s*(\w+)\s*\)?\s*", expression or "")
    if not match or match.group(2) not in pins:
        raise Failure(f"cannot take an edge of {expression!r}")
    return bool(match.group(1)), pins[match.group(2)]


def functional_module(name, module, cells, counts, chunk=2000):
    """Verilog of one module with every standard cell as logic or a flop.

    Net names stay as they are, so the activity that the simulation dumps
    lands on the nets that the timer reads. Verilator orders one process per
    cell far too slowly at this size (we stopped it after 25 minutes), so
    the gates go into a few combinational blocks in topological order, each
    reading only what earlier blocks wrote, and the flops into one block per
    clock. A flop is clocked from the root of its branch of the tree, with
    the latched enables of the clock gates on the way as its condition. The
    tree's buffers and gates are still evaluated for their own nets.
    """
    declarations = []
    for kind, rest in module["declarations"]:
        kind = "logic" if kind == "wire" else f"{kind} logic"
        declarations.append(f"{kind}{rest} ;")
    kept = [statement + " ;" for statement in module["assigns"]]
    instances = []
    for master, instance, connections in module["instances"]:
        pins = {pin: " ".join(net.split()) + " " for pin, net in connections.items() if net.strip()}
        if master not in cells:
            if not pins:
                counts["physical"] += 1
                continue
            text = ", ".join(f".{pin}({net})" for pin, net in connections.items())
            kept.append(f"{master} {instance} ({text});")
            counts["kept"] += 1
            continue
        if not any(pin in pins for pin in cells[master]["outputs"]):
            counts["unloaded"] += 1
            continue
        instances.append((cells[master], master, pins))
    counts["cells"] += len(instances)

    # Drivers of every net, and a register for every stateful cell
    drivers = {}
    registers = {}
    for index, (cell, master, pins) in enumerate(instances):
        for pin in cell["outputs"]:
            if pin in pins:
                drivers[pins[pin]] = index
        if cell["state"]:
            registers[index] = f"cell_state_{len(registers)}"

    def clock_root(net):
        inverted = False
        enables = []
        for _ in range(1000):
            index = drivers.get(net)
            if index is None:
                return net, inverted, enables
            cell, master, pins = instances[index]
            if cell.get("gate_clock"):
                enables.append(registers[index])
                net = pins[cell["gate_clock"]]
                continue
            single = cell["inputs"][0] if len(cell["inputs"]) == 1 else None
            function = re.sub(r"[\s()]", "", next(iter(cell["outputs"].values())) or "")
            if cell["state"] or len(cell["outputs"]) != 1 or single not in pins:
                return net, inverted, enables
            if function == single:
                net = pins[single]
            elif function == "!" + single:
                net = pins[single]
                inverted = not inverted
            else:
                return net, inverted, enables
        raise Failure(f"the clock path of {name} loops at {net}")

    # Flops by clock, gates and latches as combinational statements
    clocked = {}
    combinational = {}
    constants = []
    for index, (cell, master, pins) in enumerate(instances):
        state = cell["state"]
        mapping = None
        body = []
        if state:
            register = registers[index]
            first, second = state["variables"][:2]
            mapping = {first: register, second: f"(~{register})"}
            if state["kind"] == "ff":
                counts["flops"] += 1
                falling, clock = single_pin(state["clocked_on"], pins)
                root, inverted, enables = clock_root(clock)
                events = [f"{'negedge' if falling != inverted else 'posedge'} {root}"]
                branches = []
                clear, preset = state.get("clear"), state.get("preset")
                if clear and preset:
                    both = "1'b1" if state.get("clear_preset_var1") == "H" else "1'b0"
                    branches.append(f"if (({translate(clear, pins)}) & ({translate(preset, pins)})) "
                                    f"{register} <= {both};")
                for condition, value in ((clear, "1'b0"), (preset, "1'b1")):
                    if condition:
                        low, net = single_pin(condition, pins)
                        events.append(f"{'negedge' if low else 'posedge'} {net}")
                        branches.append(f"if ({translate(condition, pins)}) {register} <= {value};")
                update = f"{register} <= {translate(state['next_state'], pins)};"
                if enables:
                    update = f"if ({' & '.join(enables)}) {update}"
                branches.append(update)
                clocked.setdefault(" or ".join(events), []).append(" else ".join(branches))
            else:
                counts["latches"] += 1
                body.append(f"if ({translate(state['enable'], pins)}) "
                            f"{register} = {translate(state['data_in'], pins)};")
        for pin, function in cell["outputs"].items():
            if pin not in pins:
                continue
            if not function:
                raise Failure(f"output {pin} of {master} has no Liberty function")
            body.append(f"{pins[pin]}= {translate(function, pins, mapping)};")
        if state and state["kind"] == "ff":
            combinational[index] = ([], body)
            continue
        reads = [pins[pin] for pin in cell["inputs"] if pin in pins]
        if reads or state:
            combinational[index] = (reads, body)
        else:
            constants += [f"assign {line}" for line in body]

    # Topological order of the combinational statements
    readers = {}
    waiting = {}
    for index, (reads, _) in combinational.items():
        sources = {drivers[net] for net in reads if drivers.get(net) in combinational}
        waiting[index] = len(sources)
        for source in sources:
            readers.setdefault(source, []).append(index)
    ready = [index for index, count in waiting.items() if count == 0]
    ordered = []
    while ready:
        index = ready.pop()
        ordered.append(index)
        for reader in readers.get(index, []):
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if len(ordered) != len(combinational):
        raise Failure(f"{name} has a combinational loop through {len(combinational) - len(ordered)} cells")

    # Logic fed from the module's inputs stays one process per cell. Blocks
    # of it would join unrelated paths, and Verilator would then see loops
    # through the other modules and iterate them to settle.
    inputs = {net_key(port) for port, kind in module["ports"].items() if kind == "input"}
    fed = set()
    for index in ordered:
        for net in combinational[index][0]:
            if re.sub(r"\[\d+\]$", "", net_key(net)) in inputs or net_key(net) in inputs or drivers.get(net) in fed:
                fed.add(index)
                break
    counts["fed"] += len(fed)

    lines = [f"module{module['header']};"] + declarations
    if registers:
        lines += ["/*verilator tracing_off*/"] + [f"logic {register};" for register in registers.values()]
        lines += ["/*verilator tracing_on*/"]
    lines += constants
    internal = [index for index in ordered if index not in fed]
    for first in range(0, len(internal), chunk):
        lines.append("always_comb begin")
        for index in internal[first:first + chunk]:
            lines += combinational[index][1]
        lines.append("end")
    for index in ordered:
        if index in fed:
            lines.append("always_comb begin " + " ".join(combinational[index][1]) + " end")
    for events, updates in clocked.items():
        lines += [f"always @({events}) begin"] + updates + ["end"]
    lines += kept + ["endmodule", ""]
    return "\n".join(lines)


# Pins of every dumped net

def pin_paths(top, lane, lane_module, macro_pins):
    """Leaf pins on each net of the top and of the lane, as timer paths.

    The lane's vector ports reach the dump only as vectors, so their bits
    are found through the top's nets that connect to them.
    """
    def module_pins(module, prefix):
        found = {}
        for master, instance, connections in module["instances"]:
            if master == lane_module:
                continue
            path = prefix + escape(instance) + "/"
            for pin, expression in connections.items():
                nets = bits(expression, module["vectors"])
                if len(nets) == 1:
                    if nets[0] is not None:
                        found.setdefault(nets[0], []).append(path + pin)
                    continue
                width = len(nets)
                base = macro_pins.get((master, pin), width - 1)
                for offset, net in enumerate(nets):
                    if net is not None:
                        found.setdefault(net, []).append(f"{path}{pin}[{base - offset}]")
        return found

    lane_pins = module_pins(lane, "")
    top_pins = module_pins(top, "")
    lanes = []
    for master, instance, connections in top["instances"]:
        if master != lane_module:
            continue
        lanes.append(net_key(instance))
        prefix = escape(instance) + "/"
        for pin, expression in connections.items():
            if pin not in lane["vectors"]:
                continue
            high, low = lane["vectors"][pin]
            nets = bits(expression, top["vectors"])
            step = -1 if high >= low else 1
            for net, index in zip(nets, range(high, low + step, step)):
                if net is not None:
                    top_pins.setdefault(net, []).extend(prefix + path for path in lane_pins.get(f"{pin}[{index}]", []))
    return top_pins, lane_pins, lanes


# Activity files

def timestamp_after(path, limit):
    """Byte offset of the first timestamp later than limit, and whether one exists."""
    size = path.stat().st_size
    with open(path, "rb") as handle:
        def first_stamp(offset):
            handle.seek(offset)
            if offset:
                handle.readline()
            while True:
                position = handle.tell()
                line = handle.readline()
                if not line:
                    return size, None
                if line.startswith(b"#"):
                    return position, int(line[1:])

        low, high = 0, size
        while high - low > 1 << 16:
            middle = (low + high) // 2
            _, stamp = first_stamp(middle)
            if stamp is None or stamp > limit:
                high = middle
            else:
                low = middle
        handle.seek(low)
        if low:
            handle.readline()
        while True:
            position = handle.tell()
            line = handle.readline()
            if not line:
                return size, False
            if line.startswith(b"#") and int(line[1:]) > limit:
                return position, True


def rewrite_activity(raw, output, start_ps, end_ps, top_pins, lane_pins, lanes, top_ports):
    """The dump restricted to the window, with every net named by its pins.

    The timer reads a dump by pin, not by net, so each net's variable is
    declared again under every leaf pin on the net, sharing its code.
    """
    lane_scopes = {lane: escape(lane) + "/" for lane in lanes}
    declared = 0
    scope = []
    lines = []
    with open(raw, "rb") as handle:
        for line in handle:
            text = line.decode()
            fields = text.split()
            if fields[:1] == ["$scope"]:
                scope.append(fields[2])
            elif fields[:1] == ["$upscope"]:
                scope.pop()
            elif fields[:1] == ["$var"]:
                width, code, name = int(fields[2]), fields[3], fields[4]
                inside = tuple(scope[:3]) == DUT_SCOPE
                if not inside:
                    continue
                if len(scope) == 3:
                    if name in top_ports or width > 1:
                        lines.append(f"$var wire {width} {code} {' '.join(fields[4:-1])} $end\n")
                    if width == 1:
                        for pin in top_pins.get(name, []):
                            lines.append(f"$var wire 1 {code} {pin} $end\n")
                    declared += 1
                elif len(scope) == 4 and scope[3] in lane_scopes:
                    if width == 1:
                        for pin in lane_pins.get(name, []):
                            lines.append(f"$var wire 1 {code} {lane_scopes[scope[3]]}{pin} $end\n")
                        declared += 1
            elif fields[:1] == ["$timescale"]:
                if "1ps" not in "".join(fields):
                    raise Failure(f"{raw} is not in picoseconds")
            elif fields[:1] == ["$enddefinitions"]:
                break
        body_start = handle.tell()
        first = b""
        for line in handle:
            if line.startswith(b"#"):
                first = line.strip()
                break
    if not first or abs(int(first[1:]) - start_ps) > 1:
        raise Failure(f"{raw} starts at {first.decode() or 'no time'}, not at {start_ps} ps")
    if declared == 0:
        raise Failure(f"{raw} holds no net of the design")

    cut, reached = timestamp_after(raw, end_ps)
    if not reached:
        raise Failure(f"{raw} ends before {end_ps} ps")
    with open(output, "wb") as target, open(raw, "rb") as source:
        target.write(b"$timescale 1ps $end\n")
        target.write("".join(f"$scope module {name} $end\n" for name in DUT_SCOPE).encode())
        target.write("".join(lines).encode())
        target.write(b"$upscope $end\n" * len(DUT_SCOPE) + b"$enddefinitions $end\n")
        source.seek(body_start)
        remaining = cut - body_start
        while remaining > 0:
            block = source.read(min(remaining, 1 << 24))
            if not block:
                break
            target.write(block)
            remaining -= len(block)
        target.write(f"#{end_ps}\n".encode())
    return len(lines)


# Timer

def power_script(libraries, netlists, spefs, activities, sdc):
    lines = ["puts \"TIME start [clock seconds]\""]
    lines += [f"read_liberty {library}" for library in libraries]
    lines += [f"read_verilog {netlist}" for netlist in netlists]
    lines += ["link_design cqe", f"read_sdc {sdc}", "set_propagated_clock [all_clocks]"]
    for path, spef in spefs:
        lines.append(f"read_spef -path {{{path}}} {spef}" if path else f"read_spef {spef}")
    lines.append("puts \"MACROS [llength [get_cells -hierarchical -filter {is_memory == 1 || is_macro == 1}]]\"")
    lines.append("puts \"TIME setup [clock seconds]\"")
    for test, activity in activities.items():
        lines += [f"puts \"BEGIN {test}\"",
                  f"read_vcd -scope {'/'.join(DUT_SCOPE)} {activity}",
                  "report_activity_annotation",
                  "report_power -digits 6",
                  f"puts \"END {test}\"",
                  f"puts \"TIME {test} [clock seconds]\""]
    return "\n".join(lines) + "\n"


def read_power(log, tests):
    text = log.read_text()
    results = {}
    for test in tests:
        block = re.search(rf"^BEGIN {test}$(.*?)^END {test}$", text, re.M | re.S)
        if not block:
            raise Failure(f"the timer gave no power for {test}, see {log}")
        block = block.group(1)
        groups = {}
        for row in re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                               block, re.M):
            groups[row.group(1)] = [float(value) for value in row.group(2, 3, 4, 5)]
        if any(group not in groups for group in ("Sequential", "Combinational", "Clock", "Macro", "Total")):
            raise Failure(f"no power table for {test} in {log}")
        annotation = {}
        report = re.search(r"^Annotated \d+ pin activities\.$(.*?)(?=^Group)", block, re.M | re.S)
        for row in re.finditer(r"^(\w[\w ]*?)\s+(\d+)\s*$", report.group(1) if report else "", re.M):
            annotation[row.group(1)] = int(row.group(2))
        if sum(annotation.values()) == 0:
            raise Failure(f"no activity annotation report for {test} in {log}")
        results[test] = {"groups": groups, "annotated": annotation.get("vcd", 0) / sum(annotation.values()),
                         "cells": groups["Total"][3] - groups["Macro"][3] - groups.get("Pad", [0] * 4)[3]}
    macros = re.search(r"^MACROS (\d+)$", text, re.M)
    marks = [(name, int(seconds)) for name, seconds in re.findall(r"^TIME (\w+) (\d+)$", text, re.M)]
    steps = {name: seconds - previous for (name, seconds), (_, previous) in zip(marks[1:], marks)}
    return results, int(macros.group(1)) if macros else 0, steps


# Steps

def top_from_database(database, libraries, build, kit):
    """Netlist and placement-estimated parasitics of a placed top."""
    folder = build / "top_database"
    folder.mkdir(parents=True, exist_ok=True)
    script = [f"read_liberty {library}" for library in libraries]
    script += [f"read_db {database}", f"write_verilog {folder / 'cqe.v'}",
               f"source {kit / 'setRC.tcl'}",
               f"estimate_parasitics -placement -spef_file {folder / 'cqe_estimate.spef'}", "exit"]
    (folder / "write.tcl").write_text("\n".join(script) + "\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(folder / "write.tcl")],
        folder / "write.log")
    for path in (folder / "cqe.v", folder / "cqe_estimate.spef"):
        if not path.is_file():
            raise Failure(f"openroad wrote no {path}")
    return folder / "cqe.v", folder / "cqe_estimate.spef"


def simulate(binary, test, start_ns=None, dump=None):
    command = [str(binary), f"+test={test}"]
    if dump:
        command += [f"+power_start_ns={start_ns:.3f}", f"+power_vcd={dump}"]
    log = Path(str(dump or binary.parent / f"run_{test}") + ".log")
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
        except OSError as error:
            raise Failure(f"the gate-level model cannot run: {error}")
    return process, log


def finish_simulation(process, log, timeout=1800):
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        raise Failure(f"simulation timed out after {timeout} s, see {log}")
    text = log.read_text()
    if process.returncode != 0 or "BENCH PASS" not in text:
        raise Failure(f"the gate-level simulation ended early or failed, see {log}")
    return {name: float(value) for name, value in FIGURE.findall(text)}


def gate_model(top, lane, cells, models, bench):
    """Sources of the gate-level model, their digest and the cell counts."""
    counts = {module: {key: 0 for key in ("cells", "flops", "latches", "unloaded", "physical", "kept", "fed")}
              for module in ("cqe", "cqe_lane")}
    sources = {"cqe_lane.v": functional_module("cqe_lane", lane, cells, counts["cqe_lane"]),
               "cqe.v": functional_module("cqe", top, cells, counts["cqe"]),
               "power_top.sv": POWER_TOP, "power.vlt": TRACE_CONFIG}
    digest = hashlib.sha256()
    for text in sources.values():
        digest.update(text.encode())
    for path in models + bench:
        digest.update(path.read_bytes())
    return sources, digest.hexdigest(), counts


def simulate_windows(build, top, lane, cells, macro_libraries, models, bench, lanes, lap, threads=THREADS):
    """Gate-level runs of the three tests, and their activity over each window."""
    simulation = build / "sim"
    simulation.mkdir(exist_ok=True)
    sources, digest, counts = gate_model(top, lane, cells, models, bench)
    for name, text in sources.items():
        (simulation / name).write_text(text)
    lap("netlists")

    # Gate-level model, rebuilt only when its sources change
    binary = simulation / "obj" / "cqe_power"
    stamp = simulation / "model.sha256"
    if not (binary.is_file() and stamp.is_file() and stamp.read_text() == digest):
        stamp.unlink(missing_ok=True)
        shutil.rmtree(simulation / "obj", ignore_errors=True)

        # Verilator and the compiler both run unoptimized. A run then takes a
        # minute or two, and the build 9 minutes instead of 14.
        command = ["verilator", "--binary", "--timing", "-j", str(threads), "-O0", "-fno-split",
                   "--timescale", "1ns/1ps", "--top-module", "power_top",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "--trace-vcd", "--trace-underscore", "--Mdir", str(simulation / "obj"), "-o", "cqe_power",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", str(simulation / "power.vlt")]
        command += [str(path) for path in models] + [str(simulation / name) for name in ("cqe_lane.v", "cqe.v")]
        command += [str(path) for path in bench] + [str(simulation / "power_top.sv")]
        run(command, simulation / "build.log", timeout=3600)
        if not binary.is_file():
            raise Failure(f"verilator built no model, see {simulation / 'build.log'}")
        stamp.write_text(digest)
    lap("model")

    # Windows from a first run of each test
    runs = [simulate(binary, test) for test in TESTS]
    figures = {test: finish_simulation(*job) for test, job in zip(TESTS, runs)}
    windows = {}
    for test in TESTS:
        start, end = figures[test].get(f"{test}_start_ns"), figures[test].get(f"{test}_end_ns")
        if start is None or end is None or end <= start:
            raise Failure(f"the {test} run printed no window")
        windows[test] = (start, end)

    # Dumped again from the window's start, which must come out the same
    activity = build / "activity"
    activity.mkdir(exist_ok=True)
    activity_stamp = activity / "model.sha256"
    activity_stamp.unlink(missing_ok=True)
    raws = {test: activity / f"{test}_raw.vcd" for test in TESTS}
    runs = [simulate(binary, test, windows[test][0], raws[test]) for test in TESTS]
    for test, job in zip(TESTS, runs):
        if finish_simulation(*job) != figures[test]:
            raise Failure(f"the {test} run with the dump differs from the first run")
    lap("simulation")

    top_pins, lane_pins, _ = pin_paths(top, lane, "cqe_lane", macro_bus_pins(macro_libraries))
    activities = {}
    for test in TESTS:
        start, end = windows[test]
        activities[test] = activity / f"{test}.vcd"
        pins = rewrite_activity(raws[test], activities[test], round(start * 1000), round(end * 1000),
                                top_pins, lane_pins, lanes, set(top["ports"]))
        raws[test].unlink()
    activity_stamp.write_text(digest)
    lap("activity")

    top_counts, lane_counts = counts["cqe"], counts["cqe_lane"]
    described = [f"gate-level model: top {top_counts['cells']} cells and {len(lanes)} lanes of "
                 f"{lane_counts['cells']} ({top_counts['flops'] + len(lanes) * lane_counts['flops']} flops, "
                 f"{top_counts['latches'] + len(lanes) * lane_counts['latches']} clock gates); every test passed "
                 f"twice, {pins} pins named in each activity file"]
    return activities, windows, described


def activity_window(path):
    """First and last time of an activity file, in ns."""
    first = None
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        handle.seek(max(0, path.stat().st_size - 4096))
        stamps = [int(line[1:]) for line in handle.read().splitlines()[1:] if line.startswith(b"#")]
    if first is None or not stamps or stamps[-1] <= first:
        raise Failure(f"{path} holds no time window")
    return first / 1000, stamps[-1] / 1000


def macro_bus_pins(libraries):
    """Most significant bit of every bus pin of the macros, from their Liberty."""
    found = {}
    for library in libraries:
        text = Path(library).read_text()
        cell = re.search(r"\bcell\s*\(\s*\"?(\w+)", text)
        types = {name: int(high) for name, high in
                 re.findall(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)", text, re.S)}
        for pin, bus_type in re.findall(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)", text):
            if cell and bus_type in types:
                found[(cell.group(1), pin)] = types[bus_type]
    return found


def typical_libraries(kit):
    """The kit's TT Liberty of every Vt flavour."""
    libraries = sorted(str(path) for path in (kit / "lib" / "NLDM").glob("asap7sc7p5t_*_TT_*.lib*")
                       if re.search(r"_(RVT|LVT|SLVT)_TT_", path.name))
    if not libraries:
        raise Failure(f"missing file: no TT Liberty in {kit / 'lib' / 'NLDM'}")
    return libraries


def read_design(top_netlist, lane_netlist, libraries, kit):
    """Top and lane modules, lane instances, cell logic and the macros' Liberty."""
    top_modules = read_netlist(Path(top_netlist))
    lane_modules = read_netlist(Path(lane_netlist))
    if "cqe" not in top_modules or "cqe_lane" not in lane_modules:
        raise Failure("the top netlist must hold module cqe and the lane netlist module cqe_lane")
    top, lane = top_modules["cqe"], lane_modules["cqe_lane"]
    lanes = [net_key(instance) for master, instance, _ in top["instances"] if master == "cqe_lane"]
    if not lanes:
        raise Failure("the top netlist holds no cqe_lane instance")
    wanted = {master for module in (top, lane) for master, _, _ in module["instances"]}
    cells = read_cells(libraries, wanted)
    macros = sorted({master for module in (top, lane) for master, _, connections in module["instances"]
                     if master not in cells and master != "cqe_lane" and connections})
    unknown = [master for master in macros if not (kit / "lib" / "NLDM" / f"{master}.lib").is_file()]
    if unknown:
        raise Failure(f"no Liberty for {', '.join(unknown)}")
    macro_libraries = [str(kit / "lib" / "NLDM" / f"{master}.lib") for master in macros]
    return top, lane, lanes, cells, macros, macro_libraries


def measure(options, build, lap):
    kit = kit_directory()
    libraries = typical_libraries(kit)
    models = sorted((ROOT / "sim" / "models").glob("fakeram*.v"))
    bench = [ROOT / "tb" / "cqe_ref.sv", ROOT / "tb" / "cqe_tb.sv"]
    sdc = ROOT / "constraints" / "cqe.func.sdc"

    # Inputs
    notes = []
    if options.top_database:
        if not options.allow_no_spef:
            raise Failure("a top database has no SPEF, so --top-database needs --allow-no-spef")
        if not options.top_database.is_file():
            raise Failure(f"missing file: {options.top_database}")
        top_netlist, top_spef = top_from_database(options.top_database.resolve(), libraries, build, kit)
        top_wires = "estimated from placement"
        notes.append(f"The top's netlist was written from {options.top_database}, and its wires were "
                     "estimated from placement, since it has no SPEF.")
    else:
        top_netlist, top_spef = options.top_netlist, options.top_spef
        top_wires = f"from {top_spef}"
        if not top_spef.is_file():
            if not options.allow_no_spef:
                raise Failure(f"missing file: {top_spef} (the top's wires; --allow-no-spef to go on without them)")
            top_spef = None
            top_wires = "not counted"
            notes.append("The top has no SPEF, so its wires count with pin capacitance only.")
    needed = [top_netlist, options.lane_netlist, options.lane_spef, sdc]
    needed += [options.activity / f"{test}.vcd" for test in TESTS] if options.activity else models + bench
    for path in needed:
        if not Path(path).is_file():
            raise Failure(f"missing file: {path}")
    lap("inputs")

    # Netlists and their cells
    top, lane, lanes, cells, macros, macro_libraries = read_design(top_netlist, options.lane_netlist, libraries,
                                                                    kit)

    if options.activity:
        activities = {test: (options.activity / f"{test}.vcd").resolve() for test in TESTS}
        windows = {test: activity_window(activities[test]) for test in TESTS}
        described = [f"activity read from {options.activity}, not simulated in this run"]
    else:
        activities, windows, described = simulate_windows(build, top, lane, cells, macro_libraries, models, bench,
                                                          lanes, lap)

    # Power at the typical corner
    timer = build / "timer"
    timer.mkdir(exist_ok=True)
    spefs = [(None, Path(top_spef).resolve())] if top_spef else []
    spefs += [(escape(instance), options.lane_spef.resolve()) for instance in lanes]
    (timer / "power.tcl").write_text(power_script(libraries + macro_libraries,
                                                  [options.lane_netlist.resolve(), Path(top_netlist).resolve()],
                                                  spefs, activities, sdc))
    environment = dict(os.environ, SIGNOFF_MODE="1")
    run(["sta", "-no_splash", "-threads", str(THREADS), "-exit", str(timer / "power.tcl")], timer / "power.log",
        timeout=3600, environment=environment)
    results, macro_count, steps = read_power(timer / "power.log", TESTS)
    lap("power")

    # Every SRAM must land in the timer's macro group, or it would count as standard cells.
    placed = sum(1 for master, _, _ in top["instances"] if master in macros)
    placed += len(lanes) * sum(1 for master, _, _ in lane["instances"] if master in macros)
    if macro_count != placed:
        raise Failure(f"the timer takes {macro_count} cells for macros, the netlists hold {placed} SRAMs")

    # Verdict
    full = results["workload"]["cells"]
    if full <= 0:
        raise Failure("full-load standard-cell power is not positive")
    ratios = {test: results[test]["cells"] / full for test in TESTS}
    lines = [f"Standard-cell power of cqe ({len(lanes)} lanes) on the kit's TT Liberty (0.7 V, 25 C). "
             f"The {macro_count} SRAM macros are left out of every figure but the macro column.",
             f"top netlist {top_netlist}, wires {top_wires}",
             f"lane netlist {options.lane_netlist}, wires from {options.lane_spef}"] + described + [""]
    lines.append(f"{'window':10} {'ns':>19} {'cells mW':>9} {'clock mW':>9} {'leak mW':>8} {'macros mW':>10} "
                 f"{'ratio':>6} {'limit':>6} {'pins annotated':>15}")
    for test in TESTS:
        start, end = windows[test]
        groups = results[test]["groups"]
        leakage = sum(groups[group][2] for group in ("Sequential", "Combinational", "Clock"))
        limit = f"{LIMITS[test]:.2f}" if test in LIMITS else ""
        lines.append(f"{test:10} {start:9.1f}-{end:<9.1f} {results[test]['cells'] * 1e3:9.3f} "
                     f"{groups['Clock'][3] * 1e3:9.3f} {leakage * 1e3:8.3f} {groups['Macro'][3] * 1e3:10.3f} "
                     f"{ratios[test]:6.3f} {limit:>6} {results[test]['annotated'] * 100:14.1f}%")
    lines += [""] + notes
    lines.append("Timer: " + ", ".join(f"{step} {seconds / 60:.1f} min" for step, seconds in steps.items()) + ".")

    problems = [f"{test} ratio {ratios[test]:.3f} over {LIMITS[test]:.2f}" for test in LIMITS
                if ratios[test] > LIMITS[test]]
    problems += [f"{test} activity on {results[test]['annotated'] * 100:.1f}% of pins, under "
                 f"{MINIMUM_ANNOTATED * 100:.0f}%" for test in TESTS if results[test]["annotated"] < MINIMUM_ANNOTATED]
    summary = (f"idle {ratios['idle']:.3f} (limit {LIMITS['idle']:.2f}), partial {ratios['partial']:.3f} "
               f"(limit {LIMITS['partial']:.2f}) of full-load standard-cell power {full * 1e3:.1f} mW, "
               f"SRAM macros excluded, top wires {'from SPEF' if top_wires.startswith('from') else top_wires}")
    if problems:
        return lines, f"FAIL {summary}: {'; '.join(problems)}"
    return lines, f"PASS {summary}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    top_results = RESULTS / "top" / "results" / "asap7" / "cqe" / "base"
    lane_results = RESULTS / "lane" / "results" / "asap7" / "cqe_lane" / "base"
    parser.add_argument("--top-netlist", type=Path, default=top_results / "6_final.v")
    parser.add_argument("--top-spef", type=Path, default=top_results / "6_final.spef")
    parser.add_argument("--lane-netlist", type=Path, default=lane_results / "6_final.v")
    parser.add_argument("--lane-spef", type=Path, default=lane_results / "6_final.spef")
    parser.add_argument("--top-database", type=Path,
                        help="placed or clock-tree database of the top, read instead of its netlist and SPEF; "
                             "its wires are estimated from placement (needs --allow-no-spef)")
    parser.add_argument("--allow-no-spef", action="store_true",
                        help="accept estimated top wires in place of the top's SPEF")
    parser.add_argument("--activity", type=Path,
                        help="folder of workload.vcd, partial.vcd and idle.vcd named by pin, as a run of this "
                             "script leaves in BUILD/activity; read instead of simulating")
    parser.add_argument("--build", type=Path, default=RESULTS / "power")
    parser.add_argument("--report", type=Path, help="report file (default: BUILD/power_ratio.rpt)")
    options = parser.parse_args()

    build = options.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    report = (options.report or build / "power_ratio.rpt").resolve()
    times = {}
    clock = time.monotonic()

    def lap(step):
        nonlocal clock
        now = time.monotonic()
        times[step] = times.get(step, 0.0) + now - clock
        clock = now

    try:
        result = measure(options, build, lap)
    except (Failure, OSError, ValueError) as error:
        fail(str(error))

    lines, verdict = result
    timing = ", ".join(f"{step} {seconds / 60:.1f} min" for step, seconds in times.items())
    lines.append("")
    lines.append(f"Run time: {timing}, {sum(times.values()) / 60:.1f} min in all.")
    lines.append(verdict)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:-1]))
    print(f"report: {report}")
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
