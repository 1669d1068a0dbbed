#!/usr/bin/env python3
"""Idle activity of a power_ratio run with the clock gates taken out."""

import argparse
import os
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="activity folder of a run (BUILD/activity)")
    parser.add_argument("target", type=Path, help="folder for the doctored activity")
    options = parser.parse_args()

    for name in ("workload.vcd", "partial.vcd", "idle.vcd"):
        if not (options.source / name).is_file():
            sys.exit(f"running_clocks: missing file: {options.source / name}")
    options.target.mkdir(parents=True, exist_ok=True)
    for name in ("workload.vcd", "partial.vcd"):
        link = options.target / name
        link.unlink(missing_ok=True)
        os.symlink((options.source / name).resolve(), link)

    # Every net on a clock pin follows core_clk, as it would with no gate on the way.
    root = None
    clocks = set()
    with open(options.source / "idle.vcd", "rb") as source, open(options.target / "idle.vcd", "wb") as target:
        for line in source:
            target.write(line)
            fields = line.split()
            if fields[:1] == [b"$var"]:
                if fields[4] == b"core_clk":
                    root = fields[3]
                elif re.search(rb"/(CLK|GCLK|clk)$", fields[4]):
                    clocks.add(fields[3])
            elif fields[:1] == [b"$enddefinitions"]:
                break
        if root is None or not clocks:
            sys.exit("running_clocks: no core_clk or no clock pin in the idle activity")
        clocks.discard(root)
        for line in source:
            if line[:1] in b"01xz" and line[1:].strip() in clocks:
                continue
            target.write(line)
            if line[:1] in b"01" and line[1:].strip() == root:
                target.write(b"".join(line[:1] + code + b"\n" for code in clocks))
    print(f"running_clocks: {len(clocks)} clock nets follow core_clk in {options.target / 'idle.vcd'}")


if __name__ == "__main__":
    main()
