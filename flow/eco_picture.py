#!/usr/bin/env python3
"""Picture of the ECO's layout: the macros, the cells of the release, and the cells that the ECO
added, marked by kind (the patch's cones, the spare cells, the repair's buffers)."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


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
    return cells, die


def physical(name, master):
    return name.startswith(("FILLER", "TAP")) or master.startswith(("FILLER", "DECAP", "TAPCELL"))


def macro_size(path):
    with open(path) as handle:
        for line in handle:
            match = SIZE.match(line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"no SIZE in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    width, height = macro_size(args.macro_lef)
    start, _ = components(args.start)
    final, die = components(args.final)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for number, kind in
              enumerate(["die", "macro", "cell", "cone", "spare", "repair"], 1)}
    top.shapes(layers["die"]).insert(db.DBox(die[0], die[1], die[2], die[3]))

    for name, (master, x, y, orient) in final.items():
        if physical(name, master):
            continue
        if master.startswith("fakeregfile"):
            across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
            top.shapes(layers["macro"]).insert(db.DBox(x, y, x + across, y + up))
            continue
        if name in start:
            top.shapes(layers["cell"]).insert(db.DBox(x, y, x + 0.4, y + 0.27))
            continue
        kind = "cone" if name.startswith("eco_") else "spare" if name.startswith("spare") else "repair"
        size = 1.6 if kind != "repair" else 0.9
        top.shapes(layers[kind]).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "eco"
    colours = {"die": (0x000000, False), "macro": (0x9a9a9a, True), "cell": (0xd8d8d8, True),
               "repair": (0x2e8b57, True), "spare": (0x1f4fd8, True), "cone": (0xd81f1f, True)}
    for kind in ["die", "macro", "cell", "repair", "spare", "cone"]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
        colour, filled = colours[kind]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, int(args.width * (die[3] - die[1]) / (die[2] - die[0])))
    added = [name for name, cell in final.items() if name not in start and not physical(name, cell[0])]
    print(f"{len(added)} cells added: {sum(name.startswith('eco_') for name in added)} in the cones, "
          f"{sum(name.startswith('spare') for name in added)} spare, the rest by the repair")


if __name__ == "__main__":
    main()
