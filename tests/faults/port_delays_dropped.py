#!/usr/bin/env python3
# Deliberate test bug: the handed-over functional SDC loses its port delays
# The hand-off check must find the SDC short of its source's commands.

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    lines = handle.readlines()
kept = [line for line in lines if not re.match(r"set_(input|output)_delay\s", line)]
if len(kept) == len(lines):
    sys.exit("port_delays_dropped: no port delay in %s" % path)
with open(path, "w") as handle:
    handle.writelines(kept)
print("port_delays_dropped: %d port delays dropped from %s" % (len(lines) - len(kept), path))
