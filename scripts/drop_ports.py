#!/usr/bin/env python3
"""Copy a flat netlist with the named output ports turned into plain wires.

The equivalence check compares the placed netlist with the RTL in functional
mode, and the scan outputs that layout stitched have no counterpart there.
"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST OUTPUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - {name.lstrip("\\").strip() for name in names}
    if missing:
        sys.exit(f"drop_ports: {source} has no port {' '.join(sorted(missing))}")
    kept = [name for name in names if name.lstrip("\\").strip() not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            sys.exit(f"drop_ports: found {count} declarations of {port} in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
