#!/usr/bin/env python3
# Deliberate test bug: a pclk spare flop moves to the clk tree
# The apb cluster's first used flop, or its first flop when none is used,
# leaves its pclk leaf for a clk leaf. The spare cell report must find its
# clock traced to the wrong port.

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]

# Pick the flop, a used one first
flops = sorted(set(re.findall(r"\(\s+(spare_apb_flop_\d+)\s+CLK\s+\)", nets)))
if not flops:
    sys.exit("spare_flop_reclocked: no spare_apb flop on a clock net in %s" % path)
tie = re.search(r"^\s*- spare_apb_tie_lo_net .*?;", nets, re.M | re.S)
tied = set(re.findall(r"\(\s+(spare_apb_flop_\d+)\s+D\s+\)", tie.group(0))) if tie else set()
flop = next((name for name in flops if name not in tied), flops[0])

# Move its clock pin onto the first clk leaf
match = re.search(r"\(\s+%s\s+CLK\s+\)\s" % re.escape(flop), nets)
nets = nets[:match.start()] + nets[match.end():]
leaf = re.search(r"^\s*- (clknet_leaf_\d+_clk) ", nets, re.M)
if not leaf:
    sys.exit("spare_flop_reclocked: no clk leaf net in %s" % path)
nets = nets[:leaf.end()] + "( %s CLK ) " % flop + nets[leaf.end():]
with open(path, "w") as handle:
    handle.write(text[:start] + nets + text[end:])
print("spare_flop_reclocked: CLK of %s moved onto %s in %s" % (flop, leaf.group(1), path))
