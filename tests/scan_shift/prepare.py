#!/usr/bin/env python3
"""Check the scan enable tree of a stitched netlist and write the inputs of the shift testbench."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
CLOCK_PORTS = {"clk_core": "core", "clk_rx0": "rx0", "clk_rx1": "rx1", "clk_rx2": "rx2", "clk_rx3": "rx3"}
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?(\$\S*)?$")


def verilog_name(name):
    """An instance name from the placer's chain list, as the netlist writes it."""
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name


def read_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins, match.start(3), match.end(3))
    return instances


def check_scan_enable(instances, limit):
    loads = defaultdict(list)
    for name, (cell, pins, _, _) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, cell, pin))

    enable_pins = {(n, "SE") for n, (c, p, _, _) in instances.items()
                   if (SCAN_FLOP.match(c) or CLOCK_GATE.match(c)) and "SE" in p}
    reached = set()
    inverted = set()
    tree_cells = 0
    widest = 0
    depth = 0
    level = [("scan_en", False)]
    while level:
        depth += 1
        following = []
        for net, negated in level:
            fanout = [load for load in loads[net] if load[2] not in ("Y", "H", "L")]
            widest = max(widest, len(fanout))
            for name, cell, pin in fanout:
                if (name, pin) in enable_pins:
                    (inverted if negated else reached).add((name, pin))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    tree_cells += 1
                    following.append((instances[name][1]["Y"], negated ^ bool(INVERTER.match(cell))))
                else:
                    print(f"scan_en reaches {name} ({cell}.{pin})")
        level = following

    missing = enable_pins - reached - inverted
    print(f"scan_en: {len(reached)} of {len(enable_pins)} SE pins reached through {tree_cells} "
          f"buffers and inverters, {depth - 1} levels, largest fanout {widest}")
    faults = []
    if missing:
        faults.append(f"{len(missing)} SE pins not reached from scan_en, e.g. {sorted(missing)[0][0]}")
    if inverted:
        faults.append(f"{len(inverted)} SE pins reached inverted, e.g. {sorted(inverted)[0][0]}")
    if widest > limit:
        faults.append(f"a scan_en tree net drives {widest} pins (limit {limit})")
    return faults


def clock_domains(instances):
    """The functional clock port behind each scan flop, through buffers, muxes and clock gates."""
    driver = {}
    for name, (cell, pins, _, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    roots = {}

    def trace(net, depth=0):
        if net in roots:
            return roots[net]
        roots[net] = set()
        found = set()
        if net in CLOCK_PORTS:
            found.add(net)
        elif net in driver and depth < 200:
            cell, pins, _, _ = instances[driver[net]]
            if not (SCAN_FLOP.match(cell) or cell.startswith("DFF") or cell == "fakeregfile_128x64"):
                for pin, source in pins.items():
                    if pin in OUTPUT_PINS or (CLOCK_GATE.match(cell) and pin != "CLK"):
                        continue
                    found |= trace(source, depth + 1)
        roots[net] = found
        return found

    domains = {}
    for name, (cell, pins, _, _) in instances.items():
        if SCAN_FLOP.match(cell):
            domains[name] = trace(pins["CLK"])
    return domains


def break_chain(text, instances, order, chain):
    """Connect the SI of the middle flop of one chain to its predecessor's SI, which skips a flop."""
    flops = [flop for number, _, flop in order if number == chain]
    position = len(flops) // 2
    skipped = instances[verilog_name(flops[position - 1])]
    target_name = verilog_name(flops[position])
    cell, pins, start, end = instances[target_name]
    body = text[start:end]
    new_body, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", f".SI({skipped[1]['SI']})", body)
    if count != 1:
        sys.exit(f"can't find the SI pin of {target_name}")
    print(f"chain {chain}: SI of {target_name} (position {position}) now taken from {skipped[1]['SI']}, "
          f"so position {position - 1} is skipped")
    return text[:start] + new_body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list with lengths")
    parser.add_argument("--order", required=True, help="flops of each chain in shift order")
    parser.add_argument("--cells", required=True, help="standard cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fanout-limit", type=int, default=64)
    parser.add_argument("--break-chain", type=int, help="write a netlist copy with this chain cut short")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    instances = read_instances(text)

    with open(args.chains) as handle:
        chains = sorted(csv.DictReader(handle), key=lambda row: int(row["chain"]))
    with open(args.order) as handle:
        order = [(int(r["chain"]), int(r["position"]), r["flop"]) for r in csv.DictReader(handle)]
    if [int(row["chain"]) for row in chains] != list(range(16)):
        sys.exit("the chain list must hold chains 0 to 15")

    faults = check_scan_enable(instances, args.fanout_limit)

    # every scan flop lies on exactly one chain
    flops = {n for n, (c, _, _, _) in instances.items() if SCAN_FLOP.match(c)}
    listed = [verilog_name(flop) for _, _, flop in order]
    if len(set(listed)) != len(listed):
        faults.append("a flop is listed on two chains")
    if set(listed) != flops:
        faults.append(f"{len(flops - set(listed))} scan flops on no chain, {len(set(listed) - flops)} listed flops "
                      "missing from the netlist")
    for row in chains:
        if int(row["length"]) != sum(1 for number, _, _ in order if number == int(row["chain"])):
            faults.append(f"chain {row['chain']}: length differs from its flop list")

    # one clock tree a chain, no reset synchronizer, no first synchronizer stage at the end
    domains = clock_domains(instances)
    for row in chains:
        number = int(row["chain"])
        members = [verilog_name(flop) for chain, _, flop in order if chain == number]
        clocks = set()
        for flop in members:
            clocks |= {CLOCK_PORTS[port] for port in domains.get(flop, set())}
            if "u_reset_sync" in flop:
                faults.append(f"chain {number}: reset synchronizer flop {flop}")
        if clocks != {row["domain"]}:
            faults.append(f"chain {number}: clocked from {sorted(clocks)}, listed as {row['domain']}")
        if members and FIRST_STAGE.search(members[-1].rstrip()):
            faults.append(f"chain {number}: ends on the synchronizer stage {members[-1]}")

    netlist = Path(args.netlist).resolve()
    if args.break_chain is not None:
        netlist = out / "broken.v"
        netlist.write_text(break_chain(text, instances, order, args.break_chain))

    lengths = ", ".join(row["length"] for row in chains)
    inverting = ", ".join("1'b1" if row["polarity"] == "inverting" else "1'b0" for row in chains)
    (out / "scan_chain_list.sv").write_text(
        "package scan_chain_list;\n"
        f"  localparam int LENGTH [16] = '{{{lengths}}};\n"
        f"  localparam bit INVERTING [16] = '{{{inverting}}};\n"
        "endpackage\n")
    here = Path(__file__).resolve().parent
    sources = [Path(args.cells).resolve(), here / "macro_stub.sv", out.resolve() / "scan_chain_list.sv", netlist,
               here / "scan_shift_tb.sv"]
    (out / "files.f").write_text("".join(f"{source}\n" for source in sources))

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"{len(flops)} scan flops on {len(chains)} chains")


if __name__ == "__main__":
    main()
