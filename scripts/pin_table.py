#!/usr/bin/env python3
"""Pin map of a hardened block, as reStructuredText tables read from its LEF abstract."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SIDES = ("north", "east", "south", "west")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
TOLERANCE = 1e-6


class LefError(Exception):
    pass


def read_macro(path, wanted):
    """Size, signal pins and supply pins of one macro: {pin: (direction, use, [(layer, rect)])}."""
    size = None
    pins = {}
    macro = None
    pin = None
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
            continue
        if macro != wanted:
            continue
        if keyword == "END" and len(words) == 2 and words[1] == macro:
            macro = None
        elif keyword == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = ["", "SIGNAL", []]
        elif pin is None:
            continue
        elif keyword == "DIRECTION":
            pins[pin][0] = words[1].lower()
        elif keyword == "USE":
            pins[pin][1] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if layer is None:
                raise LefError(f"{path}:{number}: RECT of {pin} before any LAYER")
            pins[pin][2].append((layer, tuple(float(value) for value in words[1:5])))
        elif keyword == "END" and len(words) == 2 and words[1] == pin:
            pin = None
            layer = None
        elif keyword not in ("PORT", "END", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                             "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
            raise LefError(f"{path}:{number}: unexpected line in PIN {pin}: {raw.strip()}")
    if size is None:
        raise LefError(f"{path}: no MACRO {wanted} with a SIZE")
    if not pins:
        raise LefError(f"{path}: MACRO {wanted} has no pins")
    return size, pins


def pin_side(name, shapes, size):
    width, height = size
    sides = set()
    for _, (x1, y1, x2, y2) in shapes:
        if abs(y2 - height) < TOLERANCE:
            sides.add("north")
        elif abs(x2 - width) < TOLERANCE:
            sides.add("east")
        elif abs(y1) < TOLERANCE:
            sides.add("south")
        elif abs(x1) < TOLERANCE:
            sides.add("west")
    if len(sides) != 1:
        raise LefError(f"pin {name} touches {len(sides)} edges of the outline, expected one")
    side = sides.pop()
    x1, y1, x2, y2 = shapes[0][1]
    along = (x1 + x2) / 2 if side in ("north", "south") else (y1 + y2) / 2
    return side, along


def signal_rows(pins, size):
    groups = defaultdict(list)
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if not shapes:
            raise LefError(f"pin {name} has no shape")
        side, along = pin_side(name, shapes, size)
        match = BIT.match(name)
        port, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        layers = {layer for layer, _ in shapes}
        groups[(port, side)].append((bit, along, direction, layers))

    rows = []
    for (port, side), bits in groups.items():
        directions = {direction for _, _, direction, _ in bits}
        if len(directions) != 1:
            raise LefError(f"port {port} mixes directions {sorted(directions)}")
        indices = [bit for bit, _, _, _ in bits if bit is not None]
        if indices:
            if len(indices) != len(bits) or len(set(indices)) != len(indices):
                raise LefError(f"port {port} mixes bits and a scalar pin")
            label = f"{port}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{port}[{indices[0]}]"
        else:
            label = port
        positions = [along for _, along, _, _ in bits]
        layers = sorted(set().union(*(layers for _, _, _, layers in bits)), key=lambda name: int(name[1:]))
        rows.append((SIDES.index(side), min(positions), side, max(positions), len(bits),
                     " ".join(layers), directions.pop(), label))
    rows.sort()
    return [(side, f"{start:.3f}", f"{end:.3f}", str(count), layers, direction, f"``{label}``")
            for _, start, side, end, count, layers, direction, label in rows]


def supply_rows(pins):
    rows = []
    for name, (_, use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        for layer in sorted({layer for layer, _ in shapes}):
            rects = [rect for shape_layer, rect in shapes if shape_layer == layer]
            vertical = all(y2 - y1 > x2 - x1 for x1, y1, x2, y2 in rects)
            horizontal = all(x2 - x1 > y2 - y1 for x1, y1, x2, y2 in rects)
            if not (vertical or horizontal):
                raise LefError(f"supply pin {name} on {layer} mixes strap directions")
            widths = {round(x2 - x1 if vertical else y2 - y1, 3) for x1, y1, x2, y2 in rects}
            centres = sorted(round((x1 + x2) / 2 if vertical else (y1 + y2) / 2, 3) for x1, y1, x2, y2 in rects)
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            pitch = f"{steps.pop():.3f}" if len(steps) == 1 else "varies"
            rows.append((f"``{name}``", layer, "vertical" if vertical else "horizontal", str(len(rects)),
                         " ".join(f"{width:.3f}" for width in sorted(widths)), pitch,
                         f"{centres[0]:.3f}", f"{centres[-1]:.3f}"))
    return rows


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def render(lef, macro):
    """The generated text for one macro of a LEF file."""
    size, pins = read_macro(lef, macro)
    signals = signal_rows(pins, size)
    supplies = supply_rows(pins)
    if not supplies:
        raise LefError(f"{lef}: MACRO {macro} has no supply pins")
    return "\n".join([
        f".. Generated by scripts/pin_table.py from the abstract {lef.name} of the",
        ".. hand-off (make handoff). Edit nothing here: run the script again.",
        "",
        f"Outline of ``{macro}``: {size[0]:.3f} x {size[1]:.3f} um, origin at the south-west corner.",
        "Positions are pin centres along the edge, x on the north and south edges and",
        "y on the east and west edges. Supply straps are given by their centres in the",
        "same way, x for vertical straps and y for horizontal ones.",
        "",
        table(("side", "from (um)", "to (um)", "pins", "layers", "direction", "port"), signals),
        "",
        "Supply pins:",
        "",
        table(("net", "layer", "orientation", "count", "width (um)", "pitch (um)", "first (um)", "last (um)"),
              supplies),
        "",
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path, help="abstract of the block")
    parser.add_argument("--macro", help="macro name (default: the LEF's file name)")
    options = parser.parse_args()

    try:
        text = render(options.lef, options.macro or options.lef.stem)
    except (LefError, OSError, ValueError, IndexError) as error:
        sys.exit(f"pin_table: {error}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
