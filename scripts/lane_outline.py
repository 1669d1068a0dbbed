#!/usr/bin/env python3
"""Lane utilization and the top's die ratio, read from the databases."""

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

UTILIZATION_PCT = 54.0
UTILIZATION_BAND = 2.0
DIE_RATIO = 1.6
DIE_RATIO_TOLERANCE = 0.02

FIGURES = """
import sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[-1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / units / units
    kind = master.getType()
    if master.isBlock():
        areas["macros"] += area
    elif kind == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
        areas["taps"] += area
    elif kind == "CORE_SPACER" or master.getName().startswith("FILLER"):
        areas["fill"] += area
    else:
        areas["cells"] += area
    if not inst.isPlaced():
        unplaced += 1
die = block.getDieArea()
core = block.getCoreArea()
print("BLOCK", block.getName())
print("DIE", die.dx() / units, die.dy() / units)
print("CORE", core.dx() / units, core.dy() / units)
print("AREAS", areas["cells"], areas["taps"], areas["macros"], areas["fill"])
print("UNPLACED", unplaced)
print("END")
"""


def fail(message):
    print(f"lane_outline: FAIL {message}")
    sys.exit(1)


def read_figures(path, expected_block):
    if not path.is_file():
        fail(f"missing file: {path}")
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(FIGURES)
    try:
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", script.name, str(path)],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not read {path}: {error}")
    finally:
        Path(script.name).unlink()
    figures = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] in ("BLOCK", "DIE", "CORE", "AREAS", "UNPLACED", "END"):
            figures[fields[0]] = fields[1:]
    if result.returncode != 0 or "END" not in figures:
        tail = (result.stderr or result.stdout).strip().splitlines()[-3:]
        fail(f"openroad could not read {path}: {' / '.join(tail)}")
    if figures["BLOCK"] != [expected_block]:
        fail(f"{path} holds block {' '.join(figures['BLOCK'])}, expected {expected_block}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", type=Path,
                        help="routed lane database; the sizing allows for the tree and repair")
    parser.add_argument("--top", type=Path, help="top database")
    options = parser.parse_args()
    if not options.lane and not options.top:
        fail("give a lane database (--lane), a top database (--top) or both")

    results = []
    problems = []

    # Lane utilization: cells, taps and macros over the core; fill not counted
    if options.lane:
        figures = read_figures(options.lane, "cqe_lane")
        cells, taps, macros, fill = map(float, figures["AREAS"])
        core_width, core_height = map(float, figures["CORE"])
        unplaced = int(figures["UNPLACED"][0])
        utilization = 100.0 * (cells + taps + macros) / (core_width * core_height)
        print(f"lane: core {core_width:.3f} x {core_height:.3f} um, cells {cells:.1f} um2, taps {taps:.1f} um2, "
              f"macros {macros:.1f} um2, fill {fill:.1f} um2 not counted")
        results.append(f"lane utilization {utilization:.1f}% ({UTILIZATION_PCT:g} +/- {UTILIZATION_BAND:g})")
        if abs(utilization - UTILIZATION_PCT) > UTILIZATION_BAND:
            problems.append(f"lane utilization {utilization:.1f}% is outside {UTILIZATION_PCT:g} +/- {UTILIZATION_BAND:g}")
        if unplaced:
            problems.append(f"{unplaced} lane instances are not placed")

    # Die ratio of the top
    if options.top:
        figures = read_figures(options.top, "cqe")
        die_width, die_height = map(float, figures["DIE"])
        ratio = die_width / die_height
        print(f"top: die {die_width:.3f} x {die_height:.3f} um")
        results.append(f"die ratio {ratio:.3f} ({DIE_RATIO:g} +/- {100 * DIE_RATIO_TOLERANCE:g}%)")
        if abs(ratio / DIE_RATIO - 1.0) > DIE_RATIO_TOLERANCE:
            problems.append(f"die ratio {ratio:.3f} is off {DIE_RATIO:g}:1 by more than {100 * DIE_RATIO_TOLERANCE:g}%")

    if problems:
        fail("; ".join(problems))
    print(f"lane_outline: PASS {', '.join(results)}")


if __name__ == "__main__":
    main()
