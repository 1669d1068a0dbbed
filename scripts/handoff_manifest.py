#!/usr/bin/env python3
"""Check the hand-off folder view by view and write its manifest."""

import argparse
import hashlib
import mmap
import os
import re
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_table import LefError, render  # noqa: E402

LEVELS = ("cqe_lane", "cqe")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODE_CLOCKS = {
    ("cqe", "func"): {"core_clk", "axil_clk"},
    ("cqe", "shift"): {"scan_clk"},
    ("cqe_lane", "func"): {"core_clk"},
    ("cqe_lane", "shift"): {"scan_clk"},
}

# GDSII record types
ENDLIB, STRNAME, ENDSTR = 0x04, 0x06, 0x07
ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x2D}


class ViewError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_structures(path):
    """{structure name: element count}, from a walk over the records."""
    structures = {}
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            raise ViewError(f"{path} does not start with a GDSII HEADER record")
        offset = 0
        name = None
        size = len(data)
        while offset + 4 <= size:
            length, kind = struct.unpack_from(">HB", data, offset)
            if length < 4:
                if length == 0 and name is None:
                    break
                raise ViewError(f"{path}: bad record length {length} at byte {offset}")
            if kind == ENDLIB:
                break
            if kind == STRNAME:
                name = data[offset + 4:offset + length].rstrip(b"\0").decode("ascii")
                structures[name] = 0
            elif kind in ELEMENTS and name is not None:
                structures[name] += 1
            elif kind == ENDSTR:
                name = None
            offset += length
    return structures


def check_gds(path, level):
    structures = gds_structures(path)
    wanted = ["cqe_lane"] if level == "cqe_lane" else ["cqe", "cqe_lane"]
    for name in wanted:
        if not structures.get(name):
            raise ViewError(f"{path} has no cell {name} with shapes of its own")


def head(path, size=1 << 16):
    with open(path, "rb") as stream:
        return stream.read(size).decode("ascii", "replace")


def check_lef(path, level):
    if not re.search(rf"^MACRO {level}\s*$", path.read_text(), re.M):
        raise ViewError(f"{path} has no MACRO {level}")


def check_liberty(path, level, corner):
    match = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", head(path), re.M)
    if not match or match.group(1) != f"{level}_{corner}":
        found = match.group(1) if match else "no library group"
        raise ViewError(f"{path} holds {found}, expected library {level}_{corner}")


def check_netlist(path, level):
    with open(path, errors="replace") as stream:
        if not any(re.match(rf"module\s+\\?{level}\s*\(", line) for line in stream):
            raise ViewError(f"{path} has no module {level}")


def check_spef(path, level):
    text = head(path, 4096)
    if not text.startswith("*SPEF") or not re.search(rf'^\*DESIGN\s+"{level}"', text, re.M):
        raise ViewError(f"{path} is not a SPEF of design {level}")


def check_sdc(path, level, mode):
    text = path.read_text()
    if not re.search(rf"^current_design {level}\s*$", text, re.M):
        raise ViewError(f"{path} is not written for design {level}")
    clocks = set(re.findall(r"^create_clock -name (\S+)", text, re.M))
    if clocks != MODE_CLOCKS[(level, mode)]:
        raise ViewError(f"{path} defines clocks {sorted(clocks)}, expected {sorted(MODE_CLOCKS[(level, mode)])} "
                        f"in {mode}")


def views(handoff, results, constraints):
    """Every view: level, view, corner or mode, file, source, database it is written from (None for a
    copy of the source) and its content check."""
    listed = []
    for level in LEVELS:
        folder = handoff / level
        source = results[level]
        database = source / "6_final.odb"
        listed.append((level, "layout", "", folder / f"{level}.gds", source / "6_final.gds", None,
                       lambda path, level=level: check_gds(path, level)))
        listed.append((level, "abstract", "", folder / f"{level}.lef", database, database,
                       lambda path, level=level: check_lef(path, level)))
        for corner, name in CORNERS:
            listed.append((level, "timing", name, folder / f"{level}_{corner}.lib", database, database,
                           lambda path, level=level, corner=corner: check_liberty(path, level, corner)))
        listed.append((level, "netlist", "", folder / f"{level}.v", source / "6_final.v", None,
                       lambda path, level=level: check_netlist(path, level)))
        listed.append((level, "parasitics", "typical RC", folder / f"{level}.spef", source / "6_final.spef",
                       None, lambda path, level=level: check_spef(path, level)))
        for mode in ("func", "shift"):
            listed.append((level, "constraints", mode, folder / f"{level}.{mode}.sdc",
                           constraints / f"{level}.{mode}.sdc", database,
                           lambda path, level=level, mode=mode: check_sdc(path, level, mode)))
    return listed


