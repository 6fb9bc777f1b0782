#!/usr/bin/env python3
"""Writes the sign-off mutant of the deskew buffer with read_clear stuck at 0 in the clear of round_gray_hold."""

import argparse
import sys

# each line must occur exactly once in the source. The clear of round_gray_hold loads the synchronizer
# as its else branch does, which is read_clear stuck at 0 for that register alone
EDITS = [
    ("module deskew_buffer (", "module deskew_buffer_mutant ("),
    ("round_gray_hold <= '0;", "round_gray_hold <= round_gray_sync;"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    for old, new in EDITS:
        found = [number for number, line in enumerate(lines) if line.strip() == old]
        if len(found) != 1:
            sys.exit(f"mutate: '{old}' found {len(found)} times in {args.source}, expected once")
        number = found[0]
        lines[number] = lines[number].replace(old, new)
        print(f"mutate: {args.source}:{number + 1}: {new}")

    with open(args.output, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    main()
