#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

OFFSET_LIMIT_PS = 100.0
SKEW_LIMIT_PS = 60.0
INSERTION_LIMIT_PS = 380.0
PLANNED_LEAD_PS = 70.0
CORNERS = ("slow", "fast")
CORNER_LABELS = {"slow": "SS", "fast": "FF"}
HEADER = ["corner", "subject", "figure", "value"]

LAYOUT_FIGURES = ("db", "db_time", "parasitics")
BRANCH_TEXT = ("clock", "tap", "source", "pins")
BRANCH_NUMBERS = ("source_arrival", "tap_in_arrival", "tap_out_arrival", "offset_min", "offset_max",
                  "setup_into", "hold_into")
# a branch without a read port has no path out, and says so with "none"
BRANCH_READ = ("setup_out", "hold_out")
CLOCK_NUMBERS = ("registers", "nominal", "skew", "insertion")
BRANCH_NAME = re.compile(r"^(macro|port)_clock_branch_(\d+)$")


class Unreadable(Exception):
    pass


def read_figures(path):
    figures = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 4 or not all(row):
                raise Unreadable(f"{path}:{number}: cannot read {row}")
            corner, subject, figure, value = row
            if corner not in CORNERS:
                raise Unreadable(f"{path}:{number}: unknown corner {corner}")
            entry = figures.setdefault(corner, {}).setdefault(subject, {})
            if figure in entry:
                raise Unreadable(f"{path}:{number}: {subject} {figure} given twice")
            entry[figure] = value
    if len(figures) != 1:
        raise Unreadable(f"{path}: expected one corner, found {sorted(figures) or 'none'}")
    return figures


def number(corner, subject, figure, value):
    try:
        parsed = float(value)
    except ValueError:
        raise Unreadable(f"{corner} {subject} {figure}: not a number: {value!r}") from None
    if not math.isfinite(parsed):
        raise Unreadable(f"{corner} {subject} {figure}: not a finite number: {value!r}")
    return parsed


def collect(figures):
    missing = [corner for corner in CORNERS if corner not in figures]
    if missing:
        raise Unreadable(f"no figures for the {' and '.join(missing)} corner")

    layouts = {}
    for corner in CORNERS:
        layout = figures[corner].get("layout", {})
        for figure in LAYOUT_FIGURES:
            if figure not in layout:
                raise Unreadable(f"{corner}: layout {figure} missing")
        layouts[corner] = tuple(layout[figure] for figure in LAYOUT_FIGURES)
    if len(set(layouts.values())) != 1:
        raise Unreadable(f"the corners were timed on different layouts or parasitics: {layouts}")

    subjects = {corner: set(figures[corner]) - {"layout"} for corner in CORNERS}
    if subjects["slow"] != subjects["fast"]:
        raise Unreadable(f"the corners list different branches or clocks: "
                         f"{sorted(subjects['slow'] ^ subjects['fast'])}")
    branches = sorted((s for s in subjects["slow"] if BRANCH_NAME.match(s)),
                      key=lambda s: (BRANCH_NAME.match(s).group(1), int(BRANCH_NAME.match(s).group(2))))
    clocks = sorted(s for s in subjects["slow"] if not BRANCH_NAME.match(s))
    if not branches:
        raise Unreadable("no macro clock branch")
    if not clocks:
        raise Unreadable("no clock figures")

    table = {"layout": dict(zip(LAYOUT_FIGURES, layouts["slow"])), "branches": {}, "clocks": {}}
    for branch in branches:
        entry = {}
        for corner in CORNERS:
            given = figures[corner][branch]
            for figure in BRANCH_TEXT:
                if figure not in given:
                    raise Unreadable(f"{corner} {branch}: {figure} missing")
                if corner == "slow":
                    entry[figure] = given[figure]
                elif given[figure] != entry[figure]:
                    raise Unreadable(f"{branch}: {figure} differs between the corners")
            for figure in BRANCH_NUMBERS:
                if figure not in given:
                    raise Unreadable(f"{corner} {branch}: {figure} missing")
                entry[(corner, figure)] = number(corner, branch, figure, given[figure])
            read = [given.get(figure) for figure in BRANCH_READ]
            if None in read:
                raise Unreadable(f"{corner} {branch}: {' or '.join(BRANCH_READ)} missing")
            if read == ["none", "none"]:
                entry[(corner, "read")] = False
            else:
                entry[(corner, "read")] = True
                for figure, value in zip(BRANCH_READ, read):
                    entry[(corner, figure)] = number(corner, branch, figure, value)
        if entry[("slow", "read")] != entry[("fast", "read")]:
            raise Unreadable(f"{branch}: a read port at one corner only")
        table["branches"][branch] = entry
    for clock in clocks:
        entry = {}
        for corner in CORNERS:
            given = figures[corner][clock]
            for figure in CLOCK_NUMBERS:
                if figure not in given:
                    raise Unreadable(f"{corner} {clock}: {figure} missing")
                entry[(corner, figure)] = number(corner, clock, figure, given[figure])
        if entry[("slow", "registers")] < 1:
            raise Unreadable(f"{clock}: no registers")
        table["clocks"][clock] = entry
    for branch, entry in table["branches"].items():
        if entry["clock"] not in table["clocks"]:
            raise Unreadable(f"{branch}: its clock {entry['clock']} has no register figures")
    return table