def show(path):
    try:
        return str(path.relative_to(Path.cwd()))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off folder with cqe_lane/ and cqe/")
    parser.add_argument("--lane-results", type=Path, required=True, help="folder of the lane's final database")
    parser.add_argument("--top-results", type=Path, required=True, help="folder of the top's final database")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--platform", type=Path, required=True, help="ORFS platform folder, for its RC rules")
    parser.add_argument("--pin-map", type=Path, required=True,
                        help="committed pin map of the top, to be compared with one from the hand-off abstract")
    options = parser.parse_args()

    manifest = options.handoff / "manifest.txt"
    manifest.unlink(missing_ok=True)
    rc_rules = sorted(options.platform.glob("*.rules"))
    if len(rc_rules) != 1:
        sys.exit(f"handoff: {options.platform} has {len(rc_rules)} RC rule files, and the flow extracts one "
                 "SPEF a level: expected exactly one")

    results = {"cqe_lane": options.lane_results, "cqe": options.top_results}
    rows = []
    failures = []
    for level, view, corner, path, source, database, check in views(options.handoff, results,
                                                                     options.constraints):
        label = f"{level} {view} {corner}".rstrip()
        try:
            if not path.is_file():
                raise ViewError(f"{path}: no such file")
            if path.stat().st_size == 0:
                raise ViewError(f"{path} is empty")
            if not source.is_file():
                raise ViewError(f"{source}: no such file, the source of {path.name}")
            digest = sha256(path)
            if database is None and sha256(source) != digest:
                raise ViewError(f"{path} differs from its source {source}")
            if database is not None and path.stat().st_mtime < database.stat().st_mtime:
                raise ViewError(f"{path} is older than {database}, from which it is written")
            check(path)
        except (ViewError, OSError, UnicodeDecodeError) as error:
            failures.append(str(error))
            print(f"FAIL {label}: {error}")
            continue
        rows.append((level, view, corner or "-", show(path.relative_to(options.handoff)),
                     str(path.stat().st_size), digest, show(source)))
        print(f"ok   {label}")

    # The pin map of the notes must be the one of this abstract.
    generated = options.handoff / "cqe" / "cqe_pins.inc"
    try:
        generated.write_text(render(options.handoff / "cqe" / "cqe.lef", "cqe"))
        if not options.pin_map.is_file() or options.pin_map.read_text() != generated.read_text():
            raise LefError(f"pin map {options.pin_map} differs from the abstract's, copy {show(generated)} over it")
        print(f"ok   pin map {options.pin_map}")
    except (LefError, OSError, ValueError, IndexError) as error:
        failures.append(str(error))
        print(f"FAIL pin map: {error}")

    if failures:
        sys.exit(f"handoff: {len(failures)} failed, {len(rows)} views passed, no manifest written")

    header = ("level", "view", "corner", "file", "bytes", "sha256", "source")
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    lines = [
        "# Hand-off views of cqe_lane and cqe, written by scripts/handoff_manifest.py (make handoff).",
        f"# Lane database: {show(options.lane_results / '6_final.odb')}",
        f"# Top database:  {show(options.top_results / '6_final.odb')}",
        f"# One extraction corner: the platform's only RC rule file is {show(rc_rules[0])},",
        "# so each level has one SPEF, at typical RC. The timing views at SS, TT and FF all rest on it.",
        "# Layout, netlist and parasitics are copies of the source. The abstract and the timing views",
        "# are written from the source database, and each SDC from its mode's constraints on it.",
        "",
        "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
    ]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    temporary = manifest.with_suffix(".tmp")
    temporary.write_text("\n".join(lines) + "\n")
    os.replace(temporary, manifest)
    print(f"handoff: {len(rows)} views listed in {show(manifest)}")


if __name__ == "__main__":
    main()
