#!/usr/bin/env python3
"""Tabulates the realign-window runs: for each skew, the restart cycles that lost the frame of the
reference mark, with and without skew_alarm.

Cycle 0 is the first rising edge of the core clock after the rising edge of the latest PHY's
receive clock at which its port samples the word holding its overhead. A case's cycle is that of
the reader's realign pulse.
"""
import argparse
import re
import sys
from pathlib import Path

CASE = re.compile(r"^case window/(\d+):(-?\d+): (PASS|FAIL) (.*)$")
FRAME = re.compile(r"frame (\d+) (lost|kept), skew of that frame (-?[\d.]+);")
REACHED = re.compile(r"realign at cycle (-?\d+|none) of it")
TAKEN = re.compile(r"the search took the latest phy's mark at cycle (-?\d+) with age (\d+); longest wait of the "
                   r"first set (-?\d+)")
DRAW = re.compile(r"^clock draw from seed (\d+): phase (-?[\d.]+) ns, (-?\d+) ppm$")
LOST = {"frame lost with skew_alarm": "with", "frame lost without skew_alarm": "without"}


def spans(numbers):
    numbers = sorted(numbers)
    parts = []
    while numbers:
        low = high = numbers.pop(0)
        while numbers and numbers[0] == high + 1:
            high = numbers.pop(0)
        parts.append(str(low) if low == high else f"{low} to {high}")
    return ", ".join(parts) or "none"


def extent(values):
    values = [value for value in values if value is not None]
    if not values:
        return "none"
    return str(min(values)) if min(values) == max(values) else f"{min(values)} to {max(values)}"


def read_case(path, problems):
    lines = path.read_text(errors="replace").splitlines()
    cases = [CASE.match(line) for line in lines if line.startswith("case ")]
    draws = [DRAW.match(line) for line in lines if line.startswith("clock draw")]
    if len(cases) != 1 or cases[0] is None:
        problems.append(f"{path.name}: {len(cases)} case lines, or one that does not parse")
        return None
    if len(draws) != 1 or draws[0] is None:
        problems.append(f"{path.name}: no clock draw line")
        return None
    skew, cycle, verdict, rest = cases[0].groups()
    frame = FRAME.search(rest)
    reached = REACHED.search(rest)
    if not frame or not reached:
        problems.append(f"{path.name}: the case line names no frame or no realign cycle")
        return None
    taken = TAKEN.search(rest)
    reasons = rest.split("; ")[0].split(", ") if verdict == "FAIL" else []
    lost = [LOST[reason] for reason in reasons if reason in LOST]
    if (frame.group(2) == "lost") != bool(lost):
        problems.append(f"{path.name}: the frame is {frame.group(2)} but the reasons say {reasons}")
    return {
        "skew": int(skew),
        "cycle": int(cycle),
        "lost": lost[0] if lost else None,
        "other": [reason for reason in reasons if reason not in LOST],
        "frame_skew": float(frame.group(3)),
        "taken": int(taken.group(1)) if taken else None,
        "set_wait": int(taken.group(3)) if taken and int(taken.group(3)) >= 0 else None,
        "seed": int(draws[0].group(1)),
        "phase": float(draws[0].group(2)),
        "ppm": int(draws[0].group(3)),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--skews", nargs="+", type=int, required=True)
    parser.add_argument("--cycles", nargs=2, type=int, required=True, metavar=("FIRST", "LAST"))
    parser.add_argument("--table", required=True)
    parser.add_argument("logs", nargs="+", type=Path)
    options = parser.parse_args()

    problems = []
    results = {}
    for path in options.logs:
        if not path.exists():
            problems.append(f"{path}: missing")
            continue
        case = read_case(path, problems)
        if case:
            key = (case["skew"], case["cycle"])
            if key in results:
                problems.append(f"{path.name}: case {key} reported twice")
            results[key] = case
    first, last = options.cycles
    for skew in options.skews:
        for cycle in range(first, last + 1):
            if (skew, cycle) not in results:
                problems.append(f"skew {skew} cycle {cycle}: no result")

    header = ("skew", "frame skew at the ports", "latest mark taken", "longest wait", "lost with skew_alarm",
              "lost without skew_alarm", "other failures")
    rows = []
    lowest = None
    for skew in options.skews:
        cases = [results[key] for key in sorted(results) if key[0] == skew]
        if not cases:
            continue
        frame_skews = [case["frame_skew"] for case in cases]
        lost = {side: [case["cycle"] for case in cases if case["lost"] == side] for side in ("with", "without")}
        other = [case["cycle"] for case in cases if case["other"]]
        for case in cases:
            if case["lost"] and (lowest is None or case["frame_skew"] < lowest["frame_skew"]):
                lowest = case
        rows.append((str(skew), f"{min(frame_skews):.2f} to {max(frame_skews):.2f}",
                     extent([case["taken"] for case in cases]), extent([case["set_wait"] for case in cases]),
                     spans(lost["with"]), spans(lost["without"]), spans(other)))
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    lines = [f"realign window: cycles {first} to {last} from the reference edge of the latest PHY's overhead, "
             f"{len(results)} cases"]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]

    # the same cases by the skew that the frame had at the ports, which the clock phase moves off the
    # case's skew
    lines.append("by the frame's skew at the ports, rounded down to whole core periods")
    header = ("frame skew", "cases", "lost with skew_alarm", "lost without skew_alarm")
    rows = []
    for low in sorted({int(case["frame_skew"] // 1) for case in results.values()}):
        cases = [case for case in results.values() if int(case["frame_skew"] // 1) == low]
        rows.append((str(low), str(len(cases)), str(sum(case["lost"] == "with" for case in cases)),
                     str(sum(case["lost"] == "without" for case in cases))))
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]

    lost_skews = sorted({case["skew"] for case in results.values() if case["lost"]})
    if lost_skews:
        lines.append(f"lowest skew that loses a frame: {lost_skews[0]} blocks; lowest frame skew at the ports that "
                     f"lost it: {lowest['frame_skew']:.2f} (cycle {lowest['cycle']}, seed {lowest['seed']}, "
                     f"phase {lowest['phase']:.3f} ns, {lowest['ppm']} ppm)")
    else:
        lines.append("no case lost a frame")
    lines += problems
    Path(options.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        print(f"realign window: {len(problems)} problems")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