def memory_label(pins):
    if not any("gen_bank" in pin for pin in pins):
        units = sorted({re.sub(r"(\[\d+\])?(\$\S*)?/\w+$", "", pin) for pin in pins})
        return f"{len(pins)} registers: {', '.join(units)}"
    memories = sorted({re.sub(r"\.gen_bank\[.*$", "", pin) for pin in pins})
    kinds = sorted({pin.rsplit("/", 1)[-1] for pin in pins})
    banks = sorted({int(m) for m in re.findall(r"gen_bank\[(\d+)\]", " ".join(pins))})
    bank_text = f"banks {banks[0]}-{banks[-1]}" if len(banks) > 1 else f"bank {banks[0]}" if banks else ""
    return f"{' '.join(memories)} {bank_text} {'+'.join(kinds)}".replace("  ", " ")


def print_table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv", nargs="+", help="one skew report a corner")
    args = parser.parse_args()

    try:
        figures = {}
        for path in args.tsv:
            for corner, subjects in read_figures(path).items():
                if corner in figures:
                    raise Unreadable(f"{path}: the {corner} corner is given twice")
                figures[corner] = subjects
        table = collect(figures)
    except (OSError, Unreadable) as error:
        print(f"FAIL cannot read the skew figures: {error}")
        print("skew table: FAIL")
        return 1

    layout = table["layout"]
    print(f"routed layout of {layout['db_time']} ({layout['db']}), parasitics {layout['parasitics']}")
    print("offsets are pin arrival less the domain's nominal latency, min to max over the branch's pins;")
    print("slacks are the worst into / out of the branch's macro pins, in functional mode (ps)")
    print()

    failures = []
    rows = [["branch", "memory and pins", "clock", "tap", "offset SS", "offset FF", "setup SS", "setup FF",
             "hold SS", "hold FF", "result", "note"]]
    for branch, entry in table["branches"].items():
        cells = [branch, memory_label(entry["pins"].split()), entry["clock"], entry["tap"].rsplit(" > ", 1)[-1]
                 + (f" +{entry['tap'].count(' > ')} delay" if " > " in entry["tap"] else "")]
        passed = True
        for corner in CORNERS:
            low, high = entry[(corner, "offset_min")], entry[(corner, "offset_max")]
            cells.append(f"{low:.1f} to {high:.1f}")
            for value in (low, high):
                if abs(value) > OFFSET_LIMIT_PS:
                    passed = False
                    failures.append(f"{branch} offset {value:.1f} ps at {CORNER_LABELS[corner]} "
                                    f"outside +/-{OFFSET_LIMIT_PS:.0f} ps")
        for kind in ("setup", "hold"):
            for corner in CORNERS:
                text = f"{entry[(corner, kind + '_into')]:.1f}"
                if entry[(corner, "read")]:
                    text += f" / {entry[(corner, kind + '_out')]:.1f}"
                cells.append(text)
        cells.append("PASS" if passed else "FAIL")
        latest, earliest = -entry[("slow", "offset_max")], -entry[("slow", "offset_min")]
        if earliest < PLANNED_LEAD_PS:
            cells.append(f"every pin short of {PLANNED_LEAD_PS:.0f} ps at SS")
        elif latest < PLANNED_LEAD_PS:
            cells.append(f"some pins short of {PLANNED_LEAD_PS:.0f} ps at SS")
        else:
            cells.append("")
        rows.append(cells)
    print_table(rows)
    print()

    rows = [["clock", "registers", "nominal SS", "nominal FF", "skew SS", "skew FF", "insertion SS",
             "insertion FF", "result"]]
    for clock, entry in table["clocks"].items():
        cells = [clock, f"{entry[('slow', 'registers')]:.0f}"]
        passed = True
        for figure, limit in (("nominal", None), ("skew", SKEW_LIMIT_PS), ("insertion", INSERTION_LIMIT_PS)):
            for corner in CORNERS:
                value = entry[(corner, figure)]
                cells.append(f"{value:.1f}")
                if limit is not None and value > limit:
                    passed = False
                    failures.append(f"{clock} {figure} {value:.1f} ps at {CORNER_LABELS[corner]} "
                                    f"over {limit:.0f} ps")
        cells.append("PASS" if passed else "FAIL")
        rows.append(cells)
    print_table(rows)
    print()

    print(f"limits: offset +/-{OFFSET_LIMIT_PS:.0f} ps, register skew {SKEW_LIMIT_PS:.0f} ps, "
          f"insertion delay {INSERTION_LIMIT_PS:.0f} ps; slack is listed, not judged here")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"skew table: {len(failures)} failing" if failures else "skew table: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
