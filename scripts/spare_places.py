#!/usr/bin/env python3
"""Places of the spare cells and spare flops in the routed layout, as a table and a picture with the
macros, the logic, the north input branch, the spare clusters and the spare flops marked. Given the
ECO's layout, the table also gives the spares that the ECO uses and the function that each serves."""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
CLUSTER_CELL = re.compile(r"^(spare\d+)_(\d+|tie)$")
FLOP = re.compile(r"^spare_flop_(core|rx[0-3])_(\d+)$")
FLOP_TIE = re.compile(r"^(spare_flop_(?:core|rx[0-3])_\d+)_tie$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUTS = ("Y", "QN", "L")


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


def is_spare(name):
    return bool(CLUSTER_CELL.match(name) or FLOP.match(name) or FLOP_TIE.match(name))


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
                if is_spare(inst):
                    pins.setdefault(inst, {})[pin] = net
            while not line.rstrip().endswith(";"):
                line = next(handle)
    if not pins:
        raise SystemExit(f"{path}: no spare cell on a net")
    return pins


def tie_net(name):
    match = CLUSTER_CELL.match(name)
    if match:
        return f"{match.group(1)}_low"
    match = FLOP_TIE.match(name)
    return f"{match.group(1) if match else name}_low"


def function(master, pins, low):
    """What a wired spare computes: inputs on the tie net drop out and joined inputs count once."""
    kind = master.split("x", 1)[0]
    if kind.startswith(("DFF", "TIE")):
        return kind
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
    if args.eco_def and not os.path.exists(args.eco_def):
        raise SystemExit(f"no ECO layout at {args.eco_def}")

    width, height = macro_size(args.macro_lef)
    cells, die = components(args.def_path)

    # clusters at the mean place of their cells
    members = {}
    for name, (master, x, y, orient) in cells.items():
        match = CLUSTER_CELL.match(name)
        if match:
            members.setdefault(match.group(1), []).append((x, y))
    if not members:
        raise SystemExit(f"{args.def_path}: no spare cells")
    centres = {cluster: (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
               for cluster, places in members.items()}

    def nearest(x, y):
        return min(((abs(cx - x) + abs(cy - y), cluster) for cluster, (cx, cy) in centres.items()))

    # spares in use: an input off the tie net, the output wired, or a flop's clock moved
    used = {}
    if args.eco_def:
        eco_cells, _ = components(args.eco_def)
        for name, pins in spare_pins(args.eco_def).items():
            low = tie_net(name)
            wired = any(pin in OUTPUTS and pin != "L" for pin in pins)
            moved = any(net != low for pin, net in pins.items() if pin not in OUTPUTS and pin != "CLK")
            if wired or moved:
                used[name] = function(eco_cells[name][0].split("_", 1)[0], pins, low)

    rows = []
    for name, (master, x, y, orient) in cells.items():
        cluster_match = CLUSTER_CELL.match(name)
        flop_match = FLOP.match(name)
        tie_match = FLOP_TIE.match(name)
        if cluster_match:
            cluster = cluster_match.group(1)
            cx, cy = centres[cluster]
            distance = abs(cx - x) + abs(cy - y)
            domain = "any"
            order = (0, int(cluster[5:]), name)
        elif flop_match or tie_match:
            distance, cluster = nearest(x, y)
            flop = tie_match.group(1) if tie_match else name
            domain_name, number = FLOP.match(flop).groups()
            domain = domain_name if flop_match else "any"
            order = (1, domain_name, int(number), name)
        else:
            continue
        eco = ""
        if args.eco_def:
            eco = used.get(name, "")
        rows.append((order, f"{name},{master},{domain},{x:.3f},{y:.3f},{cluster},{distance:.2f},{eco}"))

    with open(args.csv, "w") as out:
        if args.eco_def:
            out.write(f"# written by scripts/spare_places.py (make spare-places) from {args.def_path} "
                      f"and {args.eco_def}\n")
        else:
            out.write(f"# written by scripts/spare_places.py (make spare-places) from {args.def_path}; "
                      "no ECO layout, so eco_function is empty\n")
        out.write("spare,kind,domain,x_um,y_um,cluster,cluster_um,eco_function\n")
        for _, row in sorted(rows):
            out.write(row + "\n")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    kinds = ["die", "macro", "cell", "branch", "spare", "flop"]
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
    top.shapes(layers["die"]).insert(db.DBox(die[0], die[1], die[2], die[3]))
    for name, (master, x, y, orient) in cells.items():
        if name.startswith(("FILLER", "TAP")) or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master.startswith("fakeregfile"):
            across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
            top.shapes(layers["macro"]).insert(db.DBox(x, y, x + across, y + up))
        elif FLOP.match(name):
            top.shapes(layers["flop"]).insert(db.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0))
        elif CLUSTER_CELL.match(name):
            top.shapes(layers["spare"]).insert(db.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))
        elif name.startswith(("u_config_unit.in_", "u_config_unit.cfg_out_valid", "port_clock_")):
            top.shapes(layers["branch"]).insert(db.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))
        elif not FLOP_TIE.match(name):
            top.shapes(layers["cell"]).insert(db.DBox(x, y, x + 0.4, y + 0.27))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "spares"
    colours = {"die": (0x000000, False), "macro": (0x9a9a9a, True), "cell": (0xd8d8d8, True),
               "branch": (0xd81f1f, True), "spare": (0x1f4fd8, True), "flop": (0xe08a00, True)}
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
    flops = sum(1 for name in cells if FLOP.match(name))
    print(f"{len(members)} spare clusters, {sum(len(p) for p in members.values())} cells, {flops} spare flops"
          + (f", {len(used)} spares used by the ECO" if args.eco_def else ", no ECO layout"))


if __name__ == "__main__":
    main()
