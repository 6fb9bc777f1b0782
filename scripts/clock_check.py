#!/usr/bin/env python3
import argparse
import csv
import sys

SKEW_LIMIT_PS = 60.0
OFFSET_LIMIT_PS = 100.0
INSERTION_LIMIT_PS = 380.0
CORNERS = ("slow", "fast")


def read_arrivals(path):
    domains = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["corner", "clock", "kind", "pin", "arrival_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 5 or row[2] not in ("register", "offset", "macro"):
                raise ValueError(f"{path}:{number}: cannot read {row}")
            corner, clock, kind, pin, arrival = row
            domain = domains.setdefault((corner, clock), {"register": {}, "offset": {}, "macro": {}})
            domain[kind][pin] = float(arrival)
    return domains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals")
    args = parser.parse_args()
    try:
        domains = read_arrivals(args.arrivals)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read clock arrivals: {error}")
        return 2

    clocks = sorted({clock for _, clock in domains})
    failures = 0
    if not clocks:
        print("FAIL no clock arrivals")
        return 2
    rows = []
    for clock in clocks:
        for corner in CORNERS:
            domain = domains.get((corner, clock))
            if domain is None or not domain["register"]:
                print(f"FAIL {clock} has no register arrivals at the {corner} corner")
                failures += 1
                continue
            registers = list(domain["register"].values())
            nominal = sum(registers) / len(registers)
            skew = max(registers) - min(registers)
            insertion = max(registers + list(domain["offset"].values()) + list(domain["macro"].values()))
            rows.append((f"{clock} {corner} register skew", skew, f"<= {SKEW_LIMIT_PS:.0f}", skew <= SKEW_LIMIT_PS))
            rows.append((f"{clock} {corner} insertion delay", insertion, f"<= {INSERTION_LIMIT_PS:.0f}",
                         insertion <= INSERTION_LIMIT_PS))
            rows.append((f"{clock} {corner} mean register latency", nominal, "", None))
            if domain["offset"]:
                offsets = [arrival - nominal for arrival in domain["offset"].values()]
                worst = max(offsets, key=abs)
                rows.append((f"{clock} {corner} offset of {len(offsets)} north input registers (worst)", worst,
                             f"+/-{OFFSET_LIMIT_PS:.0f}", abs(worst) <= OFFSET_LIMIT_PS))
                spread = max(domain["offset"].values()) - min(domain["offset"].values())
                rows.append((f"{clock} {corner} skew of the north input registers", spread,
                             f"<= {SKEW_LIMIT_PS:.0f}", spread <= SKEW_LIMIT_PS))
            for pin, arrival in sorted(domain["macro"].items()):
                offset = arrival - nominal
                rows.append((f"{clock} {corner} offset {pin}", offset, f"+/-{OFFSET_LIMIT_PS:.0f}",
                             abs(offset) <= OFFSET_LIMIT_PS))

    width = max(len(row[0]) for row in rows) if rows else 0
    print(f"{'figure':<{width}}  {'ps':>8}  {'limit':>8}  result")
    for name, value, limit, passed in rows:
        result = "" if passed is None else ("PASS" if passed else "FAIL")
        print(f"{name:<{width}}  {value:8.1f}  {limit:>8}  {result}")
        if passed is False:
            failures += 1
    print(f"clock check: {failures} failing" if failures else "clock check: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
