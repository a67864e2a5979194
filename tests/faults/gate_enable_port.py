#!/usr/bin/env python3
# Deliberate design bug: one SRAM gate's enable is taken from an input port
# The layout's DEF is copied with the enable pin of the first SRAM clock gate
# moved from its own net onto the net of an input port, so that the enable
# depends on the port within the cycle. The slack report must fail on it.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
gate_pin = "( u_anchor.u_a0.u_clock_gate.u_icg ENA )"
port = "s_anchor_tvalid"
with open(source) as handle:
    lines = handle.readlines()
in_nets = False
removed = added = False
for index, line in enumerate(lines):
    if line.startswith("NETS"):
        in_nets = True
    elif line.startswith("END NETS"):
        in_nets = False
    if not in_nets:
        continue
    if gate_pin in line and not removed:
        lines[index] = line.replace(" " + gate_pin, "", 1)
        removed = True
    elif re.match(r"\s*- %s \( PIN %s \)" % (port, port), line) and not added:
        lines[index] = line.replace("( PIN %s )" % port, "( PIN %s ) %s" % (port, gate_pin), 1)
        added = True
if not (removed and added):
    sys.exit("gate_enable_port: could not move %s onto net %s in %s" % (gate_pin, port, source))
with open(target, "w") as handle:
    handle.writelines(lines)
print("gate_enable_port: %s now on port net %s in %s" % (gate_pin, port, target))
