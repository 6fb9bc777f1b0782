#!/usr/bin/env python3
"""List the registers whose next state differs between two netlists, from an eqcheck run with
search: points, and fail unless every other point was proved."""

import json
import re
import sys
from pathlib import Path

report = json.loads(Path(sys.argv[1]).read_text())
log = Path(sys.argv[2]).read_text()
out = Path(sys.argv[3])

if report.get("exit_code") == 0:
    out.write_text("")
    print("eco: the netlists are equivalent, nothing to patch")
    sys.exit(0)
verdict = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", log)
if not verdict:
    sys.exit("eco: no verdict on the compare points in the equivalence log")
differ, undecided = (int(v) for v in verdict.groups())
if undecided:
    sys.exit(f"eco: {undecided} compare points are not decided")

# the points come with the reason for the verdict, or with the diagnosis where few differ
points = []
for reason in report.get("reasons", []):
    if reason.get("code") == "points-left":
        if reason.get("objects_count") != len(reason.get("objects", [])):
            sys.exit("eco: the equivalence report cuts its list of points short")
        for entry in reason["objects"]:
            kind, point = entry.split(" ", 1)
            if kind != "differs":
                sys.exit(f"eco: point {point} is {kind}")
            points.append(point)
if not points:
    points = [failing["candidate"] for failing in report.get("diagnosis", {}).get("failing", [])]
if len(points) != differ:
    sys.exit(f"eco: the report lists {len(points)} differing points, the log {differ}")
registers = sorted({point.rsplit(":", 1)[0] for point in points})
out.write_text("".join(f"{register}\n" for register in registers))
print(f"eco: {differ} points differ, on {len(registers)} registers")
