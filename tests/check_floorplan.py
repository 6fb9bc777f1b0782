#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets of bellis_gmp."""

import argparse
import glob
import os
import re
import sys

CHECKS = ("outline", "macros", "channels", "pins", "layers", "scan")
UTILIZATION_TOLERANCE = 0.02
ALLOWED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_MASTER = "fakeregfile_128x64"
MACRO_CLOCK_PINS = ("wclk", "rclk")
# unscanned spare flops: 64 in core logic and 8 in each PHY's logic
SPARE_FLOPS = 64 + 4 * 8


class Unreadable(Exception):
    pass


def read_params(path):
    text = open(path).read()
    params = {}
    for name, body in re.findall(r"^set (\w+) \{\n(.*?)^\}$", text, re.S | re.M):
        params[name] = body
    for name, body in re.findall(r"^set (\w+) \{(.+)\}$", text, re.M):
        params.setdefault(name, body)
    for name, value in re.findall(r"^set (\w+) ([^{\s]\S*)$", text, re.M):
        params.setdefault(name, value)
    try:
        die = [float(v) for v in params["floorplan_die"].split()]
        core = [float(v) for v in params["floorplan_core"].split()]
        halo = [float(v) for v in params["floorplan_halo"].split()]
        macros = []
        for line in re.findall(r"\{(\w+ \S+ \d+ [\d.]+ [\d.]+ \w+)\}", params["floorplan_macros"]):
            kind, phy, bank, x, y, orient = line.split()
            macros.append((kind, phy, int(bank), float(x), float(y), orient))
        channels = []
        for phy, pair, box in re.findall(r"\{(\d+) (\d+) \{\d+ \d+\} \{([\d. ]+)\}\}", params["floorplan_channels"]):
            channels.append((int(phy), int(pair), [float(v) for v in box.split()]))
        utilization = float(params["floorplan_utilization"])
    except (KeyError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    if len(macros) != 20 or len(channels) != 8:
        raise Unreadable(f"{path}: {len(macros)} macros and {len(channels)} channels planned")
    return {"die": die, "core": core, "halo": halo, "macros": macros, "channels": channels,
            "utilization": utilization}


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+|override\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(flow_home):
    sizes = {}
    pins = {}
    pattern = os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")
    for path in glob.glob(pattern):
        name = None
        pin = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                name = match.group(1)
                pin = None
                pins[name] = {}
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
            match = re.match(r"\s*(PIN|END|DIRECTION|USE) (\S+)", line)
            if match and name:
                word, value = match.groups()
                if word == "PIN":
                    pin = value
                    pins[name][pin] = [None, "SIGNAL"]
                elif word == "END" and value == pin:
                    pin = None
                elif word == "DIRECTION" and pin:
                    pins[name][pin][0] = value
                elif word == "USE" and pin:
                    pins[name][pin][1] = value
    if MACRO_MASTER not in sizes or not pins.get(MACRO_MASTER):
        raise Unreadable(f"no cell sizes or pins under {pattern}")
    return sizes, pins


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no UNITS")
    dbu = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no DIEAREA")
    die = [int(v) / dbu for v in match.groups()]

    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / dbu, int(y) / dbu, int(x) / dbu + int(count) * int(step) / dbu))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS")
    for name, master, body in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
        if placed:
            components[unescape(name)] = (master, placed.group(1), int(placed.group(2)) / dbu,
                                          int(placed.group(3)) / dbu, placed.group(4))
        else:
            components[unescape(name)] = (master, None, None, None, None)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for body in section.group(1).split("\n    - ")[1:]:
            name = unescape(body.split()[0])
            if re.search(r"\+ USE (POWER|GROUND)", body):
                continue
            layer = re.search(r"\+ LAYER (\S+)", body)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
            pins[name] = (layer.group(1) if layer else None,
                          int(placed.group(1)) / dbu if placed else None,
                          int(placed.group(2)) / dbu if placed else None)

    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if section:
        for name, boxes in re.findall(r"^\s*- (\S+)((?: \( \d+ \d+ \) \( \d+ \d+ \))+)", section.group(1), re.M):
            values = [int(v) / dbu for v in re.findall(r"\d+", boxes)]
            regions[name] = [values[i:i + 4] for i in range(0, len(values), 4)]

    groups = {}
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    if section:
        for body in section.group(1).split(";"):
            head, _, tail = body.partition("+")
            words = head.split()
            if len(words) < 2 or words[0] != "-":
                continue
            region = re.search(r"REGION (\S+)", tail)
            groups[words[1]] = (region.group(1) if region else None, [unescape(w) for w in words[2:]])

    # connections only, up to the first attribute, since routed wiring has parentheses too. A net
    # whose connections are not followed by an attribute or its end is not counted, so it fails.
    nets = None
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        connection = r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)"
        heads = re.findall(r"^[ \t]*- \S+((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*[+;]",
                           section.group(2), re.M)
        if len(heads) != int(section.group(1)):
            raise Unreadable(f"{path}: {len(heads)} of {section.group(1)} nets read")
        nets = [[(unescape(inst), pin) for inst, pin in re.findall(connection, head)] for head in heads]
    return {"dbu": dbu, "die": die, "rows": rows, "components": components, "pins": pins,
            "regions": regions, "groups": groups, "nets": nets}


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, text):
        print(f"{'pass' if ok else 'MISS'}  {text}")
        if not ok:
            self.misses += 1


