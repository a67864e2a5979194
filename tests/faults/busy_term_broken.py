#!/usr/bin/env python3
# Deliberate test bug: the engine takes its output words back too early
# A copy of the RTL is written in which a pass hands back the words it
# reserved as soon as it leaves the read port, instead of when the smoother
# frees them. A credit is then home while the lane stages still hold the
# pass, so the busy term proof must fail.

import os
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
for name in os.listdir(source):
    if name.endswith(".v"):
        shutil.copy(os.path.join(source, name), os.path.join(target, name))

path = os.path.join(target, "cov_engine.v")
with open(path) as handle:
    text = handle.read()
old = "+ {2'd0, entry_free};"
if text.count(old) != 1:
    sys.exit("busy_term_broken: no single credit return on entry_free in %s" % path)
text = text.replace(old, "+ (pass_end ? {1'b0, openings(pass)} : 3'd0);")
with open(path, "w") as handle:
    handle.write(text)
print("busy_term_broken: credits return at pass_end in %s" % path)
