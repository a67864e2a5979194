#!/usr/bin/env python3
# Deliberate test bug: change the reference checksums of the bases' final DEFs

import sys

path = sys.argv[1]
lines = open(path).read().splitlines(True)
changed = 0
for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 2 and fields[1].endswith("final/chest.def"):
        digit = "1" if fields[0][0] != "1" else "2"
        lines[index] = digit + line[1:]
        changed += 1
if not changed:
    sys.exit("base_changed: no DEF checksum in %s" % path)
open(path, "w").write("".join(lines))
print("base_changed: planted a wrong checksum of %d final DEFs in %s" % (changed, path))
