#!/usr/bin/env python3
# Deliberate test bug: one SRAM clock pin's reference arrival moves by 6 ps
# The clock arrival check must find that pin beyond its tolerance.

import sys

path = sys.argv[1]
corner = sys.argv[2] if len(sys.argv) > 2 else "FF"
with open(path) as handle:
    lines = handle.readlines()
for index, line in enumerate(lines):
    fields = line.split("#", 1)[0].split()
    if len(fields) == 3 and fields[1] == corner:
        moved = float(fields[2]) + 6.0
        lines[index] = "%s %s %.2f\n" % (fields[0], corner, moved)
        break
else:
    sys.exit("macro_clock_shifted: no %s line in %s" % (corner, path))
with open(path, "w") as handle:
    handle.writelines(lines)
print("macro_clock_shifted: %s at %s in %s moved from %s to %.2f ps" % (fields[0], corner, path, fields[2], moved))
