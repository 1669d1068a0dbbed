#!/usr/bin/env python3
"""Activity of a power_report run with the clocks stopped in the idle window."""

import argparse
import os
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="activity folder of a run (BUILD/activity)")
    parser.add_argument("target", type=Path, help="folder for the doctored activity")
    options = parser.parse_args()

    names = ("workload.vcd", "partial.vcd", "idle.vcd", "model.sha256")
    for name in names:
        if not (options.source / name).is_file():
            sys.exit(f"stopped_clocks: missing file: {options.source / name}")
    options.target.mkdir(parents=True, exist_ok=True)
    for name in ("workload.vcd", "partial.vcd"):
        link = options.target / name
        link.unlink(missing_ok=True)
        os.symlink((options.source / name).resolve(), link)

    # The stamp is kept, so the report accepts the folder and meets the stopped clocks.
    shutil.copyfile(options.source / "model.sha256", options.target / "model.sha256")

    # Both clock ports keep their first value and never change after it.
    codes = set()
    with open(options.source / "idle.vcd", "rb") as source, open(options.target / "idle.vcd", "wb") as target:
        for line in source:
            target.write(line)
            fields = line.split()
            if fields[:1] == [b"$var"] and fields[4] in (b"core_clk", b"axil_clk"):
                codes.add(fields[3])
            elif fields[:1] == [b"$enddefinitions"]:
                break
        if len(codes) != 2:
            sys.exit("stopped_clocks: no core_clk and axil_clk in the idle activity")
        seen = set()
        for line in source:
            if line[:1] in b"01xz" and line[1:].strip() in codes:
                code = line[1:].strip()
                if code in seen:
                    continue
                seen.add(code)
            target.write(line)


if __name__ == "__main__":
    main()
