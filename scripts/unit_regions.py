#!/usr/bin/env python3
# Count where each unit's cells lie in a placed DEF
#
# Sorts every placed cell of the given units (instance-name prefixes) into
# named regions (boxes in um, first match wins) and prints the share of each
# unit's cell area in each region. Cells in no region count as "elsewhere".

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Shares of each unit's cell area by region of a placed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--unit", nargs="+", required=True, help="NAME=PREFIX")
    parser.add_argument("--region", nargs="+", required=True, help="NAME=X0,Y0,X1,Y1 in um")
    parser.add_argument("--skip", nargs="*", default=[], help="masters left out, such as the SRAMs (globs)")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    units = [item.split("=", 1) for item in args.unit]
    regions = [(name, [float(value) for value in box.split(",")]) for name, box in (item.split("=", 1) for item in args.region)]
    text = open(args.def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    area = {name: {} for name, _ in units}
    found = 0
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.S):
        inst, master = match.group(1).replace("\\", ""), match.group(2)
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        unit = next((name for name, prefix in units if inst.startswith(prefix)), None)
        if unit is None or any(fnmatch.fnmatchcase(master, pattern) for pattern in args.skip):
            continue
        if master not in sizes:
            sys.exit("unit_regions: FAIL, no LEF size for %s" % master)
        found += 1
        where = next((name for name, (x0, y0, x1, y1) in regions if x0 <= x < x1 and y0 <= y < y1), "elsewhere")
        area[unit][where] = area[unit].get(where, 0.0) + sizes[master]
    if not found:
        sys.exit("unit_regions: FAIL, no cell of the units in %s" % args.def_path)
    names = [name for name, _ in regions] + ["elsewhere"]
    print("unit_regions: %-14s %9s  %s" % ("unit", "um2", "  ".join("%9s" % name for name in names)))
    for unit, _ in units:
        total = sum(area[unit].values())
        print("unit_regions: %-14s %9.1f  %s" % (unit, total, "  ".join(
            "%8.0f%%" % (100.0 * area[unit].get(name, 0.0) / total if total else 0.0) for name in names)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
