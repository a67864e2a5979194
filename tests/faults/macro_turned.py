#!/usr/bin/env python3
# Deliberate test bug: one SRAM macro of the placed DEF is turned by 90 degrees
# The floorplan check must find the orientation wrong.

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
match = re.search(r"^\s*- \S+ fakeram7_\w+ \+ FIXED \( -?\d+ -?\d+ \) (\w+)", text, re.M)
if not match:
    sys.exit("macro_turned: no fixed SRAM macro in %s" % path)
text = text[:match.start(1)] + "R90" + text[match.end(1):]
with open(path, "w") as handle:
    handle.write(text)
print("macro_turned: first SRAM macro in %s turned to R90" % path)