def close(a, b, tolerance=0.002):
    return abs(a - b) <= tolerance


def on_grid(value, origin, step):
    count = (value - origin) / step
    return abs(count - round(count)) < 1e-3


def macro_key(name):
    match = re.search(r"gen_phy\W*(\d+)\W+u_deskew_buffer\W.*gen_bank\W*(\d+)\W", name)
    if match:
        return ("deskew", match.group(1), int(match.group(2)))
    match = re.search(r"u_elastic_buffer\W.*gen_bank\W*(\d+)\W", name)
    if match:
        return ("elastic", "-", int(match.group(1)))
    return None


def check_outline(design, plan, sizes, report):
    report.check(all(close(a, b) for a, b in zip(design["die"], plan["die"])),
                 f"die {design['die']} is the planned {plan['die']}")
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    height = core[3] - core[1]
    width = core[2] - core[0]
    report.check(abs(height / width - 1.3) < 0.005, f"core {width:.3f} x {height:.3f} um, ratio {height / width:.3f} (1.3)")
    report.check(bool(design["rows"]), f"{len(design['rows'])} rows")
    if design["rows"]:
        low = min(r[1] for r in design["rows"])
        report.check(close(low, core[1]), f"rows start at the core edge ({low:.3f} um)")
    area = 0.0
    unknown = set()
    unplaced = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            unknown.add(master)
            continue
        if status is None:
            unplaced += 1
        area += sizes[master][0] * sizes[master][1]
    if unknown:
        raise Unreadable(f"cells without a size: {sorted(unknown)[:5]}")
    report.check(unplaced == 0, f"{unplaced} components unplaced")
    utilization = area / core_area
    report.check(abs(utilization - plan["utilization"]) <= UTILIZATION_TOLERANCE,
                 f"utilization {100 * utilization:.1f}% at the planned outline, target "
                 f"{100 * plan['utilization']:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f} points")


