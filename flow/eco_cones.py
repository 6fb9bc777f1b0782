#!/usr/bin/env python3
"""Find the endpoints whose logic differs between two synthesized netlists and write the patch that
carries the new cones into a routed layout of the old one."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile)")
FUNCTION = re.compile(r"^(.*?)x(\d+|p\d+)(p\d+)?f?_ASAP7_75t_(L|SL|R)$")
CLOCK_PINS = {"CLK", "wclk", "rclk"}
BUFFER = re.compile(r"^(BUF|HB\d)$")
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4", "NOR2",
             "NOR3", "XOR2", "XNOR2", "MAJ", "FA", "HA"}


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def base_name(name):
    """A register's name without the cell kind that synthesis appends."""
    return re.sub(r"\$.*$", "", name)


def function(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def split_bus(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part) for part in expression[1:-1].split(",")]
    return [plain(expression)]


class Netlist:
    def __init__(self, path, transparent=False):
        self.transparent = transparent
        self.inverted = {}
        self.path = path
        text = Path(path).read_text()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports_in = set()
        self.ports_out = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in (plain(n) for n in names.split(",")):
                bits = [name]
                if width:
                    high, low = (int(v) for v in width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(low, high + 1)]
                (self.ports_in if kind == "input" else self.ports_out).update(bits)
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                nets = split_bus(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {base_name(n): n for n, (m, _) in self.cells.items() if SEQUENTIAL.match(m)}
        self.memo = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def key(self, net):
        """A structural hash of the logic that drives a net, cut at registers, macros and ports.
        Pins that a gate treats alike are sorted, and in a layout buffers and inverter pairs are
        looked through, so that repair leaves the hash as it was."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current not in self.driver:
                if current in self.ports_in:
                    self.memo[current] = f"port:{current}"
                else:
                    self.memo[current] = f"open:{current}"
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            if self.sequential(name):
                self.memo[current] = f"seq:{base_name(name)}:{pin}"
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if p.split("[")[0] not in OUTPUT_PINS)
            waiting = [n for _, n in inputs if n not in self.memo]
            if waiting:
                if len(stack) > 200000:
                    sys.exit(f"eco: combinational loop through {current}")
                stack.extend(waiting)
                continue
            kind = function(master)
            if self.transparent and BUFFER.match(kind) and len(inputs) == 1:
                self.memo[current] = self.memo[inputs[0][1]]
                stack.pop()
                continue
            groups = defaultdict(list)
            for input_pin, input_net in inputs:
                group = "" if kind in SYMMETRIC else input_pin.rstrip("0123456789")
                groups[group].append(self.memo[input_net])
            text = repr((kind, pin, sorted((g, sorted(k)) for g, k in groups.items())))
            value = hashlib.sha1(text.encode()).hexdigest()[:20]
            if kind == "INV":
                inner = self.memo[inputs[0][1]]
                if inner in self.inverted:
                    value = self.inverted[inner]
                else:
                    self.inverted[value] = inner
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        """Every input pin of a register, clock gate or macro, and every output port."""
        points = {}
        for name, (master, pins) in self.cells.items():
            if not self.sequential(name):
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] not in OUTPUT_PINS:
                    points[(base_name(name), pin)] = net
        for port in self.ports_out:
            points[("port", port)] = port
        return points


def clock_net(netlist, peers):
    for peer in peers:
        if peer in netlist.registers:
            return netlist.cells[netlist.registers[peer]][1]["CLK"]
    sys.exit(f"eco: no clock for a stand-in register among {peers[:3]}")


def stand_ins(source, target, path):
    """A copy of the target netlist with a flop for each register that only the source has, so
    that the equivalence check can pair every register. The stand-in's data input is tied low."""
    added = sorted(set(source.registers) - set(target.registers))
    ties = [pins["L"] for master, pins in target.cells.values() if master.startswith("TIELO")]
    if not ties:
        sys.exit("eco: no tie cell for the stand-in registers")
    lines = []
    for index, register in enumerate(added):
        name = source.registers[register]
        master, pins = source.cells[name]
        if not master.startswith("DFFHQN"):
            sys.exit(f"eco: register {name} ({master}) is added or removed; only plain flops are")
        peers = [base_name(n) for n, p in source.loads.get(pins["CLK"], []) if p == "CLK"]
        lines.append(f"  wire eco_stand_in{index};\n  {master} \\{name} (.QN(eco_stand_in{index}), "
                     f".CLK({verilog(clock_net(target, peers))}), .D({verilog(ties[0])}));\n")
    text = Path(target.path).read_text()
    end = text.rindex("endmodule")
    Path(path).write_text(text[:end] + "".join(lines) + text[end:])
    return added


def layout_name(name):
    """An instance name as the layout database holds it, with its brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def verilog(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else "\\" + net + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout's release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--layout", help="netlist written from the routed layout")
    parser.add_argument("--patch", help="Tcl lists of the patch")
    parser.add_argument("--report")
    parser.add_argument("--changed", help="registers that the equivalence check found changed, one a line")
    parser.add_argument("--stand-ins", nargs=2, metavar=("OLD", "NEW"),
                        help="write copies of both netlists in which every register has a partner")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--max-cells", type=int, default=5000)
    args = parser.parse_args()

    old = Netlist(args.old, transparent=True)
    new = Netlist(args.new, transparent=True)
    if args.stand_ins:
        added = stand_ins(new, old, args.stand_ins[0])
        removed = stand_ins(old, new, args.stand_ins[1])
        print(f"stand-in registers: {len(added)} in the old netlist, {len(removed)} in the new")
        return
    if not (args.layout and args.patch and args.report and args.changed):
        sys.exit("eco: --layout, --patch, --report and --changed are needed for a patch")
    layout = Netlist(args.layout, transparent=True)
    report = []

    # endpoints whose cone changed
    old_points = old.endpoints()
    new_points = new.endpoints()
    candidates = sorted(p for p, net in new_points.items()
                        if p not in old_points or old.key(old_points[p]) != new.key(net))
    proved = {base_name(line.strip()) for line in Path(args.changed).read_text().splitlines() if line.strip()}
    changed = [p for p in candidates if p[0] in proved]
    removed_registers = sorted(set(old.registers) - set(new.registers))
    added_registers = sorted(set(new.registers) - set(old.registers))
    missing = proved - {p[0] for p in changed} - set(removed_registers)
    if missing:
        sys.exit(f"eco: {len(missing)} changed registers have the same cone in both netlists, e.g. {sorted(missing)[0]}")
    for register in set(new.registers) & set(old.registers):
        old_master = function(old.cells[old.registers[register]][0])
        new_master = function(new.cells[new.registers[register]][0])
        if old_master != new_master:
            sys.exit(f"eco: {register} changes from {old_master} to {new_master}, which the patch does not do")
    for point in changed:
        if point[0] == "port":
            sys.exit(f"eco: the logic of output port {point[1]} changed; only registers, clock gates and "
                     "macros are patched")
        if point[1] in CLOCK_PINS and point[0] not in added_registers:
            sys.exit(f"eco: the clock of {point[0]} changed, which the patch does not do")

    # nets of the layout by the hash of their logic: a gate's own output first, then the buffer
    # nearest to it, so that an input port is taken behind its port buffer and a cone never starts
    # behind hold buffers
    def buffers_ahead(net):
        count = 0
        while net in layout.driver:
            name, _ = layout.driver[net]
            master, pins = layout.cells[name]
            if not BUFFER.match(function(master)):
                return count
            net = pins["A"]
            count += 1
        return count + (0 if net in layout.ports_in else 1000)

    reusable = {}
    for net in sorted(set(layout.driver) | layout.ports_in):
        if net in layout.driver:
            name, pin = layout.driver[net]
            rank = (buffers_ahead(net), net)
            place = ["pin", layout_name(name), pin]
        else:
            rank = (1000, net)
            place = ["port", net]
        key = layout.key(net)
        if key not in reusable or rank < reusable[key][0]:
            reusable[key] = (rank, place)

    # nets of the new netlist as references into the layout
    created_cells = {}
    created_nets = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        key = new.key(net)
        if key in reusable:
            result = reusable[key][1]
        elif key.startswith("open:") or key.startswith("port:"):
            sys.exit(f"eco: net {net} of the new netlist has no driver in the layout")
        elif key.startswith("seq:") and key.split(":")[1] in old.registers:
            sys.exit(f"eco: register {key.split(':')[1]} is missing from the layout")
        else:
            result = ["net", created_net(net)]
            name, _ = new.driver[net]
            if name not in created_cells:
                created_cells[name] = None
                pending.append(name)
        references[net] = result
        return result

    def created_net(net):
        if net not in created_nets:
            created_nets[net] = f"{args.prefix}_net{len(created_nets)}"
        return created_nets[net]

    def cell_name(name):
        if new.sequential(name):
            return layout_name(name)
        return f"{args.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', name).strip('_')}"

    pending = []
    rewires = []
    for register, pin in changed:
        if register in added_registers:
            continue
        net = new_points[(register, pin)]
        rewires.append([layout_name(old.registers[register]), pin, reference(net)])
    for register in added_registers:
        name = new.registers[register]
        if not new.cells[name][0].startswith("DFFHQN"):
            sys.exit(f"eco: new register {name} is a {new.cells[name][0]}; only plain flops are added")
        if name not in created_cells:
            created_cells[name] = None
            pending.append(name)
    connections = []
    while pending:
        name = pending.pop()
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                connections.append([cell_name(name), pin, ["net", created_net(net)]])
            elif pin in CLOCK_PINS and new.sequential(name):
                continue
            else:
                connections.append([cell_name(name), pin, reference(net)])

    # a new register's clock comes from a register that shares its clock net in the new netlist
    siblings = {}
    for register in added_registers:
        name = new.registers[register]
        clock = new.cells[name][1]["CLK"]
        peers = [n for n, p in new.loads.get(clock, [])
                 if p == "CLK" and new.cells[n][0].startswith("DFFHQN") and base_name(n) in old.registers]
        peers = [layout_name(old.registers[base_name(n)]) for n in peers if old.registers[base_name(n)] in layout.cells]
        if not peers:
            sys.exit(f"eco: new register {name} shares its clock with no register of the layout")
        siblings[name] = peers[:200]

    if len(created_cells) > args.max_cells:
        sys.exit(f"eco: the patch needs {len(created_cells)} cells, over the limit of {args.max_cells}")

    # patch as Tcl lists for the layout script
    def tcl(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl(i) for i in item) + "}"
        return "{" + item + "}"

    cells = [[cell_name(n), new.cells[n][0]] for n in created_cells]
    lines = [
        f"set eco_cells {tcl(cells)}",
        f"set eco_nets {tcl(sorted(created_nets.values()))}",
        f"set eco_connections {tcl(connections)}",
        f"set eco_rewires {tcl(rewires)}",
        f"set eco_new_registers {tcl([[layout_name(n), *siblings[n]] for n in siblings])}",
        f"set eco_removed_registers {tcl([layout_name(old.registers[r]) for r in removed_registers])}",
    ]
    Path(args.patch).write_text("\n".join(lines) + "\n")

    changed_registers = sorted({r for r, _ in changed if r not in added_registers})
    report.append(f"endpoints: {len(new_points)} new, {len(old_points)} old, {len(candidates)} with another "
                  f"structure, {len(changed)} with another function")
    report.append(f"changed registers: {len(changed_registers)}")
    report += [f"  {r}: {', '.join(sorted(p for q, p in changed if q == r))}" for r in changed_registers]
    report.append(f"added registers: {len(added_registers)}")
    report += [f"  {new.registers[r]}" for r in added_registers]
    report.append(f"removed registers: {len(removed_registers)}")
    report += [f"  {old.registers[r]}" for r in removed_registers]
    by_kind = defaultdict(int)
    for name in created_cells:
        by_kind[new.cells[name][0]] += 1
    report.append(f"cells of the new cones: {len(created_cells)}, nets: {len(created_nets)}")
    report += [f"  {count:5d} {master}" for master, count in sorted(by_kind.items())]
    reused = sum(1 for r in references.values() if r[0] != "net")
    report.append(f"cone inputs taken from the layout: {reused}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:40]))


if __name__ == "__main__":
    main()
