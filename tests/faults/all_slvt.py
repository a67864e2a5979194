#!/usr/bin/env python3
# Deliberate test bug: every LVT cell of the final DEF becomes its SLVT twin
# The utilization and Vt check must find the SLVT share above its limit.

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
components, count = re.subn(r"(_ASAP7_75t_)L(?=\s)", r"\1SL", text[start:end])
if count == 0:
    sys.exit("all_slvt: no LVT cell in %s" % path)
with open(path, "w") as handle:
    handle.write(text[:start] + components + text[end:])
print("all_slvt: %d LVT cells made SLVT in %s" % (count, path))
