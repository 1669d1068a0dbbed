#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of one level."""

import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

LIMIT_PCT = 25.0
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = (("TAPCELL", "tap"), ("FILLER", "fill"), ("DECAP", "decap"))

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(.*\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1|assign|parameter|localparam|defparam)\b")

ODB_LISTING = """
import sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[-1])
block = db.getChip().getBlock()
print("BLOCK", block.getName())
for inst in block.getInsts():
    master = inst.getMaster()
    print("INST", master.getName(), master.getType())
print("END")
"""


def fail(message):
    print(f"vt_share: FAIL {message}")
    sys.exit(1)


def verilog_counts(path, top):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(3)
        cells = Counter()
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement or DECLARATION.match(statement):
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"unparsed statement in module {name} of {path}: {statement[:80]}")
            cells[instance.group(1)] += 1
        modules[name] = cells
    if not modules:
        fail(f"no module found in {path}")

    if top is None:
        used = {master for cells in modules.values() for master in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top modules ({', '.join(tops)}), name one with --top")
        top = tops[0]
    if top not in modules:
        fail(f"module {top} is not in {path}")

    def flatten(name, depth=0):
        if depth > 50:
            fail(f"module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, depth + 1).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        return total

    return top, flatten(top), {}


def odb_counts(path):
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(ODB_LISTING)
    try:
        result = subprocess.run(
            ["openroad", "-python", "-no_splash", "-exit", script.name, str(path)],
            capture_output=True, text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not read {path}: {error}")
    finally:
        Path(script.name).unlink()
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        tail = (result.stderr or result.stdout).strip().splitlines()[-3:]
        fail(f"openroad could not read {path}: {' / '.join(tail)}")

    top = None
    masters = Counter()
    types = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["BLOCK"]:
            top = fields[1]
        elif fields[:1] == ["INST"] and len(fields) == 3:
            masters[fields[1]] += 1
            types[fields[1]] = fields[2]
    return top, masters, types


def def_counts(path):
    text = path.read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not design or not section:
        fail(f"no DESIGN or COMPONENTS section in {path}")
    masters = Counter()
    for component in section.group(2).split(";"):
        component = component.strip()
        if not component:
            continue
        fields = re.match(r"^-\s+(\S+)\s+(\S+)", component)
        if not fields:
            fail(f"unparsed component in {path}: {component[:80]}")
        masters[fields.group(2)] += 1
    if sum(masters.values()) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {sum(masters.values())}")
    return design.group(1), masters, {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="netlist (.v), database (.odb) or DEF (.def)")
    parser.add_argument("--top", help="top module of a Verilog file with several")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="SLVT share limit in percent")
    options = parser.parse_args()

    path = options.design
    if not path.is_file():
        fail(f"missing file: {path}")
    if path.suffix == ".odb":
        top, masters, types = odb_counts(path)
    elif path.suffix == ".def":
        top, masters, types = def_counts(path)
    elif path.suffix in (".v", ".sv"):
        top, masters, types = verilog_counts(path, options.top)
    else:
        fail(f"{path} is not a .v, .odb or .def file")

    # Physical cells go by name, or by LEF class where the database has it.
    vt = Counter()
    physical = Counter()
    other = Counter()
    for master, count in masters.items():
        cell = CELL.match(master)
        kind = types.get(master, "")
        if not cell:
            other[master] += count
            continue
        group = next((group for prefix, group in PHYSICAL if cell.group(1).startswith(prefix)), None)
        if group is None and kind == "CORE_WELLTAP":
            group = "tap"
        if group is None and kind == "CORE_SPACER":
            group = "fill"
        if group:
            physical[group] += count
        else:
            vt[VT_NAMES[cell.group(2)]] += count

    cells = sum(vt.values())
    if cells == 0:
        fail(f"no standard cells in {path}")
    share = 100.0 * vt["SLVT"] / cells
    print(f"vt_share: {top}: LVT {vt['LVT']}, RVT {vt['RVT']}, SLVT {vt['SLVT']} of {cells} standard cells; "
          f"not counted: fill {physical['fill']}, tap {physical['tap']}, decap {physical['decap']}, "
          f"other {sum(other.values())} ({', '.join(sorted(other)) or 'none'})")
    verdict = "PASS" if share <= options.limit else "FAIL"
    print(f"vt_share: {verdict} {top} SLVT share {share:.1f}% (limit {options.limit:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
