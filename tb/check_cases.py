#!/usr/bin/env python3
"""Compares the failing cases of swept testbench runs with their row in signoff/pending.

A row is the key, one or more case lists GROUP:ITEMS (ITEMS a comma list of names, integers or integer
ranges a-b, where an integer may be negative, as in -32--20), and a reason. A calendar switch case is
named RATE/up:dE or RATE/down:dE.
"""
import argparse
import re
import sys
from pathlib import Path

CASE = re.compile(r"^case (\S+?)(?: (\d+)->(\d+))?: (PASS|FAIL)\b(.*)$")
COUNT = re.compile(r"^(.+): (\d+) cases, (\d+) passed, (\d+) failed$")
SWEEP = re.compile(r"^calendar switch: (L\d+), capacity (\d+) slots, steps (\d+) to (\d+) of (\d+)$")
LIST = re.compile(r"^([A-Za-z0-9_/.]+):([A-Za-z0-9_.,\-]+)$")
NUMBER = re.compile(r"-?\d+")


def expand(token):
    match = LIST.match(token)
    if not match:
        return None
    group, items = match.groups()
    cases = []
    for item in items.split(","):
        bounds = re.fullmatch(r"(-?\d+)-(-?\d+)", item)
        if bounds:
            low, high = int(bounds.group(1)), int(bounds.group(2))
            if low > high:
                raise ValueError(f"empty range {item} in {token}")
            cases += [f"{group}:{n}" for n in range(low, high + 1)]
        elif item:
            cases.append(f"{group}:{item}")
        else:
            raise ValueError(f"empty item in {token}")
    return cases


def read_pending(path, key):
    rows = [line.split() for line in Path(path).read_text().splitlines() if line.split()[:1] == [key]]
    if len(rows) > 1:
        raise ValueError(f"{len(rows)} rows for {key} in {path}")
    if not rows:
        return set(), ""
    listed = []
    words = rows[0][1:]
    while words:
        cases = expand(words[0])
        if cases is None:
            break
        listed += cases
        words.pop(0)
    if len(set(listed)) != len(listed):
        raise ValueError(f"a case is listed twice in the row {key}")
    if not words:
        raise ValueError(f"the row {key} gives no reason")
    return set(listed), " ".join(words)


def compact(cases):
    groups = {}
    for case in cases:
        group, item = case.rsplit(":", 1)
        groups.setdefault(group, []).append(item)
    tokens = []
    for group in sorted(groups):
        numbers = sorted(int(item) for item in groups[group] if NUMBER.fullmatch(item))
        names = sorted(item for item in groups[group] if not NUMBER.fullmatch(item))
        parts = []
        while numbers:
            low = high = numbers.pop(0)
            while numbers and numbers[0] == high + 1:
                high = numbers.pop(0)
            parts.append(str(low) if low == high else f"{low}-{high}")
        tokens.append(f"{group}:{','.join(parts + names)}")
    return " ".join(tokens)


def read_log(path, problems):
    text = path.read_text(errors="replace").splitlines()
    status = path.with_suffix(".rc")
    code = status.read_text().strip() if status.exists() else "missing"
    if code != "0":
        problems.append(f"{path.name}: exit status {code}")
    if "BENCH PASS" not in text:
        problems.append(f"{path.name}: no BENCH PASS line")
    cases, sweeps, counts = [], [], []
    for line in text:
        if match := CASE.match(line):
            group, first, second, verdict, detail = match.groups()
            if first is not None:
                step = int(second) - int(first)
                if step == 0:
                    problems.append(f"{path.name}: a switch without a change of E: {line}")
                case = f"{group}/{'up' if step > 0 else 'down'}:{abs(step)}"
            else:
                case = group
            cases.append((case, verdict, line))
        elif match := SWEEP.match(line):
            sweeps.append(match.groups())
        elif match := COUNT.match(line):
            counts.append(int(match.group(2)))
    if len(counts) != 1 or counts[0] != len(cases):
        problems.append(f"{path.name}: {len(cases)} case lines against the count line {counts}")
    return cases, sweeps


