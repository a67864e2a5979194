#!/usr/bin/env python3
# Deliberate test bug: one corner of the clock arrival reference moves by 10 ps
# The clock arrival check must find that corner beyond its tolerance.

import sys

path = sys.argv[1]
corner = sys.argv[2] if len(sys.argv) > 2 else "SS"
with open(path) as handle:
    lines = handle.readlines()
changed = []
for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 2 and fields[0] == corner:
        moved = float(fields[1]) + 10.0
        lines[index] = "%s %.1f\n" % (corner, moved)
        changed.append((fields[1], moved))
if len(changed) != 1:
    sys.exit("arrival_shifted: %d lines for %s in %s" % (len(changed), corner, path))
with open(path, "w") as handle:
    handle.writelines(lines)
print("arrival_shifted: %s reference in %s moved from %s to %.1f ps" % (corner, path, changed[0][0], changed[0][1]))
