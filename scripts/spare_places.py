#!/usr/bin/env python3
"""Places of the spare clusters in the routed layout, as a table and a picture with the macros, the
logic, the north input branch and the spare clusters marked."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
SPARE = re.compile(r"^spare(\d+)_")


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
    with open(args.csv, "w") as out:
        out.write(f"# written by scripts/spare_places.py (make spare-places) from {args.def_path}\n")
        out.write("cluster,cells,x_um,y_um,spread_um\n")
        for number in sorted(clusters):
            places = clusters[number]
            x = sum(p[0] for p in places) / len(places)
            y = sum(p[1] for p in places) / len(places)
            spread = max(abs(p[0] - x) + abs(p[1] - y) for p in places)
            out.write(f"spare{number},{len(places)},{x:.2f},{y:.2f},{spread:.2f}\n")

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
    print(f"{len(clusters)} spare clusters, {sum(len(p) for p in clusters.values())} cells")


if __name__ == "__main__":
    main()
