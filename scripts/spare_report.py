#!/usr/bin/env python3
# Spare cell report

import argparse
import math
import os
import re
import statistics
import sys
import time
import traceback
from collections import defaultdict

from check_floorplan import CheckError, read_def, read_lefs

GATES = ("inv", "buf", "nand2", "nor2", "aoi22", "oai22", "xor2")
KINDS = GATES + ("flop", "tie_lo", "tie_hi")
SPARE_NAME = re.compile(r"^spare_(\w+?)_(?:(%s|flop)_\d+|(tie_lo|tie_hi))$" % "|".join(GATES))
BUFFER = re.compile(r"^(CK)?(BUF|INV|HB)")
PHYSICAL = ("WELLTAP", "ENDCAP", "SPACER")
CLUSTER_DOMAINS = {"apb": "pclk"}
DEFAULT_DOMAIN = "clk"
ORIGIN_CLUSTER = "apb"
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")


class Layout:
    def __init__(self, def_path, lef_paths):
        self.lef, _ = read_lefs(lef_paths)
        self.design = read_def(def_path)
        self.dbu = self.design["dbu"]
        self.components = self.design["components"]
        self.nets = self.design["nets"]
        missing = {component["master"] for component in self.components.values()} - set(self.lef)
        if missing:
            raise CheckError("no LEF for %s" % ", ".join(sorted(missing)))
        if not self.design["rows"]:
            raise CheckError("the DEF has no rows")
        self.net_of = {}
        for net, terminals in self.nets.items():
            for terminal in terminals:
                self.net_of[terminal] = net
        self.roots = {}

    def master(self, component):
        return self.lef[self.components[component]["master"]]

    def pin_direction(self, component, pin):
        return self.master(component)["pins"].get(pin)

    def is_standard(self, component):
        kind = self.master(component)["class"]
        return not kind.startswith("BLOCK") and not any(word in kind for word in PHYSICAL)

    def size(self, component):
        master = self.master(component)
        width, height = master["width"], master["height"]
        if self.components[component]["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return width, height

    def centre(self, component):
        width, height = self.size(component)
        return (self.components[component]["x"] / self.dbu + width / 2,
                self.components[component]["y"] / self.dbu + height / 2)

    def driver(self, net):
        # The one cell output on a net, or its port when no cell drives it
        outputs = [(component, pin) for component, pin in self.nets.get(net, [])
                   if component != "PIN" and self.pin_direction(component, pin) == "OUTPUT"]
        if len(outputs) == 1:
            return outputs[0]
        ports = [terminal for terminal in self.nets.get(net, []) if terminal[0] == "PIN"]
        if not outputs and len(ports) == 1:
            return ports[0]
        return None

    def loads(self, net, source):
        return [terminal for terminal in self.nets.get(net, []) if terminal != source]

    def clock_port(self, net, gates=False):
        # Walk back through buffers and inverters, and through clock gates when asked, to a port
        key = (net, gates)
        if key in self.roots:
            return self.roots[key]
        root = None
        for _ in range(64):
            source = self.driver(net) if net else None
            if source is None:
                break
            component, pin = source
            if component == "PIN":
                root = pin
                break
            master = self.components[component]["master"]
            if BUFFER.match(master):
                net = self.net_of.get((component, "A"))
            elif gates and "CLK" in self.lef[master]["pins"]:
                net = self.net_of.get((component, "CLK"))
            else:
                break
        self.roots[key] = root
        return root

    def tie_level(self, net):
        # The level of a net that a tie cell drives, or None
        source = self.driver(net) if net else None
        if source is None or source[0] == "PIN":
            return None
        kind = self.master(source[0])["class"]
        return "low" if "TIELOW" in kind else "high" if "TIEHIGH" in kind else None

    def floating(self, net):
        # Why an input on the net floats, or None when one source drives it
        if not net:
            return "on no net"
        if self.driver(net) is not None:
            return None
        drivers = sum(component != "PIN" and self.pin_direction(component, pin) == "OUTPUT"
                      for component, pin in self.nets.get(net, []))
        return "on %s, which %s" % (net, "has %d drivers" % drivers if drivers > 1 else "nothing drives")

    def functional_loads(self, name, pin, target):
        # The loads of an output besides its scan path, which may pass hold buffers to the next
        # scan input or to the chain's scan output
        net = self.net_of.get((name, pin))
        if not net:
            return []
        loads = []
        for component, other in self.loads(net, (name, pin)):
            if component == "PIN":
                if other == target:
                    continue
            elif other == "SI" and self.is_scan_flop(component):
                continue
            elif other == "A" and BUFFER.match(self.components[component]["master"]):
                following = self.net_of.get((component, "Y"))
                if following and self.forward(following, target):
                    continue
            loads.append((component, other))
        return loads

    def is_scan_flop(self, component):
        pins = self.master(component)["pins"]
        return "SI" in pins and "QN" in pins

    def forward(self, net, target):
        # Follow a net through buffers and inverters to the scan inputs and the scan output it reaches
        reached = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.nets.get(net, []):
                if component == "PIN":
                    if pin == target:
                        reached.append(("PIN", pin))
                elif pin == "SI" and self.is_scan_flop(component):
                    reached.append((component, pin))
                elif pin == "A" and BUFFER.match(self.components[component]["master"]):
                    following = self.net_of.get((component, "Y"))
                    if following:
                        pending.append(following)
        return reached

    def chains(self):
        # Trace each chain from its scan input to its scan output
        indices = sorted(int(match.group(1)) for match in (SCAN_IN.match(name) for name in self.design["pins"]) if match)
        if not indices:
            raise CheckError("the DEF has no scan_in ports")
        chains = {}
        for index in indices:
            target = "scan_out[%d]" % index
            net = self.net_of.get(("PIN", "scan_in[%d]" % index))
            flops = []
            seen = set()
            while True:
                if net is None:
                    raise CheckError("chain %d breaks after %d flops" % (index, len(flops)))
                reached = self.forward(net, target)
                if len(reached) != 1:
                    raise CheckError("chain %d: net %s reaches %s" % (
                        index, net, ", ".join(name for name, _ in reached) or "no scan input and not %s" % target))
                component = reached[0][0]
                if component == "PIN":
                    break
                if component in seen:
                    raise CheckError("chain %d loops at %s" % (index, component))
                seen.add(component)
                flops.append(component)
                net = self.net_of.get((component, "QN"))
            chains[index] = flops
        return chains


def plural(count, word):
    return "%d %s%s" % (count, word, "" if count == 1 else "s")


def judge_gate(layout, name):
    # Sort a spare gate into free or used, with a used one's inputs on tie nets, or give its fault
    pins = layout.master(name)["pins"]
    nets = {pin: layout.net_of.get((name, pin)) for pin in pins}
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
    loads = {pin: layout.loads(nets[pin], (name, pin)) if nets[pin] else [] for pin in outputs}

    # Take an unloaded gate as free when its inputs stay tied low
    if not any(loads.values()):
        off_tie = ["%s on %s" % (pin, nets[pin] or "no net") for pin in inputs if layout.tie_level(nets[pin]) != "low"]
        if not off_tie:
            return "free", []
        return None, "%s is neither free nor used: %s drives nothing, and %s off the tie-low net" % (
            name, "/".join(outputs), ", ".join(off_tie))

    # Take a loaded gate as used when it drives alone and no input floats
    for pin in outputs:
        rivals = [(component, other) for component, other in loads[pin]
                  if component != "PIN" and layout.pin_direction(component, other) == "OUTPUT"]
        if rivals:
            return None, "%s %s drives %s together with %s" % (
                name, pin, nets[pin], ", ".join("%s %s" % rival for rival in rivals))
    floating = ["%s is %s" % (pin, layout.floating(nets[pin])) for pin in inputs if layout.floating(nets[pin])]
    if floating:
        return None, "%s is neither free nor used: %s drives %s, but %s" % (
            name, "/".join(outputs), plural(sum(len(terminals) for terminals in loads.values()), "load"),
            "; ".join(floating))

    # Refuse a gate whose inputs all stay tied, as it drives a constant
    stand_ins = [(pin, nets[pin]) for pin in inputs if layout.tie_level(nets[pin])]
    if len(stand_ins) == len(inputs):
        return None, "%s %s drives %s, but every input stays on a tie net" % (
            name, "/".join(outputs), plural(sum(len(terminals) for terminals in loads.values()), "load"))
    return "used", stand_ins


def judge_flop(layout, name):
    # Sort a spare flop into free or used by its D, or give its fault
    net = layout.net_of.get((name, "D"))
    level = layout.tie_level(net)
    if level == "low":
        return "free", []
    if level:
        return None, "%s is neither free nor used: D is on %s, a tie-%s net" % (name, net, level)
    if layout.floating(net):
        return None, "%s is neither free nor used: D is %s" % (name, layout.floating(net))
    return "used", []


def pin_nets(layout, name, chain_of):
    # List the nets on a spare's signal pins, inputs first, with the loads of each output
    pins = layout.master(name)["pins"]
    words = []
    for direction in ("INPUT", "OUTPUT"):
        for pin in (pin for pin, other in pins.items() if other == direction):
            net = layout.net_of.get((name, pin))
            word = "%s=%s" % (pin, net or "-")
            if direction == "OUTPUT" and net:
                if pin == "QN":
                    target = "scan_out[%d]" % chain_of[name][0] if name in chain_of else None
                    word += " (%s off the chain)" % plural(len(layout.functional_loads(name, pin, target)), "load")
                else:
                    word += " (%s)" % plural(len(layout.loads(net, (name, pin))), "load")
            words.append(word)
    return " ".join(words)


def envelope_distances(samples, cells):
    # Squared distance from each sample x (ascending) to the nearest cell
    # (cx, dy): x^2 plus the lower envelope of the lines -2 cx x + cx^2 + dy^2
    lines = sorted(((-2 * cx, cx * cx + dy * dy) for cx, dy in cells), key=lambda line: (-line[0], line[1]))
    hull = []
    for slope, offset in lines:
        if hull and hull[-1][0] == slope:
            continue
        while len(hull) >= 2:
            (slope1, offset1), (slope2, offset2) = hull[-2], hull[-1]
            if (offset - offset1) * (slope1 - slope2) <= (offset2 - offset1) * (slope1 - slope):
                hull.pop()
            else:
                break
        hull.append((slope, offset))
    result = []
    best = 0
    for x in samples:
        while best + 1 < len(hull) and hull[best + 1][0] * x + hull[best + 1][1] <= hull[best][0] * x + hull[best][1]:
            best += 1
        result.append(max(0.0, hull[best][0] * x + hull[best][1] + x * x))
    return result


def manhattan_distances(samples, cells):
    # Manhattan distance from each sample x (ascending) to the nearest cell, given as (x, dy)
    ordered = sorted(cells)
    left = []
    index = 0
    best = math.inf
    for x in samples:
        while index < len(ordered) and ordered[index][0] <= x:
            best = min(best, ordered[index][1] - ordered[index][0])
            index += 1
        left.append(x + best)
    right = [0.0] * len(samples)
    index = len(ordered) - 1
    best = math.inf
    for position in range(len(samples) - 1, -1, -1):
        x = samples[position]
        while index >= 0 and ordered[index][0] >= x:
            best = min(best, ordered[index][1] + ordered[index][0])
            index -= 1
        right[position] = best - x
    return [min(one, two) for one, two in zip(left, right)]


def farthest(rows, cells):
    # Farthest sampled row position from the nearest of the cells, straight and Manhattan
    straight = (-1.0, None)
    manhattan = (-1.0, None)
    for y, samples in rows:
        near = [(cx, abs(cy - y)) for cx, cy in cells]
        for x, squared in zip(samples, envelope_distances(samples, near)):
            if squared > straight[0]:
                straight = (squared, (x, y))
        for x, distance in zip(samples, manhattan_distances(samples, near)):
            if distance > manhattan[0]:
                manhattan = (distance, (x, y))
    return math.sqrt(straight[0]), straight[1], manhattan[0], manhattan[1]


def sample_rows(layout, step):
    # Row positions every step um along every row, at the row's middle height
    dbu = layout.dbu
    heights = sorted({y for _, _, y, _ in layout.design["rows"]})
    if len(heights) < 2:
        raise CheckError("the DEF has fewer than two row heights")
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:])) / dbu
    by_height = defaultdict(set)
    for _, x, y, width in layout.design["rows"]:
        start, end = x / dbu, (x + width) / dbu
        count = int((end - start) / step)
        by_height[y / dbu + pitch / 2].update([start + index * step for index in range(count + 1)] + [end])
    return [(y, sorted(samples)) for y, samples in sorted(by_height.items())]