def check_macros(design, plan, sizes, report):
    planned = {(kind, phy, bank): (x, y, orient) for kind, phy, bank, x, y, orient in plan["macros"]}
    found = {}
    for name, (master, status, x, y, orient) in design["components"].items():
        if master != MACRO_MASTER:
            continue
        key = macro_key(name)
        if key is None:
            report.check(False, f"macro {name} is named as no deskew or elastic bank")
            continue
        found[key] = (name, status, x, y, orient)
    report.check(len(found) == len(planned), f"{len(found)} of {len(planned)} macros found")
    core = plan["core"]
    width = sizes[MACRO_MASTER][0]
    for key in sorted(planned):
        if key not in found:
            report.check(False, f"macro {key} is missing")
            continue
        name, status, x, y, orient = found[key]
        px, py, porient = planned[key]
        def_orient = {"R0": "N", "MY": "FN"}[porient]
        report.check(status in ("FIXED", "FIRM"), f"{name} is fixed ({status})")
        report.check(orient == def_orient and close(x, px) and close(y, py),
                     f"{name} at ({x}, {y}) {orient}, planned ({px}, {py}) {def_orient}")
        report.check(on_grid(x, core[0], SITE_WIDTH) and on_grid(y, core[1], ROW_HEIGHT),
                     f"{name} on the placement grid")
    # each pair faces its channel: the west macro's pins (east edge) and the east macro's pins (west edge)
    for phy in sorted({key[1] for key in found if key[0] == "deskew"}):
        for pair in (0, 1):
            west = found.get(("deskew", phy, 2 * pair))
            east = found.get(("deskew", phy, 2 * pair + 1))
            if not west or not east:
                report.check(False, f"phy {phy} pair {pair} incomplete")
                continue
            facing = west[4] == "FN" and east[4] == "N" and close(west[3], east[3])
            gap = east[2] - (west[2] + width)
            report.check(facing and 8.0 <= gap <= 14.0,
                         f"phy {phy} pair {pair} faces a channel of {gap:.2f} um")
    deskew_east = max((v[2] + width for k, v in found.items() if k[0] == "deskew"), default=0.0)
    for key, (name, status, x, y, orient) in found.items():
        if key[0] == "elastic":
            report.check(orient == "N" and x > deskew_east,
                         f"{name} faces west ({orient}) east of the deskew columns ({x:.2f} > {deskew_east:.2f})")
    # row keep-out around every macro
    halo_x, halo_y = plan["halo"]
    height = sizes[MACRO_MASTER][1]
    blocked = 0
    boxes = [(v[2] - halo_x, v[3] - halo_y, v[2] + width + halo_x, v[3] + height + halo_y) for v in found.values()]
    for name, (master, status, x, y, orient) in design["components"].items():
        if master == MACRO_MASTER or status is None or master not in sizes:
            continue
        w, h = sizes[master]
        for box in boxes:
            if x < box[2] - 1e-3 and x + w > box[0] + 1e-3 and y < box[3] - 1e-3 and y + h > box[1] + 1e-3:
                blocked += 1
                break
    report.check(blocked == 0, f"{blocked} cells inside the {halo_x} x {halo_y} um keep-out of a macro")


def is_register(master):
    return master.startswith(("SDF", "DFF"))


def is_repeater(master):
    return master.startswith(("BUF", "INV", "HB"))