def check(logs, pending, key):
    problems = []
    results = {}
    covered = {}
    for path in logs:
        cases, sweeps = read_log(path, problems)
        for rate, capacity, first, last, steps in sweeps:
            if int(steps) != 2 * int(capacity):
                problems.append(f"{path.name}: {steps} steps for a capacity of {capacity}")
            if len(cases) != int(last) - int(first) + 1:
                problems.append(f"{path.name}: {len(cases)} cases for steps {first} to {last}")
            seen = covered.setdefault(rate, [int(steps), []])
            seen[1] += range(int(first), int(last) + 1)
        for case, verdict, line in cases:
            if case in results:
                problems.append(f"case {case} reported twice")
            results[case] = (verdict, line)
    for rate, (steps, seen) in covered.items():
        if sorted(seen) != list(range(1, steps + 1)):
            problems.append(f"{rate}: the runs cover steps {compact(f'{rate}:{s}' for s in seen)}, not 1 to {steps}")
    if not results:
        problems.append("no case reported")

    try:
        listed, _ = read_pending(pending, key)
    except (OSError, ValueError) as error:
        problems.append(f"{pending}: {error}")
        listed = set()

    failing = {case for case, (verdict, _) in results.items() if verdict == "FAIL"}
    for case in sorted(failing - listed):
        problems.append(f"failing and not listed: {results[case][1]}")
    for case in sorted(listed & (set(results) - failing)):
        problems.append(f"listed but passing (stale row): {results[case][1]}")
    for case in sorted(listed - set(results)):
        problems.append(f"listed but not run: {case}")
    return results, failing, listed, problems


# two wrong copies of the row: the first listed failure taken out, and the first passing case put in
def bad_rows(results, failing, listed, pending, key, folder):
    row = next(line for line in Path(pending).read_text().splitlines() if line.split()[:1] == [key]) \
        if listed else f"{key}  reason"
    reason = row.split(None, 1)[1]
    while reason.split() and expand(reason.split()[0]) is not None:
        reason = reason.split(None, 1)[1] if len(reason.split()) > 1 else ""
    rows = {}
    if listed & failing:
        rows["removed"] = listed - {sorted(listed & failing)[0]}
    passing = sorted(set(results) - failing)
    if passing:
        rows["added"] = listed | {passing[0]}
    paths = []
    for name, cases in rows.items():
        path = Path(folder) / f"pending_{name}"
        path.write_text(f"{key}  {compact(cases)}  {reason}\n" if cases else "")
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--bad", help="folder for the wrong rows, each of which must fail")
    parser.add_argument("logs", nargs="+", type=Path)
    options = parser.parse_args()

    results, failing, listed, problems = check(options.logs, options.pending, options.key)
    if options.bad:
        if problems:
            print("\n".join(problems))
            print(f"{options.key}: the logs do not pass with {options.pending}, so the wrong rows prove nothing")
            return 1
        paths = bad_rows(results, failing, listed, options.pending, options.key, options.bad)
        if not paths:
            print(f"{options.key}: no wrong row could be made")
            return 1
        for path in paths:
            _, _, _, found = check(options.logs, path, options.key)
            print(f"{path}: {len(found)} problems")
            for problem in found:
                print(f"  {problem}")
            if not found:
                print(f"{options.key}: the wrong row {path} passed")
                return 1
        print(f"{options.key}: every wrong row failed")
        return 0

    lines = [f"{options.key}: {len(results)} cases, {len(results) - len(failing)} passed, {len(failing)} failed"]
    lines += [line for _, (_, line) in sorted(results.items())]
    lines.append(f"failing: {compact(failing) or 'none'}")
    lines.append(f"listed in {options.pending}: {compact(listed) or 'none'}")
    lines += problems
    Path(options.summary).write_text("\n".join(lines) + "\n")
    print(lines[0])
    print(f"failing: {compact(failing) or 'none'}")
    print(f"listed: {compact(listed) or 'none'}")
    for problem in problems:
        print(problem)
    if problems:
        print(f"{options.key}: FAIL, {len(problems)} problems")
        return 1
    print(f"{options.key}: the failing cases are exactly those listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
