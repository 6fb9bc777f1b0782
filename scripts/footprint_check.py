#!/usr/bin/env python3
"""Compares the macro places and the power grid of a layout with those of the layout it must keep."""
import argparse
import os
import re
import sys

MACRO = "fakeregfile_128x64"


def read_footprint(path):
    """Macros as name -> (x, y, orient) and special nets as name -> list of wiring lines."""
    macros = {}
    special = {}
    section = None
    net = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("SPECIALNETS "):
                section = "special"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "components":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if len(words) > 2 and words[0] == "-" and words[2] == MACRO:
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                    if not place:
                        raise ValueError(f"{path}: macro {words[1]} has no place")
                    macros[words[1]] = (int(place.group(1)), int(place.group(2)), place.group(3))
            elif section == "special":
                if text.startswith("- "):
                    net = text.split()[1]
                    special[net] = []
                elif net is not None and text:
                    special[net].append(text)
    if not macros:
        raise ValueError(f"{path}: no {MACRO} in COMPONENTS")
    if not special:
        raise ValueError(f"{path}: no SPECIALNETS")
    return macros, special


def compare(start, final):
    faults = []
    start_macros, start_special = start
    final_macros, final_special = final
    for name in sorted(set(start_macros) | set(final_macros)):
        if start_macros.get(name) != final_macros.get(name):
            faults.append(f"macro {name}: {start_macros.get(name)} in the start, {final_macros.get(name)} now")
    for name in sorted(set(start_special) | set(final_special)):
        before = start_special.get(name)
        after = final_special.get(name)
        if before != after:
            count = "absent" if after is None else f"{len(after)} lines"
            faults.append(f"special net {name}: {len(before or [])} lines in the start, {count} now, first difference "
                          f"{next((b for b, a in zip(before or [], after or []) if b != a), 'in length')}")
    return faults


def write_small(path, macros, special):
    """A DEF of the two sections alone, for the bad inputs."""
    with open(path, "w") as out:
        out.write(f"COMPONENTS {len(macros)} ;\n")
        for name, (x, y, orient) in macros.items():
            out.write(f"    - {name} {MACRO} + FIXED ( {x} {y} ) {orient} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"SPECIALNETS {len(special)} ;\n")
        for name, lines in special.items():
            out.write(f"    - {name}\n")
            for line in lines:
                out.write(f"      {line}\n")
        out.write("END SPECIALNETS\n")


def bad_inputs(start, final, folder):
    """Each changed copy of the final layout must fail, and the unchanged copy must pass."""
    os.makedirs(folder, exist_ok=True)
    macros, special = final
    first = sorted(macros)[0]
    x, y, orient = macros[first]
    moved = dict(macros, **{first: (x + 54, y, orient)})
    turned = dict(macros, **{first: (x, y, "FS" if orient != "FS" else "N")})
    net = sorted(special)[0]
    strap = next(i for i, line in enumerate(special[net]) if "M9" in line)
    cut = dict(special, **{net: special[net][:strap] + special[net][strap + 1:]})
    cases = [("unchanged", macros, special, False), ("moved_macro", moved, special, True),
             ("turned_macro", turned, special, True), ("cut_strap", macros, cut, True)]
    status = 0
    for name, case_macros, case_special, must_fail in cases:
        path = os.path.join(folder, f"{name}.def")
        write_small(path, case_macros, case_special)
        faults = compare(start, read_footprint(path))
        caught = bool(faults)
        verdict = "caught" if caught else "passed"
        print(f"{name}: {verdict} ({len(faults)} differences)")
        if caught != must_fail:
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--bad")
    args = parser.parse_args()
    try:
        start = read_footprint(args.start)
        final = read_footprint(args.final)
    except (OSError, ValueError) as error:
        print(f"footprint check: {error}")
        return 2
    if args.bad:
        status = bad_inputs(start, final, args.bad)
        print("footprint check on bad inputs:", "PASS" if status == 0 else "FAIL")
        return status
    faults = compare(start, final)
    for fault in faults[:20]:
        print(fault)
    wires = sum(len(lines) for lines in final[1].values())
    print(f"macros {len(final[0])}, special nets {len(final[1])} with {wires} wiring lines, differences {len(faults)}")
    print("footprint check:", "PASS" if not faults else "FAIL")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
