"""ASAP7 cell models for Icarus, made at run time from the kit's Verilog."""

import os
import re
from pathlib import Path

VT_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")

BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.S | re.M)
SPECIFY = re.compile(r"\bspecify\b.*?\bendspecify\b", re.S)
DELAYED = re.compile(r"\bdelayed_(\w+)\b")


def kit_directory():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    directory = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not directory.is_dir():
        raise RuntimeError(f"missing file: {directory}")
    return directory


def build_models(output):
    """Write every kit cell under its RVT, LVT and SLVT names into output.

    The kit's files are the RVT TT set. The copies differ only in name, which
    is all that a logic simulation needs. The timing checks are dropped, and
    the delayed_* nets that they would drive are tied to their pins, because
    Icarus leaves them floating without -gspecify.
    """
    sources = sorted(kit_directory().glob("asap7sc7p5t_*.v"))
    sources.append(kit_directory() / "empty.v")
    if len(sources) < 2:
        raise RuntimeError(f"missing file: no asap7sc7p5t_*.v in {kit_directory()}")

    primitives = {}
    modules = {}
    for source in sources:
        text = source.read_text()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            body = match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, body)
                continue
            body = SPECIFY.sub("", body)
            header = re.match(r"\s*module\s+\w+\s*(\([^)]*\))?", body).group(1) or ""
            ports = set(re.findall(r"\w+", header))
            pins = sorted(set(DELAYED.findall(body)) & ports)
            if pins:
                ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins)
                body = re.sub(r"(\n\s*endmodule)$", "\n" + ties.rstrip("\n") + r"\1", body)
            modules.setdefault(name, body)

    if not modules:
        raise RuntimeError(f"no cell modules read from {kit_directory()}")

    lines = ["`timescale 1ps/1ps", ""]
    lines += list(primitives.values())
    for name, body in modules.items():
        if not name.endswith(VT_SUFFIXES[0]):
            lines.append(body)
            continue
        base = name[: -len(VT_SUFFIXES[0])]
        for suffix in VT_SUFFIXES:
            lines.append(re.sub(rf"\b{name}\b", base + suffix, body, count=1))
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n\n".join(lines) + "\n")
    return len(modules)
