#!/usr/bin/env python3
# Deliberate test bug: a used spare gate loses one input
# The first spare gate whose output drives a load has one input pin taken off
# its net, so it floats. The spare cell report must find the gate neither free
# nor used.

import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]

# Find a spare gate that drives a load
gate = None
for statement in re.finditer(r"^\s*- (\S+) (.*?) ;\s*$", nets, re.M | re.S):
    terminals = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", statement.group(2))
    outputs = [name for name, pin in terminals if pin == "Y" and re.match(r"spare_\w+_\d+$", name)]
    if outputs and len(terminals) > 1:
        gate = outputs[0]
        break
if not gate:
    sys.exit("spare_input_floating: no spare gate drives a load in %s" % path)

# Take its first input off the net
match = re.search(r"\(\s+%s\s+(?!Y\s)(\w+)\s+\)\s" % re.escape(gate), nets)
if not match:
    sys.exit("spare_input_floating: %s has no input on a net in %s" % (gate, path))
nets = nets[:match.start()] + nets[match.end():]
with open(path, "w") as handle:
    handle.write(text[:start] + nets + text[end:])
print("spare_input_floating: %s %s taken off its net in %s" % (gate, match.group(1), path))