# A register is wired to a macro when it drives a macro input directly or through one buffer or
# inverter, or loads a macro output directly, through one buffer or inverter or through a gate that
# loads it alone. The flops have a QN output only, so no write side register shares a net with a
# macro pin, and a check on direct nets alone would find none.
def pair_registers(design, cells):
    components = design["components"]
    nets = design["nets"]
    if nets is None:
        raise Unreadable("no NETS section")
    terminals = {}
    for index, net in enumerate(nets):
        for inst, pin in net:
            terminals.setdefault(inst, []).append((pin, index))

    def master(inst):
        entry = components.get(inst)
        if entry is None:
            raise Unreadable(f"net connects {inst}, which is no component")
        return entry[0]

    def direction(inst, pin):
        kind = cells.get(master(inst), {}).get(pin)
        if kind is None or kind[0] is None:
            raise Unreadable(f"no direction for pin {pin} of {master(inst)}")
        return kind[0]

    def pins(index, wanted):
        return [(inst, pin) for inst, pin in nets[index] if inst != "PIN" and direction(inst, pin) == wanted]

    def driver(index):
        drivers = pins(index, "OUTPUT")
        return drivers[0][0] if drivers else None

    def found_at_input(index):
        inst = driver(index)
        if inst is None:
            return set()
        if is_register(master(inst)):
            return {inst}
        found = set()
        if is_repeater(master(inst)):
            for pin, other in terminals[inst]:
                if direction(inst, pin) == "INPUT":
                    source = driver(other)
                    if source is not None and is_register(master(source)):
                        found.add(source)
        return found

    def found_at_output(index):
        found = set()
        for inst, _ in pins(index, "INPUT"):
            if is_register(master(inst)):
                found.add(inst)
                continue
            for pin, other in terminals[inst]:
                if direction(inst, pin) != "OUTPUT":
                    continue
                loads = [load for load, _ in pins(other, "INPUT")]
                if is_repeater(master(inst)):
                    found.update(load for load in loads if is_register(master(load)))
                elif len(loads) == 1 and is_register(master(loads[0])):
                    found.add(loads[0])
        return found

    wired = {}
    for name, (kind, *_rest) in components.items():
        key = macro_key(name) if kind == MACRO_MASTER else None
        if key is None or key[0] != "deskew":
            continue
        found = wired.setdefault((int(key[1]), key[2] // 2), set())
        for pin, index in terminals.get(name, []):
            use = cells[MACRO_MASTER].get(pin, [None, None])[1]
            if pin in MACRO_CLOCK_PINS or use in ("POWER", "GROUND"):
                continue
            found |= found_at_input(index) if direction(name, pin) == "INPUT" else found_at_output(index)
    return wired


def check_channels(design, plan, cells, report):
    components = design["components"]
    wired = pair_registers(design, cells)
    for phy, pair, box in plan["channels"]:
        name = f"channel_phy{phy}_pair{pair}"
        boxes = design["regions"].get(name)
        report.check(boxes is not None and any(all(close(a, b) for a, b in zip(found, box)) for found in boxes),
                     f"region {name} at {box}")
        group = design["groups"].get(name)
        members = group[1] if group else []
        outside = 0
        wrong = 0
        registers = 0
        for member in members:
            entry = components.get(member)
            if entry is not None and entry[0].startswith(("SDF", "DFF")):
                registers += 1
                # the reader's row and enable registers drive the read pins of every PHY's macros
                if not re.search(rf"(gen_phy\W*{phy}\W+u_deskew_buffer|^u_deskew_reader)\.", member):
                    wrong += 1
            if entry is None or entry[1] is None:
                outside += 1
                continue
            x, y = entry[2], entry[3]
            if not (box[0] - 1e-3 <= x <= box[2] and box[1] - 1e-3 <= y <= box[3]):
                outside += 1
        report.check(registers > 0 and wrong == 0,
                     f"group {name} holds {registers} registers, all of phy {phy}'s deskew buffer or the reader ({wrong} others)")
        report.check(outside == 0, f"{outside} of its {len(members)} cells outside the channel")
        reached = wired.get((phy, pair), set())
        strays = sorted(reached - set(members))
        report.check(bool(reached) and not strays,
                     f"{len(reached)} registers wired to the pins of phy {phy} pair {pair}'s macros, "
                     f"{len(strays)} outside group {name} {strays[:3]}")


def pin_edge(name):
    if re.match(r"pcs\d_", name):
        return "west"
    if name.startswith("odu_"):
        return "east"
    return "north"


def check_pins(design, plan, report):
    pins = design["pins"]
    report.check(len(pins) == 1490, f"{len(pins)} pins (1490 ports)")
    die = design["die"]
    wrong = []
    for name, (layer, x, y) in pins.items():
        edge = pin_edge(name)
        if x is None or layer not in ALLOWED_LAYERS:
            wrong.append(name)
            continue
        ok = {"west": close(x, die[0], 0.05), "east": close(x, die[2], 0.05), "north": close(y, die[3], 0.05)}[edge]
        if not ok:
            wrong.append(name)
    report.check(not wrong, f"every pin on its interface's edge on M1 to M7 ({len(wrong)} not, {wrong[:3]})")
    # PHY order from the north, each PHY beside its band
    bands = []
    core = plan["core"]
    band = (core[3] - core[1]) / 4
    for phy in range(4):
        ys = [p[2] for n, p in pins.items() if n.startswith(f"pcs{phy}_") and p[2] is not None]
        top = core[3] - phy * band
        inside = bool(ys) and min(ys) >= top - band and max(ys) <= top
        report.check(inside, f"pcs{phy} pins in band {phy} from the north")
        bands.append(ys)
    north = {n: p[1] for n, p in pins.items() if pin_edge(n) == "north" and p[1] is not None}
    width = die[2] - die[0]
    west_end = all(north.get(f"clk_rx{n}", width) < 0.2 * width and north.get(f"rst_rx{n}_n", width) < 0.2 * width
                   for n in range(4))
    report.check(west_end, "receive clocks and resets at the west end of the north edge")
    middle = [north.get(n) for n in ("clk_core", "rst_core_n", "clk_test", "test_mode", "scan_en")]
    report.check(all(v is not None and abs(v - width / 2) < 0.15 * width for v in middle),
                 "core clock, reset and test ports at the middle of the north edge")
    cfg = [v for n, v in north.items() if n.startswith("cfg_")]
    report.check(bool(cfg) and all(abs(v - width / 2) < 0.3 * width for v in cfg),
                 "configuration ports in the middle of the north edge")


def check_layers(config, report):
    low = config.get("MIN_ROUTING_LAYER")
    high = config.get("MAX_ROUTING_LAYER")
    report.check(low in ALLOWED_LAYERS and high == "M7", f"signal routing {low} to {high} (within M1 to M7, top M7)")


def check_scan(design, report):
    plain = []
    scan = 0
    kept = 0
    spares = 0
    for name, (master, *_rest) in design["components"].items():
        if master.startswith("SDF"):
            scan += 1
        elif master.startswith("DFF"):
            if re.search(r"(^|\.)u_reset_sync\w*\.stage", name):
                kept += 1
            elif re.fullmatch(r"spare_flop_(core|rx[0-3])_\d+", name):
                spares += 1
            else:
                plain.append(name)
    report.check(scan > 0, f"{scan} scan flops")
    report.check(not plain, f"{len(plain)} plain flops outside the reset synchronizers and spares {plain[:3]}")
    report.check(kept == 10, f"{kept} reset synchronizer flops kept plain (10)")
    report.check(spares == SPARE_FLOPS, f"{spares} spare flops kept plain ({SPARE_FLOPS})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--params", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--checks", default=",".join(CHECKS))
    args = parser.parse_args()
    checks = args.checks.split(",")
    report = Report()
    try:
        unknown = [c for c in checks if c not in CHECKS]
        if unknown:
            raise Unreadable(f"unknown checks {unknown}")
        plan = read_params(args.params)
        config = read_config(args.config)
        sizes, cells = read_lef(args.flow_home)
        design = read_def(args.def_path)
        print(f"{args.def_path}: {len(design['components'])} components, {len(design['pins'])} pins")
        if "outline" in checks:
            check_outline(design, plan, sizes, report)
        if "macros" in checks:
            check_macros(design, plan, sizes, report)
        if "channels" in checks:
            check_channels(design, plan, cells, report)
        if "pins" in checks:
            check_pins(design, plan, report)
        if "layers" in checks:
            check_layers(config, report)
        if "scan" in checks:
            check_scan(design, report)
    except (OSError, Unreadable) as error:
        print(f"FAIL  cannot read: {error}")
        return 2
    print(f"{report.misses} misses" if report.misses else "floorplan and scan checks pass")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
