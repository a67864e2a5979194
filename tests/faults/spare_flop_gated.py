#!/usr/bin/env python3
# Deliberate test bug: a clk spare flop moves behind a clock gate
# The ctrl cluster's first flop leaves its free leaf for the output of an
# inferred clock gate. The spare cell report must find that its clock no
# longer reaches the port through buffers alone.

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]

flops = sorted(set(re.findall(r"\(\s+(spare_ctrl_flop_\d+)\s+CLK\s+\)", nets)))
if not flops:
    sys.exit("spare_flop_gated: no spare_ctrl flop on a clock net in %s" % path)
flop = flops[0]

# Find a net that a clock gate drives
gated = re.search(r"^\s*- (\S+) ((?:\(\s+\S+\s+\S+\s+\)\s*)*?)\(\s+\S*clockgate\S*\s+GCLK\s+\)", nets, re.M)
if not gated:
    sys.exit("spare_flop_gated: no net driven by an inferred clock gate in %s" % path)

# Move the flop's clock pin onto it
match = re.search(r"\(\s+%s\s+CLK\s+\)\s" % re.escape(flop), nets)
nets = nets[:match.start()] + nets[match.end():]
net = re.search(r"^\s*- %s " % re.escape(gated.group(1)), nets, re.M)
nets = nets[:net.end()] + "( %s CLK ) " % flop + nets[net.end():]
with open(path, "w") as handle:
    handle.write(text[:start] + nets + text[end:])
print("spare_flop_gated: CLK of %s moved onto %s, behind a clock gate, in %s" % (flop, gated.group(1), path))
