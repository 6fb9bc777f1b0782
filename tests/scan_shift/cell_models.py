#!/usr/bin/env python3
"""Write Verilog models of the standard cells that a netlist uses, from the Liberty functions."""

import argparse
import gzip
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()'])")


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def parse_liberty(path, wanted):
    """Pins, functions and sequential groups of the wanted cells."""
    cells = {}
    cell = None
    stack = []
    pin = None
    group = None
    with open_text(path) as handle:
        for line in handle:
            text = line.strip()
            bare = re.sub(r'"[^"]*"', '""', text)
            match = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", text)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = None
                    if name in wanted:
                        cell = {"pins": {}, "ff": None, "latch": None, "icg": False}
                        cells[name] = cell
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    pin = {"direction": None, "function": None}
                    cell["pins"][name] = pin
                elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                    group = {"vars": [v.strip() for v in name.split(",")]}
                    cell[kind] = group
                elif cell is not None and kind == "statetable":
                    cell["icg"] = True
                bare = bare[bare.index("{") + 1:]
            elif cell is not None:
                match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if group is not None and len(stack) == 3:
                        group[key] = value
                    elif pin is not None and len(stack) == 3 and key in ("direction", "function"):
                        pin[key] = value
                    elif key == "clock_gating_integrated_cell":
                        cell["icg"] = True
            for _ in range(bare.count("}")):
                kind = stack.pop() if stack else None
                if kind == "pin":
                    pin = None
                elif kind in ("ff", "latch"):
                    group = None
                elif kind == "cell":
                    cell = None
    return cells


def expression(text):
    """A Liberty boolean function as a Verilog expression."""
    out = []
    position = 0
    while position < len(text.rstrip()):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"can't read function '{text}'")
        token = match.group(1)
        position = match.end()
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append(" & ")
        elif token in ("+", "|"):
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token == "'":
            raise ValueError(f"postfix negation in '{text}'")
        elif token in ("0", "1"):
            out.append("1'b" + token)
        else:
            out.append(token)
    return "".join(out)


def clock_gate_model(name, pins):
    inputs = sorted(p for p, d in pins.items() if d["direction"] == "input")
    if inputs != ["CLK", "ENA", "SE"]:
        raise ValueError(f"{name}: unexpected clock gate pins {inputs}")
    return "\n".join([
        f"module {name} (input CLK, input ENA, input SE, output GCLK);",
        "  reg enabled;",
        "  // enable latch is open while the clock is low; the test enable forces it on",
        "  always @(CLK or ENA or SE)",
        "    if (!CLK)",
        "      enabled = ENA | SE;",
        "  assign GCLK = CLK & enabled;",
        "endmodule",
        "",
    ])


def cell_model(name, cell):
    pins = {p: d for p, d in cell["pins"].items() if d["direction"] in ("input", "output")}
    if cell["icg"]:
        return clock_gate_model(name, pins)
    ports = [f"input {p}" for p, d in sorted(pins.items()) if d["direction"] == "input"]
    ports += [f"output {p}" for p, d in sorted(pins.items()) if d["direction"] == "output"]
    lines = [f"module {name} ({', '.join(ports)});"]

    if cell["ff"]:
        ff = cell["ff"]
        state, complement = ff["vars"]
        clock = ff["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!").strip()
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        events = [f"{edge} {clock}"]
        body = []
        if "clear" in ff:
            lines.append(f"  wire clear = {expression(ff['clear'])};")
            events.append("posedge clear")
            body.append(f"if (clear) {state} <= 1'b0;")
        if "preset" in ff:
            lines.append(f"  wire preset = {expression(ff['preset'])};")
            events.append("posedge preset")
            body.append(f"{'else ' if body else ''}if (preset) {state} <= 1'b1;")
        next_state = f"{state} <= {expression(ff['next_state'])};"
        body.append(f"else {next_state}" if body else next_state)
        lines.append(f"  always @({' or '.join(events)})")
        lines.extend(f"    {statement}" for statement in body)
    elif cell["latch"]:
        latch = cell["latch"]
        state, complement = latch["vars"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {complement} = ~{state};")
        lines.append("  always @*")
        lines.append(f"    if ({expression(latch['enable'])}) {state} = {expression(latch['data_in'])};")

    for pin, data in sorted(pins.items()):
        if data["direction"] != "output":
            continue
        if not data["function"]:
            raise ValueError(f"{name}.{pin} has no function")
        lines.append(f"  assign {pin} = {expression(data['function'])};")
    lines.append("endmodule")
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    used = set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text, re.M))
    used -= {"module", "input", "output", "wire", "assign", "inout", "reg"} | set(args.skip)
    used -= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))

    cells = {}
    for path in args.liberty:
        cells.update(parse_liberty(path, used - set(cells)))

    models = []
    for name in sorted(used):
        if name in cells:
            models.append(cell_model(name, cells[name]))
        elif PHYSICAL_ONLY.match(name):
            models.append(f"module {name} ();\nendmodule\n")
        else:
            sys.exit(f"no Liberty cell for {name}")
    Path(args.out).write_text("`timescale 1ns / 1ps\n\n" + "\n".join(models))
    print(f"{len(models)} cell models written to {args.out}")


if __name__ == "__main__":
    main()
