#!/usr/bin/env python3
"""Places of the spare clusters in the routed layout, as a table and a picture with the macros, the
logic, the north input branch and the spare clusters marked. Given the ECO's layout, the table also
gives the spares of each cluster that the ECO uses and the function that each serves."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
SPARE = re.compile(r"^spare(\d+)_")
SPARE_CELL = re.compile(r"^(spare\d+)_\d+$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def components(path):
    cells = {}
    die = None
    units = 1000
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = DIEAREA.match(line)
            if match:
                die = [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units, orient)
    if die is None or not cells:
        raise SystemExit(f"{path}: no DIEAREA or no COMPONENTS")
    return cells, die


def spare_pins(path):
    pins = {}
    inside = False
    record = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            record.append(line.split("+", 1)[0])
            if "+" not in line and not line.rstrip().endswith(";"):
                continue
            head = "".join(record)
            record = []
            if "(" not in head:
                continue
            net = head.split()[1]
            for inst, pin in PIN.findall(head):
                if SPARE_CELL.match(inst):
                    pins.setdefault(inst, {})[pin] = net
            while not line.rstrip().endswith(";"):
                line = next(handle)
    if not pins:
        raise SystemExit(f"{path}: no spare cell on a net")
    return pins


def function(master, pins, low):
    """What a wired spare computes: inputs on the tie net drop out and joined inputs count once."""
    kind = master.split("x", 1)[0]
    groups = {"INV": [["A"]], "BUF": [["A"]], "NAND2": [["A", "B"]], "NOR2": [["A", "B"]],
              "AOI22": [["A1", "A2"], ["B1", "B2"]], "OAI22": [["A1", "A2"], ["B1", "B2"]]}[kind]
    if kind in ("INV", "BUF"):
        return kind
    terms = []
    for group in groups:
        nets = [pins.get(pin, low) for pin in group]
        live = sorted(set(net for net in nets if net != low))
        if kind in ("NAND2", "AOI22") and low in nets:
            continue
        if live:
            terms.append(len(live))
    if kind == "NAND2":
        return {2: "NAND2", 1: "INV"}.get(terms[0] if terms else 0, "constant")
    if kind == "NOR2":
        return {2: "NOR2", 1: "INV"}.get(sum(terms), "constant")
    if len(terms) != len(groups) and kind == "OAI22":
        return "constant"
    terms.sort(reverse=True)
    if len(terms) == 1:
        return {2: "NAND2" if kind == "AOI22" else "NOR2", 1: "INV"}[terms[0]]
    if not terms:
        return "constant"
    if terms == [1, 1]:
        return "NOR2" if kind == "AOI22" else "NAND2"
    return kind[:3] + "".join(str(term) for term in terms)


def macro_size(path):
    with open(path) as handle:
        for line in handle:
            match = SIZE.match(line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"no SIZE in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--eco-def", help="the ECO's layout, whose spares in use the table lists")
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    width, height = macro_size(args.macro_lef)
    cells, die = components(args.def_path)

    # each cluster at the mean place of its cells
    clusters = {}
    for name, (master, x, y, orient) in cells.items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((x, y))
    if not clusters:
        raise SystemExit(f"{args.def_path}: no spare cells")
    # spares in use: an input off the cluster's tie net or the output wired
    used = {}
    if args.eco_def:
        eco_cells, _ = components(args.eco_def)
        for name, pins in sorted(spare_pins(args.eco_def).items(), key=lambda item: int(item[0].split("_")[1])):
            cluster = SPARE_CELL.match(name).group(1)
            low = f"{cluster}_low"
            if "Y" in pins or any(net != low for pin, net in pins.items() if pin != "Y"):
                kind = eco_cells[name][0].split("_", 1)[0]
                used.setdefault(cluster, []).append(f"{name}:{function(kind, pins, low)}")

    with open(args.csv, "w") as out:
        sources = args.def_path + (f" and {args.eco_def}" if args.eco_def else "")
        out.write(f"# written by scripts/spare_places.py (make spare-places) from {sources}\n")
        out.write("cluster,cells,x_um,y_um,spread_um" + (",eco_used,eco_functions" if args.eco_def else "") + "\n")
        for number in sorted(clusters):
            places = clusters[number]
            x = sum(p[0] for p in places) / len(places)
            y = sum(p[1] for p in places) / len(places)
            spread = max(abs(p[0] - x) + abs(p[1] - y) for p in places)
            row = f"spare{number},{len(places)},{x:.2f},{y:.2f},{spread:.2f}"
            if args.eco_def:
                functions = used.get(f"spare{number}", [])
                row += f",{len(functions)},{' '.join(functions)}"
            out.write(row + "\n")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    kinds = ["die", "macro", "cell", "branch", "spare"]
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
    top.shapes(layers["die"]).insert(db.DBox(die[0], die[1], die[2], die[3]))
    for name, (master, x, y, orient) in cells.items():
        if name.startswith(("FILLER", "TAP")) or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master.startswith("fakeregfile"):
            across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
            top.shapes(layers["macro"]).insert(db.DBox(x, y, x + across, y + up))
        elif SPARE.match(name):
            top.shapes(layers["spare"]).insert(db.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))
        elif name.startswith(("u_config_unit.in_", "u_config_unit.cfg_out_valid", "port_clock_")):
            top.shapes(layers["branch"]).insert(db.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))
        else:
            top.shapes(layers["cell"]).insert(db.DBox(x, y, x + 0.4, y + 0.27))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "spares"
    colours = {"die": (0x000000, False), "macro": (0x9a9a9a, True), "cell": (0xd8d8d8, True),
               "branch": (0xd81f1f, True), "spare": (0x1f4fd8, True)}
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
    print(f"{len(clusters)} spare clusters, {sum(len(p) for p in clusters.values())} cells"
          + (f", {sum(len(f) for f in used.values())} spares used by the ECO" if args.eco_def else ""))


if __name__ == "__main__":
    main()
