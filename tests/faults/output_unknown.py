#!/usr/bin/env python3
# Deliberate test bug: m_cov_tvalid is driven from an unknown value
# The input of the cell that drives the port is replaced by 1'bx, so the
# four-state check must find the output unknown after reset.

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
match = re.search(r"\.A\(([^)]*)\),\s*\.Y\(m_cov_tvalid\)\)", text)
if not match:
    sys.exit("output_unknown: no cell drives m_cov_tvalid through pin A in %s" % path)
text = text[:match.start(1)] + "1'bx" + text[match.end(1):]
with open(path, "w") as handle:
    handle.write(text)
print("output_unknown: m_cov_tvalid driven from 1'bx in %s" % path)
