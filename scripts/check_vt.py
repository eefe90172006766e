#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, against the specification's limit."""

import re
import sys

LIMIT_PCT = 28.0


def count(path):
    flavours = {"SL": 0, "L": 0, "R": 0}
    cell = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if match and not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
                flavours[match.group(2)] += 1
    return flavours


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_vt.py NETLIST...")
    failures = 0
    for path in sys.argv[1:]:
        flavours = count(path)
        total = sum(flavours.values())
        if total == 0:
            print(f"FAIL  {path}: no ASAP7 cells found")
            failures += 1
            continue
        share = 100.0 * flavours["SL"] / total
        verdict = "ok  " if share <= LIMIT_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict}  {path}: SLVT {flavours['SL']} of {total} cells, {share:.1f}% "
              f"(limit {LIMIT_PCT:.0f}%), LVT {flavours['L']}, RVT {flavours['R']}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
