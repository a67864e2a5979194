#!/usr/bin/env python3
# Wiring change by layer between two DEFs

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

STATEMENT = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s*(.*?)\s*;?\s*$")
VIA_NAME = re.compile(r"VIA(\d)(\d)", re.I)


def via_layers(name, vias):
    if name in vias:
        return vias[name]
    match = VIA_NAME.search(name)
    if not match:
        raise ValueError("via %s has no layers in the DEF and no standard name" % name)
    low, high = int(match.group(1)), int(match.group(2))
    return {"M%d" % low, "V%d" % low, "M%d" % high}


def read_wiring(path):
    """Return ({net: Counter of (layers, text)}, {special net: Counter}) for a DEF."""
    vias = {}
    regular = defaultdict(Counter)
    special = defaultdict(Counter)
    section = None
    net = None
    via = None
    statement = []

    def close(target):
        # Attribute one wiring statement to the layers it draws on
        text = " ".join(statement)
        statement.clear()
        match = STATEMENT.match(text)
        if not match:
            return
        layer, rest = match.groups()
        layers = {layer}
        tokens = rest.replace("(", " ( ").replace(")", " ) ").split()
        for index, token in enumerate(tokens):
            if token in ("RECT", "+", "(", ")", "*") or re.match(r"-?\d+$", token):
                continue
            if token in ("TAPER", "VIRTUAL", "SHAPE", "STYLE", "MASK", "TAPERRULE") or tokens[index - 1] in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                continue
            layers |= via_layers(token, vias)
        target[net][(tuple(sorted(layers)), layer + " " + rest)] += 1

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                for name in ("VIAS", "SPECIALNETS", "NETS"):
                    if re.match(r"^%s\s+\d+\s*;" % name, stripped):
                        section = name
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "VIAS":
                match = re.match(r"^-\s+(\S+)", stripped)
                if match:
                    via = match.group(1)
                    vias[via] = set()
                for layer in re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", stripped):
                    vias[via].add(layer)
                match = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", stripped)
                if match:
                    vias[via] |= set(match.groups())
                continue
            target = regular if section == "NETS" else special
            if stripped.startswith("- "):
                if statement:
                    close(target)
                net = stripped.split()[1]
                continue
            if stripped.startswith("NEW") or re.match(r"^\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", stripped):
                if statement:
                    close(target)
                statement.append(stripped)
            elif statement and not stripped.startswith("+"):
                statement.append(stripped)
            elif statement:
                close(target)
            if stripped.endswith(";") and statement:
                close(target)
    return regular, special


def compare(base, fixed):
    changed = defaultdict(set)
    shapes = Counter()
    for net in set(base) | set(fixed):
        before, after = base.get(net, Counter()), fixed.get(net, Counter())
        if before == after:
            continue
        difference = (before - after) + (after - before)
        for (layers, _), count in difference.items():
            for layer in layers:
                changed[layer].add(net)
                shapes[layer] += count
    return changed, shapes


def main():
    parser = argparse.ArgumentParser(description="Report the layers whose wiring differs between two DEFs")
    parser.add_argument("--base", required=True)
    parser.add_argument("--fixed", required=True)
    parser.add_argument("--layers", nargs="+", required=True, help="every routing and cut layer, bottom up")
    parser.add_argument("--nets", help="write the changed nets by layer here")
    args = parser.parse_args()
    start = time.time()
    try:
        base_regular, base_special = read_wiring(args.base)
        print("mask_diff: %s read, %d nets, %d special nets" % (args.base, len(base_regular), len(base_special)))
        fixed_regular, fixed_special = read_wiring(args.fixed)
        print("mask_diff: %s read, %d nets, %d special nets" % (args.fixed, len(fixed_regular), len(fixed_special)))
    except (OSError, ValueError) as error:
        print("mask_diff: FAIL, %s" % error)
        return 1
    if not base_regular or not fixed_regular:
        print("mask_diff: FAIL, a DEF has no routed nets")
        return 1

    # Compare signal and supply wiring by layer
    signal, signal_shapes = compare(base_regular, fixed_regular)
    supply, supply_shapes = compare(base_special, fixed_special)
    unknown = (set(signal) | set(supply)) - set(args.layers)
    if unknown:
        print("mask_diff: FAIL, wiring on layers not listed: %s" % ", ".join(sorted(unknown)))
        return 1
    print("mask_diff: %-6s %12s %12s %14s" % ("layer", "signal nets", "shapes", "supply shapes"))
    for layer in args.layers:
        print("mask_diff: %-6s %12d %12d %14d" % (layer, len(signal.get(layer, ())), signal_shapes[layer], supply_shapes[layer]))
    nets = set().union(*signal.values()) if signal else set()
    changed = [layer for layer in args.layers if layer in signal or layer in supply]
    unchanged = [layer for layer in args.layers if layer not in changed]
    print("mask_diff: %d signal nets and %d supply nets differ" % (len(nets), len(set().union(*supply.values())) if supply else 0))
    print("mask_diff: layers changed: %s" % (" ".join(changed) or "none"))
    print("mask_diff: layers unchanged: %s" % (" ".join(unchanged) or "none"))
    if args.nets:
        with open(args.nets, "w") as handle:
            for layer in args.layers:
                for net in sorted(signal.get(layer, ())):
                    handle.write("%s\t%s\n" % (layer, net))
    print("mask_diff: done in %.0f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