def run(args):
    start = time.time()
    print("spare_report: reading %s" % args.def_path)
    for path in [args.def_path] + args.lef:
        if not os.path.isfile(path):
            raise CheckError("missing file %s" % path)
    layout = Layout(args.def_path, args.lef)
    components = layout.components
    print("spare_report: %d components, %d nets, %d rows read in %.0f s"
          % (len(components), len(layout.nets), len(layout.design["rows"]), time.time() - start))
    faults = []

    # Sort the spare cells into clusters
    clusters = defaultdict(lambda: defaultdict(list))
    for name in sorted(components):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            faults.append("%s is no spare kind" % name)
            continue
        cluster, kind = match.group(1), match.group(2) or match.group(3)
        clusters[cluster][kind].append(name)
    spares = [name for cells in clusters.values() for names in cells.values() for name in names]
    if not spares:
        print("spare_report: FAIL, no spare cell in %s" % args.def_path)
        return 1

    # Count the standard cells and their area
    standard = [name for name in components if layout.is_standard(name)]
    standard_area = sum(layout.master(name)["width"] * layout.master(name)["height"] for name in standard)
    spare_area = sum(layout.master(name)["width"] * layout.master(name)["height"] for name in spares)
    not_standard = [name for name in spares if not layout.is_standard(name)]
    if not_standard:
        faults.append("%d spare cells are taps or fill, such as %s" % (len(not_standard), not_standard[0]))

    # Trace the chains
    chains = layout.chains()
    chain_of = {}
    chain_domains = {}
    for index, flops in chains.items():
        for position, flop in enumerate(flops):
            chain_of[flop] = (index, position)
        chain_domains[index] = {layout.clock_port(layout.net_of.get((flop, "CLK")), gates=True)
                                for flop in flops if not flop.startswith("spare_")}
    print("spare_report: %d chains traced, %d flops on them" % (len(chains), len(chain_of)))

    # Check the clusters
    table = []
    states = {}
    used = []
    for cluster in sorted(clusters, key=lambda name: (name.startswith("g") and name[1:].isdigit(), name)):
        cells = clusters[cluster]
        expected = CLUSTER_DOMAINS.get(cluster, DEFAULT_DOMAIN)
        lacking = [kind for kind in KINDS if not cells.get(kind)]
        if lacking:
            faults.append("cluster %s has no %s" % (cluster, ", ".join(lacking)))

        # Check the run of cells
        members = sorted((name for names in cells.values() for name in names), key=lambda name: components[name]["x"])
        rows = {components[name]["y"] for name in members}
        loose = [name for name in members if components[name]["status"] != "FIXED"]
        gaps = [one for one, two in zip(members, members[1:])
                if components[one]["x"] + round(layout.size(one)[0] * layout.dbu) != components[two]["x"]]
        if len(rows) != 1 or gaps or loose:
            faults.append("cluster %s is not one run of fixed cells in one row (%d rows, %d gaps, %d cells not fixed)"
                          % (cluster, len(rows), len(gaps), len(loose)))
        left = min(components[name]["x"] for name in members) / layout.dbu
        right = max(components[name]["x"] / layout.dbu + layout.size(name)[0] for name in members)
        y = statistics.fmean(layout.centre(name)[1] for name in members)
        place = ((left + right) / 2, y)

        # Sort the gates and flops into free and used
        for kind in GATES + ("flop",):
            for name in cells.get(kind, []):
                state, detail = (judge_flop if kind == "flop" else judge_gate)(layout, name)
                states[name] = state
                if state is None:
                    faults.append(detail)
                elif state == "used":
                    used.append((name, cluster, kind, detail))

        # Check the flops' clock and chain
        domains = set()
        chain_places = []
        leaves = []
        for name in cells.get("flop", []):
            if not layout.is_scan_flop(name) or "CLK" not in layout.master(name)["pins"]:
                faults.append("%s is a %s, not a scan flop" % (name, components[name]["master"]))
                continue
            clock_net = layout.net_of.get((name, "CLK"))
            leaves.append(clock_net or "none")
            domain = layout.clock_port(clock_net)
            domains.add(domain or "none")
            if domain != expected:
                faults.append("%s CLK on %s reaches %s through buffers, not %s"
                              % (name, clock_net or "no net", "port " + domain if domain else "no port", expected))
            if name not in chain_of:
                faults.append("%s is on no chain" % name)
                chain_places.append("none")
                continue
            index, position = chain_of[name]
            chain_places.append("%d:%d" % (index, position))
            if chain_domains[index] != {expected}:
                faults.append("%s is on chain %d, whose flops are on %s, not %s" % (
                    name, index, ",".join(sorted(root or "no port" for root in chain_domains[index])) or "no clock", expected))

        counts = [len(cells.get(kind, [])) for kind in KINDS]
        usable = [name for kind in GATES + ("flop",) for name in cells.get(kind, [])]
        usage = {state: [name for name in usable if states[name] == state] for state in ("used", "free")}
        table.append((cluster, place, ",".join(sorted(domains)) or "none", counts, chain_places, leaves, usage))

    # Measure each cluster's distance from the apb cluster
    places = {row[0]: row[1] for row in table}
    origin = places.get(ORIGIN_CLUSTER)
    if origin is None:
        faults.append("no cluster %s to measure the clusters' distances from" % ORIGIN_CLUSTER)
    distances = {cluster: (math.dist(place, origin), abs(place[0] - origin[0]) + abs(place[1] - origin[1]))
                 if origin else (math.nan, math.nan) for cluster, place in places.items()}

    # Report the clusters
    print("spare_report: %-12s %8s %8s  %-8s %s  %5s %5s  %s"
          % ("cluster", "x um", "y um", "domain", " ".join("%6s" % kind for kind in KINDS), "used", "free",
             "flops at chain:position, on clock net"))
    for cluster, (x, y), domain, counts, chain_places, leaves, usage in table:
        print("spare_report: %-12s %8.2f %8.2f  %-8s %s  %5d %5d  %s  %s"
              % (cluster, x, y, domain, " ".join("%6d" % count for count in counts), len(usage["used"]),
                 len(usage["free"]), " ".join(chain_places), " ".join(leaves)))
    if args.tsv:
        os.makedirs(os.path.dirname(os.path.abspath(args.tsv)), exist_ok=True)
        with open(args.tsv, "w") as handle:
            handle.write("\t".join(("cluster", "x_um", "y_um", "domain") + KINDS + ("chains", "clock_nets")
                                   + ("used", "free", "used_cells", "%s_um" % ORIGIN_CLUSTER,
                                      "%s_manhattan_um" % ORIGIN_CLUSTER)) + "\n")
            for cluster, (x, y), domain, counts, chain_places, leaves, usage in table:
                handle.write("\t".join([cluster, "%.3f" % x, "%.3f" % y, domain] + [str(count) for count in counts]
                                       + [" ".join(chain_places), " ".join(leaves)]
                                       + [str(len(usage["used"])), str(len(usage["free"])),
                                          " ".join(usage["used"]) or "none"]
                                       + ["%.3f" % distance for distance in distances[cluster]]) + "\n")
        print("spare_report: cluster table written to %s" % args.tsv)

    # Report the spares in use
    if used:
        print("spare_report: %d spare cells used" % len(used))
        print("spare_report: %-24s %-12s %-6s %-22s %s" % ("used", "cluster", "type", "master", "nets on the pins"))
        for name, cluster, kind, _ in used:
            print("spare_report: %-24s %-12s %-6s %-22s %s"
                  % (name, cluster, kind, components[name]["master"], pin_nets(layout, name, chain_of)))
        for name, _, _, stand_ins in used:
            for pin, net in stand_ins:
                print("spare_report: %s %s stays on the tie-%s net %s, a stand-in input"
                      % (name, pin, layout.tie_level(net), net))
    else:
        print("spare_report: no spare cell used")

    # Report the distances from the apb cluster
    if origin:
        print("spare_report: distance from cluster %s, nearest first" % ORIGIN_CLUSTER)
        print("spare_report: %-12s %9s %9s  %-6s %10s %10s"
              % ("cluster", "straight", "Manhattan", "domain", "free gates", "free flops"))
        for cluster in sorted(distances, key=lambda name: (distances[name], name)):
            free = [name for name in clusters[cluster].get("flop", []) if states.get(name) == "free"]
            gates = [name for kind in GATES for name in clusters[cluster].get(kind, []) if states.get(name) == "free"]
            print("spare_report: %-12s %6.1f um %6.1f um  %-6s %10d %10d"
                  % (cluster, *distances[cluster], CLUSTER_DOMAINS.get(cluster, DEFAULT_DOMAIN), len(gates), len(free)))

    # Report the totals
    count_share = 100 * len(spares) / len(standard)
    area_share = 100 * spare_area / standard_area
    print("spare_report: %d clusters, %d spare cells of %d standard cells (%.2f%%), %.1f of %.1f um2 (%.2f%%)"
          % (len(clusters), len(spares), len(standard), count_share, spare_area, standard_area, area_share))
    print("spare_report: standard cells leave out macros, taps (WELLTAP, ENDCAP) and fill (SPACER, decaps among it)")
    low, high = args.count_share
    if not low <= count_share <= high:
        faults.append("spare cells are %.2f%% of the standard cells, outside %.1f%% to %.1f%%" % (count_share, low, high))
    if area_share > args.area_share:
        faults.append("spare cells take %.2f%% of the standard-cell area, above %.1f%%" % (area_share, args.area_share))

    # Count the used and free spares of each type
    print("spare_report: %-10s %5s %6s %6s" % ("type", "cells", "used", "free"))
    for kind in GATES + ("flop", "all"):
        names = [name for cells in clusters.values()
                 for other in (GATES + ("flop",) if kind == "all" else (kind,)) for name in cells.get(other, [])]
        print("spare_report: %-10s %5d %6d %6d" % (kind, len(names), sum(states.get(name) == "used" for name in names),
                                                  sum(states.get(name) == "free" for name in names)))

    # Measure the reach of each type
    rows = sample_rows(layout, args.step)
    print("spare_report: reach over %d row positions, every %.1f um along %d rows"
          % (sum(len(samples) for _, samples in rows), args.step, len(rows)))
    print("spare_report: %-10s %5s  %9s %-20s  %9s %-20s" % ("type", "cells", "straight", "at", "Manhattan", "at"))
    reaches = []
    measured = {}
    for kind in KINDS:
        if kind == "flop":
            names = [name for cluster, cells in clusters.items() if CLUSTER_DOMAINS.get(cluster, DEFAULT_DOMAIN) == DEFAULT_DOMAIN
                     for name in cells.get(kind, [])]
            label = "flop %s" % DEFAULT_DOMAIN
        else:
            names = [name for cells in clusters.values() for name in cells.get(kind, [])]
            label = kind
        if not names:
            faults.append("no spare %s to measure the reach of" % label)
            continue
        straight, straight_at, manhattan, manhattan_at = farthest(rows, [layout.centre(name) for name in names])
        measured[kind] = (names, (straight, straight_at, manhattan, manhattan_at))
        reaches.append((straight, label))
        print("spare_report: %-10s %5d  %6.1f um (%7.2f, %7.2f)  %6.1f um (%7.2f, %7.2f)"
              % (label, len(names), straight, *straight_at, manhattan, *manhattan_at))
        if straight > args.reach:
            faults.append("a row position at (%.2f, %.2f) is %.1f um from the nearest spare %s, over %.1f um"
                          % (*straight_at, straight, label, args.reach))

    # Measure the reach of the free spares, reusing the figure of a type with none used
    print("spare_report: reach of the free spares, what remains for a fix")
    print("spare_report: %-10s %5s  %9s %-20s  %9s %-20s" % ("type", "free", "straight", "at", "Manhattan", "at"))
    for kind in GATES + ("flop",):
        if kind not in measured:
            continue
        names, reach = measured[kind]
        label = "flop %s" % DEFAULT_DOMAIN if kind == "flop" else kind
        free = [name for name in names if states.get(name) == "free"]
        if not free:
            print("spare_report: %-10s %5d  none left" % (label, 0))
            continue
        if len(free) < len(names):
            reach = farthest(rows, [layout.centre(name) for name in free])
        straight, straight_at, manhattan, manhattan_at = reach
        print("spare_report: %-10s %5d  %6.1f um (%7.2f, %7.2f)  %6.1f um (%7.2f, %7.2f)"
              % (label, len(free), straight, *straight_at, manhattan, *manhattan_at))

    # Compare the pclk flops with their registers
    for cluster, domain in CLUSTER_DOMAINS.items():
        names = clusters.get(cluster, {}).get("flop", [])
        if not names:
            continue
        registers = [name for name in components
                     if not name.startswith("spare_") and {"CLK", "D"} <= set(layout.master(name)["pins"])
                     and layout.clock_port(layout.net_of.get((name, "CLK")), gates=True) == domain]
        x, y = statistics.fmean(layout.centre(name)[0] for name in names), statistics.fmean(layout.centre(name)[1] for name in names)
        free = sum(states.get(name) == "free" for name in names)
        if registers:
            median = (statistics.median(layout.centre(name)[0] for name in registers),
                      statistics.median(layout.centre(name)[1] for name in registers))
            print("spare_report: flop %-5s %d in cluster %s (%d free) at (%.2f, %.2f), %.1f um from the median (%.2f, %.2f) of %d %s registers"
                  % (domain, len(names), cluster, free, x, y, math.dist((x, y), median), *median, len(registers), domain))
        else:
            print("spare_report: flop %-5s %d in cluster %s (%d free) at (%.2f, %.2f), no %s registers to compare with"
                  % (domain, len(names), cluster, free, x, y, domain))

    # Give the verdict
    for fault in faults[:args.shown]:
        print("spare_report: fault: %s" % fault)
    if len(faults) > args.shown:
        print("spare_report: fault: %d more" % (len(faults) - args.shown))
    print("spare_report: done in %.0f s" % (time.time() - start))
    if faults:
        print("spare_report: FAIL, %s%s" % (faults[0], " (%d faults in all)" % len(faults) if len(faults) > 1 else ""))
        return 1
    worst, worst_label = max(reaches)
    print("spare_report: PASS, %d clusters, %d spare cells (%.2f%% of the standard cells, %.2f%% of their area), "
          "%d of %d gates and flops used, every row position within %.1f um of each type (farthest: %s)"
          % (len(clusters), len(spares), count_share, area_share, len(used), len(states), worst, worst_label))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Report the spare cells of a DEF, free and used, and check their ties, "
                                                 "loads, clocks, chains and reach")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tsv", help="write the cluster table here as well")
    parser.add_argument("--reach", type=float, default=30.0, help="farthest straight-line distance in um")
    parser.add_argument("--step", type=float, default=1.0, help="sample step along the rows in um")
    parser.add_argument("--count-share", type=float, nargs=2, default=(0.5, 2.0), metavar=("LOW", "HIGH"),
                        help="band of the spare cells' share of the standard cells in percent")
    parser.add_argument("--area-share", type=float, default=2.0, help="largest share of the standard-cell area in percent")
    parser.add_argument("--shown", type=int, default=20, help="faults listed before the verdict")
    args = parser.parse_args()
    try:
        return run(args)
    except (CheckError, KeyError, ValueError, IndexError, OSError) as error:
        print("spare_report: FAIL, cannot check: %s" % error)
    except Exception:
        traceback.print_exc()
        print("spare_report: FAIL, the report stopped on an error")
    return 1


if __name__ == "__main__":
    sys.exit(main())
