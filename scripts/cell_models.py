#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import glob
import os
import re
import sys

# The kit keeps the empty models of taps, fill and decap apart from the logic cells
MODEL_PATTERNS = ("asap7sc7p5t_*_RVT_TT_*.v", "empty.v")
CELL_WORD = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", re.M)
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Write LVT and SLVT models of the cells in a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model-dir", required=True, help="the kit's RVT Verilog models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the RVT modules and the primitives they share
    files = []
    for pattern in MODEL_PATTERNS:
        found = sorted(glob.glob(os.path.join(args.model_dir, pattern)))
        if not found:
            sys.exit("cell_models: FAIL, no %s in %s" % (pattern, args.model_dir))
        files += found
    modules = {}
    primitives = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            # Every file repeats the same primitives, so keep the first copy only
            table = primitives if kind == "primitive" else modules
            table.setdefault(name, match.group(0))
    print("cell_models: %d modules and %d primitives in %d kit files" % (len(modules), len(primitives), len(files)))

    # Collect the cells that the netlist uses
    if not os.path.isfile(args.netlist):
        sys.exit("cell_models: FAIL, no netlist %s" % args.netlist)
    with open(args.netlist) as handle:
        used = set(CELL_WORD.findall(handle.read()))
    if not used:
        sys.exit("cell_models: FAIL, no ASAP7 cells in %s" % args.netlist)

    # Rename each RVT model to the flavour in use
    # The flavours differ only in timing, so the RVT function serves for both.
    blocks = list(primitives.values())
    missing = []
    for base, flavour in sorted(used):
        model = modules.get(base + "_ASAP7_75t_R")
        if model is None:
            missing.append("%s_ASAP7_75t_%s" % (base, flavour))
            continue
        blocks.append(model.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
    if missing:
        sys.exit("cell_models: FAIL, no RVT model for %s" % " ".join(missing))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("// Written by scripts/cell_models.py from the kit's RVT models\n")
        handle.write("`timescale 1ns/10ps\n\n")
        handle.write("\n\n".join(blocks) + "\n")
    flavours = {flavour: sum(1 for _, other in used if other == flavour) for flavour in ("L", "SL")}
    print("cell_models: %d LVT and %d SLVT cells written to %s" % (flavours["L"], flavours["SL"], args.out))


if __name__ == "__main__":
    main()
