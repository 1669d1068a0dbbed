"""ASAP7 cell models for Icarus and Verilator, made at run time from the kit's Verilog."""

import os
import re
from pathlib import Path

VT_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")

BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", re.S | re.M)
SPECIFY = re.compile(r"\bspecify\b.*?\bendspecify\b", re.S)
DELAYED = re.compile(r"\bdelayed_(\w+)\b")
UDP_INSTANCE = re.compile(r"^(\s*)(altos_\w+)(\s*\()", re.M)

# Two-state stand-ins for the kit's sequential primitives
VERILATOR_PRIMITIVES = {
    "altos_dff": """module altos_dff (q, v, clk, d, xcr);
\toutput reg q;
\tinput v, clk, d, xcr;
\talways @(posedge clk) q <= d;
endmodule""",
    "altos_dff_err": """module altos_dff_err (q, clk, d);
\toutput q;
\tinput clk, d;
\tassign q = 1'b0;
endmodule""",
    "altos_dff_sr_0": """module altos_dff_sr_0 (q, v, clk, d, s, r, xcr);
\toutput reg q;
\tinput v, clk, d, s, r, xcr;
\talways @(posedge clk or posedge s or posedge r)
\t\tif (r) q <= 1'b0;
\t\telse if (s) q <= 1'b1;
\t\telse q <= d;
endmodule""",
    "altos_dff_sr_err": """module altos_dff_sr_err (q, clk, d, s, r);
\toutput q;
\tinput clk, d, s, r;
\tassign q = 1'b0;
endmodule""",
    "altos_latch": """module altos_latch (q, v, clk, d);
\toutput reg q;
\tinput v, clk, d;
\talways @(clk or d)
\t\tif (clk) q <= d;
endmodule""",
}


def kit_directory():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise RuntimeError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    directory = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not directory.is_dir():
        raise RuntimeError(f"missing file: {directory}")
    return directory


def build_models(output, verilator=False):
    """Write every kit cell under its RVT, LVT and SLVT names into output.

    The kit's files are the RVT TT set. The copies differ only in name, which
    is all that a logic simulation needs. The timing checks are dropped, and
    the delayed_* nets that they would drive are tied to their pins, because
    Icarus leaves them floating without -gspecify.

    Verilator updates a sequential primitive at once, not at the end of the
    time step, so flops on one edge race and a chain can skip a flop. With
    verilator set, the primitives are replaced by modules with nonblocking
    assignments, and their instances in the cells are given names.
    """
    sources = sorted(kit_directory().glob("asap7sc7p5t_*.v"))
    sources.append(kit_directory() / "empty.v")
    if len(sources) < 2:
        raise RuntimeError(f"missing file: no asap7sc7p5t_*.v in {kit_directory()}")

    primitives = {}
    modules = {}
    used = set()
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
            if verilator:
                instances = UDP_INSTANCE.findall(body)
                used.update(primitive for _, primitive, _ in instances)
                numbers = iter(range(len(instances)))
                body = UDP_INSTANCE.sub(lambda found: f"{found[1]}{found[2]} u_udp{next(numbers)}{found[3]}", body)
            modules.setdefault(name, body)

    if not modules:
        raise RuntimeError(f"no cell modules read from {kit_directory()}")

    lines = ["`timescale 1ps/1ps", ""]
    if verilator:
        missing = sorted(used - set(VERILATOR_PRIMITIVES))
        if missing:
            raise RuntimeError(f"no Verilator model of the kit's primitives {', '.join(missing)}")
        lines += [VERILATOR_PRIMITIVES[name] for name in sorted(used)]
    else:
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
