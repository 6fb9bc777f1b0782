#!/usr/bin/env python3
"""Picture of the ECO's layout: the macros, the cells, the spare clusters, the spares that the ECO
wired and the cells whose pins it moved."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
SPARE = re.compile(r"^(spare\d+)_\d+$|^(spare_flop_\w+_\d+)$")


def read_def(path):
    cells = {}
    nets = {}
    die = None
    units = 1000
    section = None
    record = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = DIEAREA.match(line)
            if match:
                die = [int(value) / units for value in match.groups()]
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            record.append(line.split("+ ROUTED", 1)[0] if section == "NETS" else line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(record)
            record = []
            if section == "COMPONENTS":
                match = COMPONENT.search(text)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units, orient)
            else:
                head = text.split("+", 1)[0]
                nets[head.split()[1]] = PIN.findall(head)
    if die is None or not cells:
        raise SystemExit(f"{path}: no DIEAREA or no COMPONENTS")
    return cells, nets, die


def net_of_pins(nets):
    pins = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins[(inst, pin)] = net
    return pins


def macro_size(path):
    with open(path) as handle:
        for line in handle:
            match = SIZE.match(line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"no SIZE in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    width, height = macro_size(args.macro_lef)
    start_cells, start_nets, _ = read_def(args.start)
    cells, nets, die = read_def(args.final)
    if set(start_cells) != set(cells):
        raise SystemExit("the ECO's layout holds other cells than the start layout")
    before = net_of_pins(start_nets)
    after = net_of_pins(nets)

    # a spare is used once a pin leaves its cluster's tie net; other cells whose pins changed net
    used = set()
    moved = set()
    for (inst, pin), net in after.items():
        match = SPARE.match(inst)
        if match:
            # a spare flop's clock pin is on its domain's tree from the start
            if match.group(2) and pin != "D":
                continue
            if net != f"{match.group(1) or match.group(2)}_low":
                used.add(inst)
        elif inst != "PIN" and before.get((inst, pin)) != net and not inst.endswith("_tie"):
            moved.add(inst)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    kinds = ["die", "macro", "cell", "spare", "moved", "used"]
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    for name, (master, x, y, orient) in cells.items():
        if name.startswith(("FILLER", "TAP")) or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master.startswith("fakeregfile"):
            across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
            top.shapes(layers["macro"]).insert(db.DBox(x, y, x + across, y + up))
            continue
        kind = "used" if name in used else "moved" if name in moved else "spare" if name.startswith("spare") else "cell"
        size = {"cell": 0.0, "spare": 0.8, "moved": 1.2, "used": 1.6}[kind]
        if kind == "cell":
            top.shapes(layers["cell"]).insert(db.DBox(x, y, x + 0.4, y + 0.27))
        else:
            top.shapes(layers[kind]).insert(db.DBox(x - size, y - size, x + size, y + size))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "eco"
    colours = {"die": (0x000000, False), "macro": (0x9a9a9a, True), "cell": (0xd8d8d8, True),
               "spare": (0x9db4f0, True), "moved": (0x2e8b57, True), "used": (0xd81f1f, True)}
    for kind in kinds:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{kinds.index(kind) + 1}/0@{index + 1}"
        colour, filled = colours[kind]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, int(args.width * (die[3] - die[1]) / (die[2] - die[0])))
    print(f"{len(used)} spares used, {len(moved)} other cells with a pin on another net")


if __name__ == "__main__":
    main()
