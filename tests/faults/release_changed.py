#!/usr/bin/env python3
# Deliberate test bug: change the reference checksums of the fixed layouts' final DEFs

import sys

path = sys.argv[1]
lines = open(path).read().splitlines(True)
changed = 0
for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) == 2 and fields[1].endswith("mfix/final/chest.def"):
        digit = "1" if fields[0][0] != "1" else "2"
        lines[index] = digit + line[1:]
        changed += 1
if not changed:
    sys.exit("release_changed: no fixed DEF checksum in %s" % path)
open(path, "w").write("".join(lines))
print("release_changed: planted a wrong checksum of %d fixed final DEFs in %s" % (changed, path))
