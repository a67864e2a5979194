#!/usr/bin/env python3
# Utilization and Vt mix

import argparse
import os
import re
import sys
from collections import Counter

from check_floorplan import CheckError, read_def, read_lefs

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = ("WELLTAP", "SPACER", "ENDCAP")
SPARE_PREFIX = "spare_"


def main():
    parser = argparse.ArgumentParser(description="Report the utilization and the Vt mix of a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Read the layout
    print("util_vt: reading %s" % args.def_path)
    try:
        for path in [args.def_path] + args.lef:
            if not os.path.isfile(path):
                raise CheckError("missing file %s" % path)
        lef, _ = read_lefs(args.lef)
        design = read_def(args.def_path)
        missing = {component["master"] for component in design["components"].values()} - set(lef)
        if missing:
            raise CheckError("no LEF for %s" % ", ".join(sorted(missing)))
        if not design["rows"]:
            raise CheckError("the DEF has no rows")
    except (CheckError, KeyError, ValueError, IndexError) as error:
        sys.exit("util_vt: FAIL, cannot check: %s" % error)

    # Take the core as the box of the rows, one row pitch above the last
    dbu = design["dbu"]
    heights = sorted({y for _, _, y, _ in design["rows"]})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:])) if len(heights) > 1 else 0
    left = min(x for _, x, _, _ in design["rows"])
    right = max(x + width for _, x, _, width in design["rows"])
    core = (right - left) * (heights[-1] + pitch - heights[0]) / dbu ** 2

    # Add up the areas and count the cells by flavour, the spare cells apart
    areas = Counter()
    flavours = Counter()
    functional_flavours = Counter()
    counts = Counter()
    for name, component in design["components"].items():
        master = lef[component["master"]]
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            areas["macros"] += area
        elif "SPACER" in master["class"]:
            areas["fill"] += area
        elif any(word in master["class"] for word in PHYSICAL):
            areas["taps"] += area
        else:
            group = "spare" if name.startswith(SPARE_PREFIX) else "functional"
            areas["standard cells"] += area
            areas[group] += area
            counts[group] += 1
            suffix = re.search(r"_ASAP7_75t_([A-Z]+)$", component["master"])
            flavour = FLAVOURS.get(suffix.group(1), "other") if suffix else "other"
            flavours[flavour] += 1
            if group == "functional":
                functional_flavours[flavour] += 1
    cells = sum(flavours.values())
    if cells == 0:
        sys.exit("util_vt: FAIL, no standard cells in %s" % args.def_path)

    # Report
    # Fill only takes up what is left, so it counts towards no utilization
    used = areas["standard cells"] + areas["taps"] + areas["macros"]
    print("util_vt: core %.0f um2, rows %.1f by %.1f um" % (core, (right - left) / dbu, (heights[-1] + pitch - heights[0]) / dbu))
    for kind in ("standard cells", "taps", "macros", "fill"):
        print("util_vt: %-15s %9.0f um2" % (kind, areas[kind]))
        if kind == "standard cells":
            for group in ("functional", "spare"):
                print("util_vt:   %-13s %9.0f um2 %7d cells" % (group, areas[group], counts[group]))
    print("util_vt: utilization %.1f%% of the core (standard cells, taps and macros; fill left out)" % (100 * used / core))
    functional = max(counts["functional"], 1)
    print("util_vt: %-7s %7s %7s  %10s %7s" % ("flavour", "cells", "share", "functional", "share"))
    for flavour in ("LVT", "SLVT", "RVT", "other"):
        if flavours[flavour] or flavour in ("LVT", "SLVT"):
            print("util_vt: %-7s %7d %6.1f%%  %10d %6.1f%%" % (
                flavour, flavours[flavour], 100 * flavours[flavour] / cells,
                functional_flavours[flavour], 100 * functional_flavours[flavour] / functional))
    print("util_vt: SLVT is %.1f%% of the %d functional cells alone"
          % (100 * functional_flavours["SLVT"] / functional, counts["functional"]))

    # Judge the SLVT share over all cells, spares included
    share = 100 * flavours["SLVT"] / cells
    if share > args.slvt_limit:
        sys.exit("util_vt: FAIL, SLVT is %.1f%% of %d cells, above %.0f%%" % (share, cells, args.slvt_limit))
    print("util_vt: PASS, SLVT is %.1f%% of %d cells, at most %.0f%%" % (share, cells, args.slvt_limit))


if __name__ == "__main__":
    main()
