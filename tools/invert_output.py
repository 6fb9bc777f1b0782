"""Copy a flat structural netlist with the buffer that drives one output port made an inverter."""

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    text = open(source).read()

    driver = re.compile(r"\b(BUF)(x\w*?)(_ASAP7_75t_[A-Z]+)(\s+\S+\s*\([^;]*?\.Y\(" + re.escape(port) + r"\)\s*\);)",
                        re.S)
    found = driver.findall(text)
    if len(found) != 1:
        sys.exit(f"{source}: {len(found)} buffers drive {port}, not one")
    kind, drive, library, rest = found[0]
    text = driver.sub(lambda match: "INV" + match.group(2) + match.group(3) + match.group(4), text)

    open(target, "w").write(text)
    print(f"{port}: BUF{drive}{library} made INV{drive}{library}")


if __name__ == "__main__":
    main()
