#!/usr/bin/env python3
"""Design file of the patched copy: the top's design file with its RTL and
bench paths moved into the copy's folder, and further bench runs and
constraint files added."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--copy", required=True, help="folder of the patched rtl/ and tb/")
    parser.add_argument("--run", action="append", default=[], help="bench plusargs to add")
    parser.add_argument("--sdc", action="append", default=[], help="constraint file to add to the flow's")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)

    def moved(path):
        for folder in ("rtl/", "tb/"):
            if path.startswith(folder):
                return f"{options.copy}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    for run in options.run:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"eco_design: run {run} is already in {options.design}")
        design["bench"]["plusargs"].append(run)
    for sdc in options.sdc:
        if sdc in design["flow"]["sdc"]:
            sys.exit(f"eco_design: {sdc} is already in {options.design}")
        design["flow"]["sdc"].append(sdc)

    with open(options.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
