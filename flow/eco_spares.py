#!/usr/bin/env python3
"""Maps the gates and registers of a synthesized patch onto free spare cells and spare flops of a
routed layout and writes the layout session's edit script, the table of spares used and the pins that
the ECO wires. A binding with 'loads' stands for the pins that the bound pin's net drives, scan inputs
excepted, listed from the layout; a binding with 'clock' names a register clock pin whose clock tree
the patch's registers share. --resolve writes the binding so listed and stops."""

import argparse
import re
import sys
from collections import defaultdict

# library cells of the patch and the spare kinds that can serve each, best first: a pin of the kind
# is taken by a pin of the cell, tied low or joined to another pin of the same input. A joined or
# larger kind counts as this much farther away, in um, because it loads its inputs more
INV = "INVx2_ASAP7_75t_L"
BUF = "BUFx4f_ASAP7_75t_L"
NAND2 = "NAND2x1_ASAP7_75t_L"
NOR2 = "NOR2x1_ASAP7_75t_L"
AOI22 = "AOI22x1_ASAP7_75t_L"
OAI22 = "OAI22x1_ASAP7_75t_L"
STAND_IN_UM = 3.0
KINDS = {
    INV: [(INV, {"A": ("A",)}, []), (NAND2, {"A": ("A", "B")}, []), (NOR2, {"A": ("A", "B")}, [])],
    BUF: [(BUF, {"A": ("A",)}, [])],
    NAND2: [(NAND2, {"A": ("A",), "B": ("B",)}, []), (AOI22, {"A": ("A1",), "B": ("A2",)}, ["B1", "B2"]),
            (OAI22, {"A": ("A1", "A2"), "B": ("B1", "B2")}, [])],
    NOR2: [(NOR2, {"A": ("A",), "B": ("B",)}, []), (AOI22, {"A": ("A1", "A2"), "B": ("B1", "B2")}, [])],
    AOI22: [(AOI22, {"A1": ("A1",), "A2": ("A2",), "B1": ("B1",), "B2": ("B2",)}, [])],
    OAI22: [(OAI22, {"A1": ("A1",), "A2": ("A2",), "B1": ("B1",), "B2": ("B2",)}, [])],
    "AOI21x1_ASAP7_75t_L": [(AOI22, {"A1": ("A1",), "A2": ("A2",), "B": ("B1", "B2")}, [])],
    "OAI21x1_ASAP7_75t_L": [(OAI22, {"A1": ("A1",), "A2": ("A2",), "B": ("B1",)}, ["B2"])],
}
TIE_LOW = "TIELOx1_ASAP7_75t_L"
OUTPUTS = {"Y"}
SCAN_INPUTS = {"SI"}
REACH = ("pin", "loads", "clock")

# spare flops: D on a tie net of its own, QN open, CLK on its domain's clock tree, which the ECO
# never touches. A register of the patch is written as this cell and keeps its clock pin's net.
FLOP = "DFFHQNx1_ASAP7_75t_L"
FLOP_NAME = re.compile(r"spare_flop_([a-z]+\d*)_(\d+)$")
FLOP_DATA = {"D": ("D",)}
FLOP_CLOCK = "CLK"

# clock tree cells that the domain's root is found through, by their pins on clock nets: buffers and
# inverters (A to Y) and clock gates (CLK to GCLK). A clock mux, with two clock inputs, or a port
# ends the search.
TREE_PINS = {"Y": "A", "GCLK": "CLK"}


def output_pin(cell):
    return "QN" if cell == FLOP else "Y"


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def plain(name):
    return name.replace("\\", "")


def read_gates(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"eco_spares: no module in {path}")
    body = module.group(3)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"\b(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body):
        for name in [n.strip() for n in names.split(",")]:
            bits = [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)] if msb else [name]
            for bit in bits:
                ports[bit] = direction
    gates = []
    for cell, inst, pins in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\)\s*;", body, re.M | re.S):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
        gates.append({"cell": cell, "name": inst, "pins": connections})
    assigns = re.findall(r"\bassign\s+(\S+)\s*=\s*([^;]+);", body)
    return module.group(1), ports, gates, assigns


