#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, against the specification's limit."""

import argparse
import re
import sys

LIMIT_PCT = 28.0

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(")


def count(path, blocks=()):
    flavours = {"SL": 0, "L": 0, "R": 0}
    copies = {block: 0 for block in blocks}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                if not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
                    flavours[match.group(2)] += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) in copies:
                copies[match.group(1)] += 1
    return flavours, copies


def verdict(name, flavours):
    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL  {name}: no ASAP7 cells found")
        return False
    share = 100.0 * flavours["SL"] / total
    passed = share <= LIMIT_PCT
    print(f"{'ok  ' if passed else 'FAIL'}  {name}: SLVT {flavours['SL']} of {total} cells, {share:.1f}% "
          f"(limit {LIMIT_PCT:.0f}%), LVT {flavours['L']}, RVT {flavours['R']}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="*", help="netlists judged one by one")
    parser.add_argument("--block", nargs="+", metavar="NETLIST",
                        help="a top netlist, then the netlist of each hardened block it places; "
                             "the block's cells count once for every copy the top holds")
    args = parser.parse_args()
    if not args.netlists and not args.block:
        parser.error("give a netlist or --block")

    failures = 0
    for path in args.netlists:
        flavours, _ = count(path)
        failures += not verdict(path, flavours)

    if args.block:
        if len(args.block) < 2:
            parser.error("--block needs the top netlist and at least one block netlist")
        top, parts = args.block[0], args.block[1:]
        modules = {}
        for path in parts:
            with open(path) as netlist:
                found = re.search(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", netlist.read(), re.M)
            if not found:
                print(f"FAIL  {path}: no module found")
                failures += 1
                continue
            modules[found.group(1)] = path
        total, copies = count(top, modules)
        names = [top]
        for module, path in modules.items():
            if copies[module] == 0:
                print(f"FAIL  {top}: places no copy of {module}")
                failures += 1
                continue
            flavours, _ = count(path)
            for flavour in total:
                total[flavour] += copies[module] * flavours[flavour]
            names.append(f"{copies[module]} x {module}")
        failures += not verdict("block as placed, " + " + ".join(names), total)

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
