#!/usr/bin/env python3
# Deliberate test bug: one spare flop of the DEF loses its clock
# Its CLK pin leaves the clock net for its cluster's tie-low net, so the flop
# is never clocked. The spare cell report must find its clock not traced to
# its domain's port.

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]

# Take the first spare flop's clock pin off its net
match = re.search(r"\(\s+spare_(\w+)_flop_(\d+)\s+CLK\s+\)\s", nets)
if not match:
    sys.exit("spare_clock_tied: no spare flop clock pin in %s" % path)
cluster, flop = match.group(1), "spare_%s_flop_%s" % (match.group(1), match.group(2))
nets = nets[:match.start()] + nets[match.end():]

# Put it on the cluster's tie-low net
tie = re.search(r"^\s*- spare_%s_tie_lo_net " % re.escape(cluster), nets, re.M)
if not tie:
    sys.exit("spare_clock_tied: no net spare_%s_tie_lo_net in %s" % (cluster, path))
nets = nets[:tie.end()] + "( %s CLK ) " % flop + nets[tie.end():]
with open(path, "w") as handle:
    handle.write(text[:start] + nets + text[end:])
print("spare_clock_tied: CLK of %s moved onto spare_%s_tie_lo_net in %s" % (flop, cluster, path))