def read_bind(path):
    bind = []
    for line in open(path):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) == 3:
            line.append("pin")
        if len(line) != 4 or line[3] not in REACH:
            sys.exit(f"eco_spares: {path}: expected port, instance, pin and optionally 'loads': {' '.join(line)}")
        bind.append(tuple(line))
    return bind


def read_layout(path, drivers):
    places = {}
    spare_pins = defaultdict(dict)
    loads = {}
    clock_nets = defaultdict(list)
    section = None
    net = None
    header = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    spare_pin = re.compile(r"\(\s*(spare\d+_(?:\d+|tie)|spare_flop_[a-z]+\d*_\d+(?:_tie)?)\s+(\w+)\s*\)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    units = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = component.match(line)
                if match:
                    places[plain(match.group(1))] = (match.group(2), int(match.group(3)) / units,
                                                      int(match.group(4)) / units)
            elif section == "nets":
                if line.startswith("    - "):
                    net = line.split()[1]
                    header = []
                if header is not None:
                    header.append(line.split("+", 1)[0])
                    if "+" in line or ";" in line:
                        pins = [(plain(i), p) for i, p in connection.findall(" ".join(header))]
                        for pin in pins:
                            if pin in drivers:
                                loads[pin] = (net, [other for other in pins if other != pin])
                        if "USE CLOCK" in line:
                            clock_nets[net] = pins
                        header = None
                for inst, pin in spare_pin.findall(line):
                    spare_pins[inst][pin] = net
    return places, spare_pins, loads, clock_nets


def clock_roots(clock_nets):
    """The root of each register clock pin's tree, by (instance, pin): the first net upwards whose
    driver is no tree cell."""
    net_of = {}
    clock_pins = defaultdict(set)
    for net, pins in clock_nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            clock_pins[inst].add(pin)
    driver_of = {}
    for (inst, pin), net in net_of.items():
        if pin in TREE_PINS and clock_pins[inst] == {pin, TREE_PINS[pin]}:
            driver_of[net] = (inst, pin)
    roots = {}

    def root(net):
        seen = set()
        while net in driver_of and net not in seen:
            seen.add(net)
            inst, pin = driver_of[net]
            above = net_of.get((inst, TREE_PINS[pin]))
            if above is None:
                break
            net = above
        return net

    for net, pins in clock_nets.items():
        top = None
        for inst, pin in pins:
            if pin == FLOP_CLOCK:
                top = top or root(net)
                roots[(inst, pin)] = top
    return roots


def resolve_bind(bind, loads):
    """Bound pins one per line, with a 'loads' entry replaced by the pins that its net drives, scan
    inputs excepted; also returns those pins by the driving pin, for the check at edit time."""
    resolved = []
    moved = {}
    for port, inst, pin, reach in bind:
        if reach == "pin":
            resolved.append((port, inst, pin))
            continue
        key = (plain(inst), pin)
        if key not in loads:
            sys.exit(f"eco_spares: no net on {inst}/{pin}")
        net, others = loads[key]
        if any(other_inst == "PIN" for other_inst, _ in others):
            sys.exit(f"eco_spares: net {net} on {inst}/{pin} reaches a port, which the edits do not move")
        taken = sorted((other_inst, other_pin) for other_inst, other_pin in others
                       if other_pin not in SCAN_INPUTS)
        if not taken:
            sys.exit(f"eco_spares: net {net} on {inst}/{pin} drives no pin but scan inputs")
        moved[(port, inst, pin)] = taken
        resolved += [(port, load_inst, load_pin) for load_inst, load_pin in taken]
    return resolved, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gates")
    parser.add_argument("--bind", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--edits")
    parser.add_argument("--table")
    parser.add_argument("--through")
    parser.add_argument("--reads", help="pins that the patch reads, for timing the paths that start there")
    parser.add_argument("--flops", help="spare flops in use, each with the clock pin that it shares a tree with")
    parser.add_argument("--resolve", help="write the binding one pin a line and stop")
    args = parser.parse_args()

    bind = read_bind(args.bind)
    places, spare_pins, loads, clock_nets = read_layout(
        args.layout, {(plain(i), p) for _, i, p, r in bind if r == "loads"})
    clocks = {port: (inst, pin) for port, inst, pin, reach in bind if reach == "clock"}
    bind = [line for line in bind if line[3] != "clock"]
    bind, moved = resolve_bind(bind, loads)
    roots = clock_roots(clock_nets)
    for port, (inst, pin) in clocks.items():
        if (plain(inst), pin) not in roots:
            sys.exit(f"eco_spares: {inst}/{pin} is no register clock pin on a clock net")
    if args.resolve:
        with open(args.resolve, "w") as out:
            out.write(f"# written by flow/eco_spares.py from {args.bind} and {args.layout}\n")
            out.write("\n".join(f"{port} {inst} {pin}" for port, inst, pin in bind) + "\n")
            out.write("".join(f"{port} {inst} {pin} clock\n" for port, (inst, pin) in clocks.items()))
        print(f"eco_spares: {len(bind)} bound pins, {sum(len(v) for v in moved.values())} of them loads, "
              f"{len(clocks)} clocks")
        return
    if not (args.gates and args.edits and args.table and args.through):
        sys.exit("eco_spares: --gates, --edits, --table and --through are needed for the edits")

    top, ports, gates, assigns = read_gates(args.gates)

    for port, inst, pin in bind + [(port, inst, pin) for port, (inst, pin) in clocks.items()]:
        if port not in ports:
            sys.exit(f"eco_spares: {port} is no port of {top}")
        if plain(inst) not in places:
            sys.exit(f"eco_spares: no instance {inst} in {args.layout}")
    for port in clocks:
        if ports[port] != "input":
            sys.exit(f"eco_spares: clock {port} is no input of {top}")
    unbound = sorted(p for p in ports if p not in {port for port, _, _ in bind} | set(clocks))
    if unbound:
        sys.exit(f"eco_spares: ports without a layout pin: {' '.join(unbound)}")

    # free spares: every input on the cluster's low net and the output open
    clusters = {}
    free = defaultdict(list)
    for name, (master, x, y) in places.items():
        match = re.match(r"spare(\d+)_(\d+|tie)$", name)
        if not match:
            continue
        cluster = f"spare{match.group(1)}"
        if match.group(2) == "tie":
            clusters[cluster] = (x, y)
            continue
        low = f"{cluster}_low"
        pins = spare_pins.get(name, {})
        inputs = [p for p in pins if p not in OUTPUTS]
        if inputs and all(pins[p] == low for p in inputs) and "Y" not in pins:
            free[master].append((name, cluster, x, y))
    if not clusters:
        sys.exit(f"eco_spares: no spare cluster in {args.layout}")

    # free spare flops: D on its own tie net, QN open, and the clock pin on a tree
    flop_roots = {}
    for name, (master, x, y) in places.items():
        match = FLOP_NAME.match(name)
        if not match or master != FLOP:
            continue
        pins = spare_pins.get(name, {})
        root = roots.get((name, FLOP_CLOCK))
        if root is None:
            sys.exit(f"eco_spares: spare flop {name} has no clock tree")
        flop_roots[name] = (match.group(1), root)
        if pins.get("D") == f"{name}_low" and "QN" not in pins:
            free[FLOP].append((name, match.group(1), x, y))
    for domain in {domain for domain, _ in flop_roots.values()}:
        if len({root for d, root in flop_roots.values() if d == domain}) != 1:
            sys.exit(f"eco_spares: the spare flops of {domain} hang on more than one clock tree")

    # nets of the patch: driven by a port, a gate or a tie cell
    driver = {}
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)
    low_nets = set()
    logic = []
    for gate in gates:
        if gate["cell"] == TIE_LOW:
            low_nets.update(gate["pins"].values())
            continue
        if gate["cell"] not in KINDS and gate["cell"] != FLOP:
            sys.exit(f"eco_spares: {gate['name']} is a {gate['cell']}, which no spare kind serves")
        logic.append(gate)
        driver[gate["pins"][output_pin(gate["cell"])]] = ("gate", gate["name"])
    alias = {}
    for left, right in assigns:
        right = right.strip()
        if right in ("1'b0", "1'h0"):
            low_nets.add(left)
        elif re.match(r"1'[bh]1", right):
            sys.exit(f"eco_spares: {left} is constant 1, which no spare gives")
        else:
            alias[left] = right

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    # each register's clock is a bound clock port, and its tree that of the bound pin
    flop_root = {}
    for gate in logic:
        if gate["cell"] != FLOP:
            continue
        clock = resolve(gate["pins"].get(FLOP_CLOCK, ""))
        if clock not in clocks:
            sys.exit(f"eco_spares: the clock of register {gate['name']} is no port bound with 'clock'")
        if resolve(gate["pins"].get("D", "")) in low_nets:
            sys.exit(f"eco_spares: register {gate['name']} has a constant D")
        inst, pin = clocks[clock]
        flop_root[gate["name"]] = roots[(plain(inst), pin)]

    def data_pins(gate):
        return {pin: net for pin, net in gate["pins"].items()
                if not (gate["cell"] == FLOP and pin == FLOP_CLOCK)}

    for gate in logic:
        for pin, net in data_pins(gate).items():
            if resolve(net) in clocks:
                sys.exit(f"eco_spares: clock {resolve(net)} reaches {gate['name']}/{pin}, which is no register clock")

    # places: bound pins are fixed, gates settle at the mean of what they connect
    fixed = defaultdict(list)
    for port, inst, pin in bind:
        fixed[port].append(places[plain(inst)][1:])
    members = defaultdict(list)
    for gate in logic:
        for pin, net in data_pins(gate).items():
            members[resolve(net)].append(gate["name"])
    position = {}
    anchors = [p for points in fixed.values() for p in points]
    start = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
    for gate in logic:
        position[gate["name"]] = start
    for _ in range(100):
        for gate in logic:
            points = []
            for net in {resolve(n) for n in data_pins(gate).values()}:
                points += fixed.get(net, [])
                points += [position[g] for g in members[net] if g != gate["name"]]
            if points:
                position[gate["name"]] = (sum(p[0] for p in points) / len(points),
                                          sum(p[1] for p in points) / len(points))

    # nearest free spare of the kind, gates nearest the fixed pins first
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def fixed_distance(gate):
        points = [p for net in data_pins(gate).values() for p in fixed.get(resolve(net), [])]
        return min((distance(position[gate["name"]], p) for p in points), default=1e9)

    # the changed pins that each gate feeds
    readers = defaultdict(list)
    for gate in logic:
        for pin, net in data_pins(gate).items():
            if pin != output_pin(gate["cell"]):
                readers[resolve(net)].append(gate)
    feeds = {}

    def cone(gate):
        if gate["name"] not in feeds:
            output = resolve(gate["pins"][output_pin(gate["cell"])])
            pins = {f"{inst}/{pin}" for port, inst, pin in bind if resolve(port) == output}
            for reader in readers[output]:
                pins |= cone(reader)
            feeds[gate["name"]] = pins
        return feeds[gate["name"]]

    # gates on every path of their cone, those nearest the changed pins, choose first
    levels = {}

    def level(gate):
        if gate["name"] not in levels:
            output = resolve(gate["pins"][output_pin(gate["cell"])])
            later = [level(reader) for reader in readers[output]]
            levels[gate["name"]] = 1 + min(later) if later else 0
        return levels[gate["name"]]

    assigned = {}
    for gate in sorted(logic, key=lambda gate: (level(gate), fixed_distance(gate), gate["name"])):
        target = position[gate["name"]]
        options = []
        if gate["cell"] == FLOP:
            for spare in free[FLOP]:
                if flop_roots[spare[0]][1] == flop_root[gate["name"]]:
                    options.append((distance((spare[2], spare[3]), target), spare[0], spare, (FLOP, FLOP_DATA, [])))
        else:
            for rank, realization in enumerate(KINDS[gate["cell"]]):
                for spare in free[realization[0]]:
                    cost = distance((spare[2], spare[3]), target) + rank * STAND_IN_UM
                    options.append((cost, spare[0], spare, realization))
        if not options:
            sys.exit(f"eco_spares: no free spare left for {gate['name']} ({gate['cell']})")
        _, _, choice, realization = min(options, key=lambda option: option[:2])
        free[realization[0]].remove(choice)
        assigned[gate["name"]] = (choice, realization)
        position[gate["name"]] = (choice[2], choice[3])



    def nearest_cluster(point):
        return min(clusters, key=lambda c: (distance(clusters[c], point), c))

    # edit script: read the bound nets first, then wire the spares, then the changed pins
    lines = []
    handle = {}
    for (port, inst, pin), taken in moved.items():
        listed = " ".join(f"{{{def_name(load_inst)} {load_pin}}}" for load_inst, load_pin in taken)
        lines.append(f"eco_check_loads {{{def_name(inst)}}} {pin} {{{listed}}}")
    for port, inst, pin in bind:
        if ports[port] == "input" and port not in handle:
            handle[port] = f"in{len(handle)}"
            lines.append(f"set {handle[port]} [eco_pin_net {{{def_name(inst)}}} {pin}]")
    for net in sorted({resolve(g["pins"][output_pin(g["cell"])]) for g in logic}):
        handle[net] = f"net{len(handle)}"
        name = f"eco_{top}_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")
        lines.append(f"set {handle[net]} [eco_new_net {name}]")

    table = [("cluster", "kind", "instance", "serves", "patch_gate", "distance_um")]
    through = []
    flops = []
    for gate in logic:
        (spare, cluster, x, y), (kind, pin_map, ties) = assigned[gate["name"]]
        out_pin = output_pin(gate["cell"])
        if kind == FLOP:
            inst, pin = clocks[resolve(gate["pins"][FLOP_CLOCK])]
            lines.append(f"eco_check_clock {spare} {{{def_name(inst)}}} {pin}")
            flops.append(f"{spare} {def_name(inst)} {pin}")
        for pin, net in data_pins(gate).items():
            net = resolve(net)
            if pin != out_pin and pin not in pin_map:
                sys.exit(f"eco_spares: pin {pin} of {gate['cell']} has no pin on {kind}")
            for target in (out_pin,) if pin == out_pin else pin_map[pin]:
                if net in low_nets:
                    lines.append(f"eco_connect {spare} {target} [eco_low {cluster}]")
                else:
                    lines.append(f"eco_connect {spare} {target} ${handle[net]}")
        for pin in ties:
            lines.append(f"eco_connect {spare} {pin} [eco_low {cluster}]")
        if kind == FLOP:
            through.append(f"{spare} D")
        through.append(f"{spare} {out_pin}")
        output = resolve(gate["pins"][out_pin])
        drives = [f"{inst}/{pin}" for port, inst, pin in bind if port == output]
        serves = ("drives " if drives else "feeds ") + ",".join(sorted(drives or cone(gate)))
        reach = [distance((x, y), p) for net in data_pins(gate).values() for p in fixed.get(resolve(net), [])]
        table.append((cluster, kind, spare, serves, f"{gate['name']} {gate['cell']}",
                      f"{max(reach):.1f}" if reach else "-"))
    for port, inst, pin in bind:
        if ports[port] != "output":
            continue
        net = resolve(port)
        if net in low_nets:
            cluster = nearest_cluster(places[plain(inst)][1:])
            lines.append(f"eco_connect {{{def_name(inst)}}} {pin} [eco_low {cluster}]")
            table.append((cluster, "TIELOx1_ASAP7_75t_L", f"{cluster}_tie", f"ties {inst}/{pin} low", "-",
                          f"{distance(clusters[cluster], places[plain(inst)][1:]):.1f}"))
        elif net in handle:
            lines.append(f"eco_connect {{{def_name(inst)}}} {pin} ${handle[net]}")
            through.append(f"{def_name(inst)} {pin}")
        else:
            sys.exit(f"eco_spares: nothing drives {port}")

    with open(args.edits, "w") as out:
        out.write(f"# written by flow/eco_spares.py from {args.gates} and {args.bind}\n")
        out.write("\n".join(lines) + "\n")
    with open(args.table, "w") as out:
        out.write("\n".join("\t".join(row) for row in table) + "\n")
    with open(args.through, "w") as out:
        out.write("\n".join(dict.fromkeys(through)) + "\n")
    if args.flops:
        with open(args.flops, "w") as out:
            out.write("".join(f"{line}\n" for line in flops))
    if args.reads:
        with open(args.reads, "w") as out:
            reads = [f"{def_name(inst)} {pin}" for port, inst, pin in bind if ports[port] == "input"]
            out.write("\n".join(dict.fromkeys(reads)) + "\n")
    print(f"eco_spares: {len(logic) - len(flops)} gates on spares, {len(flops)} registers on spare flops, "
          f"{sum(1 for r in table[1:] if r[1].startswith('TIELO'))} pins tied low")


if __name__ == "__main__":
    main()
