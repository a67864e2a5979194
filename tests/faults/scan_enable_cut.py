#!/usr/bin/env python3
# Deliberate test bug: one scan flop of the final netlist no longer shifts
# Its scan enable is tied low, so the chain still traces from port to port but
# the flop captures its functional input during shift. The scan flush must fail.

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
match = re.search(r"SDFH\w+\s+\S+\s*\([^;]*?\.SE\(([^)]*)\)", text)
if not match:
    sys.exit("scan_enable_cut: no scan flop in %s" % path)
text = text[:match.start(1)] + "1'b0" + text[match.end(1):]
with open(path, "w") as handle:
    handle.write(text)
print("scan_enable_cut: tied SE of the first scan flop in %s to 0" % path)
