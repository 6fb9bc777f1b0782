#!/usr/bin/env python3
"""Cells added, removed, resized and moved, and nets routed again, between two routed DEFs,
and the cells that [frozen] must except. Fill and filler cells are left out."""

import argparse
import hashlib
import re
from pathlib import Path

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
PHYSICAL = re.compile(r"^(FILLER|TAP|DECAP|FILLCELL)")


def sections(path):
    components = {}
    nets = {}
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
            if line.rstrip().endswith(";"):
                text = "".join(record)
                record = []
                if section == "components":
                    match = COMPONENT.search(text)
                    if match:
                        name, master, _, x, y, orient = match.groups()
                        components[name] = (master, int(x), int(y), orient)
                else:
                    name = text.split()[1]
                    routing = text[text.find("+ ROUTED"):] if "+ ROUTED" in text else ""
                    nets[name] = hashlib.sha1(routing.encode()).hexdigest()
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--except-list", help="write the removed cells as the except list of [frozen]")
    args = parser.parse_args()

    start_cells, start_nets = sections(args.start)
    final_cells, final_nets = sections(args.final)
    logic = lambda cells: {n: c for n, c in cells.items() if not PHYSICAL.match(c[0]) and not n.startswith("FILLER")}
    start_cells, final_cells = logic(start_cells), logic(final_cells)

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    common = set(start_cells) & set(final_cells)
    resized = sorted(n for n in common if start_cells[n][0] != final_cells[n][0])
    moved = sorted(n for n in common if start_cells[n][1:] != final_cells[n][1:])
    rerouted = sorted(n for n in set(start_nets) & set(final_nets) if start_nets[n] != final_nets[n])
    new_nets = sorted(set(final_nets) - set(start_nets))
    spares = [n for n in added if n.startswith("spare")]

    lines = [
        f"start {args.start}",
        f"final {args.final}",
        f"cells_added {len(added)} (spare cells {len(spares)})",
        f"cells_removed {len(removed)}",
        f"cells_resized {len(resized)}",
        f"cells_moved {len(moved)}",
        f"nets_rerouted {len(rerouted)}",
        f"nets_added {len(new_nets)}",
        f"nets_removed {len(set(start_nets) - set(final_nets))}",
    ]
    by_master = {}
    for name in added:
        by_master[final_cells[name][0]] = by_master.get(final_cells[name][0], 0) + 1
    lines.append("added by cell:")
    lines += [f"  {count:6d} {master}" for master, count in sorted(by_master.items())]
    lines.append("removed:")
    lines += [f"  {name} {start_cells[name][0]}" for name in removed]
    lines.append("resized:")
    lines += [f"  {name} {start_cells[name][0]} -> {final_cells[name][0]}" for name in resized]
    lines.append("moved:")
    lines += [f"  {name}" for name in moved]
    Path(args.out).write_text("\n".join(lines) + "\n")
    # [frozen] fails placement on a removed cell and clock_tree on an added flop
    if args.except_list:
        flops = [n for n in added if re.match(r"^(SDF|DFF)", final_cells[n][0])]
        names = ",\n".join(f'  "{name.replace(chr(92), "")}"' for name in removed + flops)
        Path(args.except_list).write_text(f"except = [\n{names}\n]\n")
    print("\n".join(lines[:9]))


if __name__ == "__main__":
    main()
