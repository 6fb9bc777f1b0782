"""Copy a flat structural netlist with one output port turned into an inner wire."""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{source}: no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
