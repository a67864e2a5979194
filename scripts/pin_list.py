#!/usr/bin/env python3
# Signal pin list of a DEF

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+.*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                 r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="List every signal pin's layer and rectangle from a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    count = int(re.match(r"\nPINS (\d+) ;", text[start:]).group(1))
    entries = re.split(r"\n(?=\s*- )", text[start:end])[1:]
    rows = []
    for entry in entries:
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        match = PIN.match(entry)
        if not match:
            print("pin_list: FAIL, cannot read the pin entry %r" % entry.split("\n")[0])
            return 1
        name, layer, x1, y1, x2, y2, x, y, orient = match.groups()
        if orient != "N":
            print("pin_list: FAIL, pin %s is placed %s, not N" % (name, orient))
            return 1
        x, y = int(x), int(y)
        box = [(x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units]
        rows.append("%s %s %.4f %.4f %.4f %.4f" % (name, layer, *box))
    if len(entries) != count:
        print("pin_list: FAIL, %d pin entries against PINS %d" % (len(entries), count))
        return 1
    with open(args.out, "w") as handle:
        handle.write("# Signal pins of %s: name, layer and rectangle in um, written by scripts/pin_list.py\n"
                     % args.def_file)
        handle.write("\n".join(rows) + "\n")
    print("pin_list: %d signal pins of %d written to %s" % (len(rows), count, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
