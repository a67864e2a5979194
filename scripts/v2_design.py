#!/usr/bin/env python3
"""Write the design file of interface version 2.

Reads the frozen design file (interface version 1) and writes a copy whose
RTL, bench and model are the patched copies under the version 2 folder.
Every other entry (clocks, resets, cases, runs, specification) is kept, and
the runs listed in each --runs file are appended to the bench's runs.
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the frozen design file")
    parser.add_argument("--dir", required=True, help="folder of the patched copies, relative to the project root")
    parser.add_argument("--runs", action="append", default=[],
                        help="file of bench runs to add, one plusargs line each; may be given more than once")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    def moved(path):
        new = os.path.join(args.dir, path)
        if not os.path.exists(new):
            sys.exit(f"v2_design: FAIL, {new} is missing: patch the copies first")
        return new

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    runs = []
    for path in args.runs:
        for line in open(path):
            line = line.split("#", 1)[0].strip()
            if line:
                runs.append(line)
    for run in runs:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"v2_design: FAIL, run {run} is already in the bench")
        design["bench"]["plusargs"].append(run)
    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"v2_design: {args.out} with {len(design['files'])} RTL files and "
          f"{len(design['bench']['plusargs'])} bench runs from {args.dir}")


if __name__ == "__main__":
    main()
