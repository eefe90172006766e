#!/usr/bin/env python3
"""Static IR drop of the slice and the top added per rail, against the specification's limit."""

import argparse
import json
import re
import sys
import tomllib

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")

# Tolerance for the decimal shares, such as 0.8 + 2.2, in binary floating point
ROUNDING = 1e-9


class InputError(Exception):
    pass


def share(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise InputError(f"{path}: no [limits] ir_drop_pct")
    return float(value)


# The worst drop of each rail stands in the items of the ir check, such as
# drop/VDD "0.42571 % (at most 0.8), 2.98 mV at clkbuf_leaf_10_clk (20.142, 118.53)"
def worst_drops(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(f"{path}: {error}")
    if not isinstance(report, dict) or report.get("top") != level:
        raise InputError(f"{path}: not a sign-off report of {level}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise InputError(f"{path}: no ir check")
    drops = {}
    for item in check["items"]:
        name = item.get("name", "") if isinstance(item, dict) else ""
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        match = re.match(r"^(\d+(?:\.\d+)?) % \(at most [\d.]+\), ([\d.]+ mV at .*)$", item.get("text", ""))
        if match is None:
            raise InputError(f"{path}: {name} reads '{item.get('text')}'")
        drops[rail] = (float(match.group(1)), match.group(2))
    for rail in RAILS:
        if rail not in drops:
            raise InputError(f"{path}: no figure for rail {rail}")
    extra = sorted(set(drops) - set(RAILS))
    if extra:
        raise InputError(f"{path}: rails {', '.join(extra)} have no place in the sum")
    return report.get("name", level), check.get("status"), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="sign-off report of prc_slice")
    parser.add_argument("--top", required=True, help="sign-off report of prc_top")
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    arguments = parser.parse_args()

    try:
        slice_share = share(arguments.slice_limits)
        top_share = share(arguments.top_limits)
        slice_name, slice_status, slice_drops = worst_drops(arguments.slice, "prc_slice")
        top_name, top_status, top_drops = worst_drops(arguments.top, "prc_top")
    except InputError as error:
        print(f"ir_split: FAIL, {error}")
        return 1

    failures = []
    shares = slice_share + top_share
    print(f"shares: slice {slice_share:g} % + top {top_share:g} % = {shares:g} % (at most {LIMIT_PCT:g})")
    if shares > LIMIT_PCT + ROUNDING:
        failures.append(f"the shares add up to {shares:g} %")
    print(f"read {slice_name} (ir {slice_status}) and {top_name} (ir {top_status})")

    # The worst points of the two levels need not lie on one path from the
    # bumps, so their sum bounds the drop at any cell from above
    for rail in RAILS:
        slice_pct, slice_where = slice_drops[rail]
        top_pct, top_where = top_drops[rail]
        total = slice_pct + top_pct
        verdict = "ok" if total <= LIMIT_PCT + ROUNDING else "over"
        print(f"{rail}: slice {slice_pct:.4f} % ({slice_where}) + top {top_pct:.4f} % ({top_where}) "
              f"= {total:.4f} % (at most {LIMIT_PCT:g}), {verdict}")
        if verdict == "over":
            failures.append(f"{rail} drops {total:.4f} %")

    if failures:
        print(f"ir_split: FAIL, {'; '.join(failures)}")
        return 1
    worst = max(slice_drops[rail][0] + top_drops[rail][0] for rail in RAILS)
    print(f"ir_split: PASS, worst rail {worst:.4f} % of {LIMIT_PCT:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
