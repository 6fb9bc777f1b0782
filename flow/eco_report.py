#!/usr/bin/env python3
"""Cells added, removed, resized and moved between the start and the ECO's layout (fill and taps
included), nets whose pins or wires changed, and the spare cells and flops that the ECO uses. Exits 1
when a cell was added, removed, resized or moved, or when the spares in use differ from the mapping."""

import argparse
import csv
import hashlib
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE = re.compile(r"^(spare\d+)_(\d+)$")
SPARE_FLOP = re.compile(r"^spare_flop_([a-z]+\d*)_(\d+)$")


def read_def(path):
    components = {}
    nets = {}
    pins = defaultdict(dict)
    section = None
    record = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                record = []
                continue
            if section is None:
                continue
            record.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(record)
            record = []
            if section == "components":
                match = COMPONENT.search(text)
                if not match:
                    sys.exit(f"eco_report: unparsed component in {path}: {text.strip()[:120]}")
                name, master, _, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
            else:
                name = text.split()[1]
                head = text.split("+", 1)[0]
                connections = sorted(PIN.findall(head))
                routing = text[text.find("+ ROUTED"):] if "+ ROUTED" in text else ""
                nets[name] = (tuple(connections), hashlib.sha1(routing.encode()).hexdigest())
                for inst, pin in connections:
                    if inst.startswith("spare"):
                        pins[inst][pin] = name
    return components, nets, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--spares", required=True, help="table of the spares that the mapping chose")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_cells, start_nets, _ = read_def(args.start)
    final_cells, final_nets, final_pins = read_def(args.final)

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = sorted(n for n in common if start_cells[n][0] != final_cells[n][0])
    moved = sorted(n for n in common if start_cells[n][1:] != final_cells[n][1:])
    new_nets = sorted(set(final_nets) - set(start_nets))
    lost_nets = sorted(set(start_nets) - set(final_nets))
    rewired = sorted(n for n in set(start_nets) & set(final_nets) if start_nets[n][0] != final_nets[n][0])
    rerouted = sorted(n for n in set(start_nets) & set(final_nets) if start_nets[n][1] != final_nets[n][1])

    # a spare is in use once an input leaves its cluster's tie net or its output is wired, a spare
    # flop once D leaves its own tie net or QN is wired
    used = []
    flops = []
    for name, (master, *_rest) in sorted(final_cells.items()):
        pins = final_pins.get(name, {})
        match = SPARE.match(name)
        if match:
            low = f"{match.group(1)}_low"
            if "Y" in pins or any(net != low for pin, net in pins.items() if pin != "Y"):
                used.append((match.group(1), master, name, pins))
            continue
        match = SPARE_FLOP.match(name)
        if match and ("QN" in pins or pins.get("D") != f"{name}_low"):
            flops.append((match.group(1), master, name, pins))

    mapped = {}
    tied = []
    with open(args.spares) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["instance"].endswith("_tie"):
                tied.append(f"{row['serves']} ({row['cluster']}_low)")
                continue
            mapped[row["instance"]] = row
    mismatch = sorted(set(mapped) ^ {name for _, _, name, _ in used + flops})

    lines = [
        f"start {args.start}",
        f"final {args.final}",
        f"cells_added {len(added)}",
        f"cells_removed {len(removed)}",
        f"cells_resized {len(resized)}",
        f"cells_moved {len(moved)}",
        f"nets_added {len(new_nets)}",
        f"nets_removed {len(lost_nets)}",
        f"nets_rewired {len(rewired)}",
        f"nets_rerouted {len(rerouted)}",
        f"spares_used {len(used)}",
        f"flops_used {len(flops)}",
    ]
    lines.append("added:")
    lines += [f"  {name} {final_cells[name][0]}" for name in added]
    lines.append("removed:")
    lines += [f"  {name} {start_cells[name][0]}" for name in removed]
    lines.append("resized:")
    lines += [f"  {name} {start_cells[name][0]} -> {final_cells[name][0]}" for name in resized]
    lines.append("moved:")
    lines += [f"  {name} {start_cells[name][1:]} -> {final_cells[name][1:]}" for name in moved]
    lines.append("nets added:")
    lines += [f"  {name}" for name in new_nets]
    lines.append("nets whose wiring changed (pins or wires):")
    lines += [f"  {name}" for name in sorted(set(rewired) | set(rerouted))]
    lines.append("spares used (cluster, kind, instance, pins, function):")
    for cluster, master, name, pins in used:
        wiring = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
        row = mapped.get(name)
        function = f"{row['patch_gate']}, {row['serves']}" if row else "not in the mapping"
        lines.append(f"  {cluster} {master} {name} {wiring} : {function}")
    lines.append("spare flops used (domain, kind, instance, pins, function):")
    for domain, master, name, pins in flops:
        wiring = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
        row = mapped.get(name)
        function = f"{row['patch_gate']}, {row['serves']}" if row else "not in the mapping"
        lines.append(f"  {domain} {master} {name} {wiring} : {function}")
    lines.append("changed pins on a tie net:")
    lines += [f"  {entry}" for entry in tied]
    lines.append("spares that the layout and the mapping disagree on:")
    lines += [f"  {name}" for name in mismatch]

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    failed = [label for label, items in (("added", added), ("removed", removed), ("resized", resized),
                                         ("moved", moved)) if items]
    if failed or mismatch:
        print(f"eco_report: cells {', '.join(failed) or 'unchanged'}; "
              f"{len(mismatch)} spares differ from the mapping (see {args.out})")
        sys.exit(1)


if __name__ == "__main__":
    main()
