#!/usr/bin/env python3
# Floorplan check

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict, deque

EDGE_SLACK_UM = 0.5
SPARE_PREFIX = "spare_"


class CheckError(Exception):
    pass


def tcl_words(text):
    # Split a Tcl list into its words, keeping braced groups whole
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            if depth:
                raise CheckError("unbalanced braces in %r" % text)
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    # Read the plain set commands of the layout settings, and nothing else
    settings = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        number += 1
        if not line or line.startswith("#"):
            continue
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if not match:
            raise CheckError("%s:%d: cannot read %r" % (path, number, line))
        name, value = match.groups()
        while value.count("{") > value.count("}"):
            if number >= len(lines):
                raise CheckError("%s: %s is not closed" % (path, name))
            value += "\n" + lines[number]
            number += 1
        words = tcl_words(value)
        if len(words) != 1:
            raise CheckError("%s: %s has %d values" % (path, name, len(words)))
        settings[name] = words[0]
    return settings


def read_lefs(paths):
    # Read macro sizes, classes and pin directions, and the routing layers
    macros = {}
    layers = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            if re.search(r"TYPE\s+ROUTING", body):
                direction = re.search(r"DIRECTION\s+(\w+)", body)
                layers[match.group(1)] = direction.group(1) if direction else ""
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if not size or not kind:
                raise CheckError("%s: macro %s has no SIZE or CLASS" % (path, match.group(1)))
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)\s*\n(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(kind.group(1).split()),
                "pins": pins,
            }
    if not macros or not layers:
        raise CheckError("the LEF files hold no macros or no routing layers")
    return macros, layers


def unescape(name):
    return name.replace("\\", "")


def def_sections(path):
    # Split the DEF into its statements, grouped by section
    with open(path) as handle:
        tokens = handle.read().split()
    sections = defaultdict(list)
    header = []
    section = None
    statement = []
    ends = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"}
    # Sections that the checks don't read, whose statements are kept whole
    skipped = {"NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "STYLES", "FILLS"}
    ends |= skipped
    for token in tokens:
        if section is None and token in ends and not statement:
            section = token
            statement = [token]
            continue
        statement.append(token)
        if section and statement == ["END", section]:
            section = None
            statement = []
            continue
        if token == ";":
            if section:
                if statement[0] == "-":
                    sections[section].append(statement[1:-1])
                elif section in skipped:
                    sections[section].append(statement[:-1])
                elif statement[0] != section:
                    raise CheckError("cannot read %s statement %s" % (section, " ".join(statement[:6])))
            else:
                header.append(statement[:-1])
            statement = []
    if statement and statement != ["END", "DESIGN"]:
        raise CheckError("the DEF ends inside %s" % (section or "its header"))
    return header, sections


def read_def(path):
    header, sections = def_sections(path)
    design = {"rows": [], "tracks": set()}
    for statement in header:
        if statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["dbu"] = float(statement[3])
        elif statement[0] == "DIEAREA":
            numbers = [int(token) for token in statement if re.match(r"-?\d+$", token)]
            design["die"] = numbers[:4]
        elif statement[0] == "ROW":
            x, y = int(statement[3]), int(statement[4])
            count, step = int(statement[7]), int(statement[11])
            design["rows"].append((statement[1], x, y, count * step))
        elif statement[0] == "TRACKS":
            design["tracks"].add(statement[-1])
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError("the DEF has no %s" % key.upper())
    for section in ("COMPONENTS", "PINS", "NETS"):
        if not sections[section]:
            raise CheckError("the DEF has no %s" % section)

    components = {}
    for statement in sections["COMPONENTS"]:
        name, master = unescape(statement[0]), statement[1]
        place = next((index for index, token in enumerate(statement) if token in ("PLACED", "FIXED", "COVER")), None)
        if place is None:
            raise CheckError("component %s is not placed" % name)
        components[name] = {
            "master": master,
            "status": statement[place],
            "x": int(statement[place + 2]),
            "y": int(statement[place + 3]),
            "orient": statement[place + 5],
        }

    pins = {}
    for statement in sections["PINS"]:
        name = unescape(statement[0])
        pin = {"layers": [], "use": "SIGNAL", "boxes": []}
        for index, token in enumerate(statement):
            if token == "USE":
                pin["use"] = statement[index + 1]
            elif token == "LAYER":
                pin["layers"].append(statement[index + 1])
                pin["boxes"].append([int(statement[index + n]) for n in (3, 4, 7, 8)])
            elif token in ("PLACED", "FIXED") and statement[index - 1] == "+":
                pin["x"], pin["y"] = int(statement[index + 2]), int(statement[index + 3])
        pins[name] = pin

    nets = {}
    for statement in sections["NETS"]:
        terminals = []
        index = 1
        while index < len(statement) and statement[index] == "(":
            terminals.append((unescape(statement[index + 1]), statement[index + 2]))
            index += 4
        nets[unescape(statement[0])] = terminals

    # Count supply wires by layer, leaving out vias and the patches between via pads
    special_layers = set()
    for statement in sections["SPECIALNETS"]:
        for index, token in enumerate(statement):
            if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 5 < len(statement):
                if statement[index + 2] != "0" and statement[index + 5] != "DRCFILL":
                    special_layers.add(statement[index + 1])
    signal_layers = set()
    for statement in sections["NETS"]:
        for index, token in enumerate(statement):
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                signal_layers.add(statement[index + 1])

    design.update(components=components, pins=pins, nets=nets,
                  special_layers=special_layers, signal_layers=signal_layers,
                  blockages=len(sections["BLOCKAGES"]))
    return design


class Floorplan:
    def __init__(self, args):
        # The general settings, then the outline's setup, which may override them
        self.settings = {}
        for path in args.settings:
            self.settings.update(read_settings(path))
        with open(args.limits, "rb") as handle:
            self.limits = tomllib.load(handle)
        self.lef, self.layers = read_lefs(args.lef)
        self.design = read_def(args.def_path)
        self.dbu = self.design["dbu"]
        self.failures = []
        missing = {component["master"] for component in self.design["components"].values()} - set(self.lef)
        if missing:
            raise CheckError("no LEF for %s" % ", ".join(sorted(missing)))
        if not self.design["rows"]:
            raise CheckError("the DEF has no rows")
        margin = self.um("floorplan_margin")
        die = self.design["die"]
        self.core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
        taps = [self.lef[component["master"]] for component in self.design["components"].values()
                if "WELLTAP" in self.lef[component["master"]]["class"]]
        if not taps:
            raise CheckError("the DEF has no taps")
        self.row_height = round(taps[0]["height"] * self.dbu)
        self.site = round(min(tap["width"] for tap in taps) * self.dbu)

    def um(self, name):
        return round(float(self.settings[name]) * self.dbu)

    def box(self, name):
        component = self.design["components"][name]
        macro = self.lef[component["master"]]
        width, height = round(macro["width"] * self.dbu), round(macro["height"] * self.dbu)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return [component["x"], component["y"], component["x"] + width, component["y"] + height]

    def report(self, check, ok, detail):
        print("check_floorplan: %-13s %s  %s" % (check, "PASS" if ok else "FAIL", detail))
        if not ok:
            self.failures.append(check)

    def macros(self):
        return [name for name, component in self.design["components"].items()
                if self.lef[component["master"]]["class"].startswith("BLOCK")]

    def check_utilization(self):
        # Compare cells and macros over the core with the starting utilization
        cells = macros = taps = 0.0
        for component in self.design["components"].values():
            macro = self.lef[component["master"]]
            area = macro["width"] * macro["height"]
            if macro["class"].startswith("BLOCK"):
                macros += area
            elif "WELLTAP" in macro["class"]:
                taps += area
            else:
                cells += area
        core = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1]) / self.dbu ** 2
        start = float(self.settings["floorplan_utilization"])
        low, high = (start + float(delta) for delta in tcl_words(self.settings["check_utilization_band"]))
        utilization = (cells + macros) / core
        self.report("utilization", low <= utilization <= high,
                    "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; taps %.0f um2 more); band %.1f%% to %.1f%%"
                    % (100 * utilization, cells, macros, core, taps, 100 * low, 100 * high))

    def check_aspect(self):
        # Hold the die to the outline's aspect band, and to the limits' aspect
        # goal where they have one
        low, high = (float(value) for value in tcl_words(self.settings["check_aspect_band"]))
        goal = next((goal for goal in self.limits.get("goal", []) if goal.get("figure") == "die_aspect"), None)
        if goal is not None:
            low, high = max(low, goal["min"]), min(high, goal["max"])
        die = self.design["die"]
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        self.report("aspect", low <= aspect <= high,
                    "die %.3f x %.3f um, width over height %.4f, band %.2f to %.2f%s"
                    % ((die[2] - die[0]) / self.dbu, (die[3] - die[1]) / self.dbu, aspect, low, high,
                       " (outline and limits)" if goal is not None else " (outline)"))

    def check_macros(self):
        # Check halos, rows, orientations and the facing pairs
        halo = self.um("macro_halo")
        channels = dict(zip(*[iter(tcl_words(self.settings["macro_channels"]))] * 2))
        placed = {unescape(name).replace("/", "."): name for name in self.macros()}
        rows = {row: tcl_words(self.settings["macro_" + row]) for row in ("north", "south", "middle")}
        listed = [path for paths in rows.values() for path in paths]
        missing = [path for path in listed if path not in placed]
        extra = [path for path in placed if path not in listed]
        self.report("macro list", not missing and not extra,
                    "%d macros placed; missing %s; in no row %s" % (len(placed), missing or "none", extra or "none"))
        if missing:
            return

        turned = [path for path in listed if self.design["components"][placed[path]]["orient"] not in ("N", "S", "FN", "FS")]
        loose = [path for path in listed if self.design["components"][placed[path]]["status"] != "FIXED"]
        self.report("orientation", not turned and not loose,
                    "every macro fixed and none turned by 90 degrees" if not turned and not loose
                    else "turned by 90 degrees: %s; not fixed: %s" % (", ".join(turned) or "none", ", ".join(loose) or "none"))

        core = self.core
        outside = [path for path in listed if not (core[0] <= self.box(placed[path])[0] and self.box(placed[path])[2] <= core[2]
                                                   and core[1] <= self.box(placed[path])[1] and self.box(placed[path])[3] <= core[3])]
        self.report("macro core", not outside, "every macro inside the core" if not outside else "outside: " + ", ".join(outside))

        faults = []
        widths = []
        for row, paths in rows.items():
            row_channels = [round(float(width) * self.dbu) for width in tcl_words(channels[row])]
            if len(row_channels) != len(paths) // 2:
                raise CheckError("the %s row has %d pairs and %d channels" % (row, len(paths) // 2, len(row_channels)))
            for (left, right), channel in zip(zip(paths[0::2], paths[1::2]), row_channels):
                left_box, right_box = self.box(placed[left]), self.box(placed[right])
                orients = (self.design["components"][placed[left]]["orient"], self.design["components"][placed[right]]["orient"])
                gap = right_box[0] - left_box[2]
                if orients != ("FN", "N"):
                    faults.append("%s pair %s|%s is %s|%s, not FN|N" % (row, left, right, *orients))
                if not (channel <= gap <= channel + 2 * self.site) or left_box[1] != right_box[1]:
                    faults.append("%s pair %s|%s channel %.2f um, not %.2f" % (row, left, right, gap / self.dbu, channel / self.dbu))
                widths.append("%.2f" % (gap / self.dbu))
        self.report("facing pairs", not faults,
                    "each pair MY|R0 with its pins in its channel (%s um)" % ", ".join(widths) if not faults else "; ".join(faults))

        faults = []
        widths = []
        for row, paths in rows.items():
            boxes = [self.box(placed[path]) for path in paths]
            start, end = min(box[0] for box in boxes), max(box[2] for box in boxes)
            width = end - start + (halo if start > core[0] else 0) + (halo if end < core[2] else 0)
            widths.append("%s %.2f um from %.2f um" % (row, width / self.dbu, (start - core[0]) / self.dbu))
            if start < core[0] or end + halo > core[2]:
                faults.append("%s row does not fit" % row)
        row_end = max(self.box(placed[path])[2] for path in rows["south"] + rows["north"])
        strip = core[2] - row_end - halo
        if strip < self.um("macro_east_strip"):
            faults.append("east strip %.2f um" % (strip / self.dbu))
        self.report("row widths", not faults,
                    "core %.2f um; %s; east strip %.2f um%s" % ((core[2] - core[0]) / self.dbu, ", ".join(widths), strip / self.dbu,
                                                             "; " + "; ".join(faults) if faults else ""))

        keepouts = [[box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1]
                    for box in (self.box(placed[path]) for path in listed)]
        intruders = []
        for name, component in self.design["components"].items():
            if name in placed.values():
                continue
            macro = self.lef[component["master"]]
            box = [component["x"], component["y"], component["x"] + round(macro["width"] * self.dbu),
                   component["y"] + round(macro["height"] * self.dbu)]
            if any(box[0] < keep[2] and keep[0] < box[2] and box[1] < keep[3] and keep[1] < box[3] for keep in keepouts):
                intruders.append(name)
        rows_in = [row[0] for row in self.design["rows"]
                   if any(row[1] < keep[2] and keep[0] < row[1] + row[3] and row[2] < keep[3] and keep[1] < row[2] + self.row_height
                          for keep in keepouts)]
        for one, two in ((a, b) for index, a in enumerate(listed) for b in listed[index + 1:]):
            first, second = self.box(placed[one]), self.box(placed[two])
            if first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]:
                intruders.append("%s over %s" % (one, two))
        self.report("halos", not intruders and not rows_in,
                    "%.2f um around each macro free of cells and rows; %d soft blockages at the channel mouths"
                    % (halo / self.dbu, self.design["blockages"]) if not intruders and not rows_in
                    else "%d cells and %d rows inside a halo, such as %s" % (len(intruders), len(rows_in), (intruders + rows_in)[:3]))

    def check_pins(self):
        # Check each port's edge, stretch and layer against its pin group
        die = self.design["die"]
        groups = [tcl_words(group) for group in tcl_words(self.settings["pin_groups"])]
        horizontal = tcl_words(self.settings["pin_layers_horizontal"])
        vertical = tcl_words(self.settings["pin_layers_vertical"])
        slack = EDGE_SLACK_UM * self.dbu
        faults = []
        counts = defaultdict(int)
        for name, pin in sorted(self.design["pins"].items()):
            if pin["use"] in ("POWER", "GROUND"):
                continue
            group = next((group for group in groups if any(fnmatch.fnmatchcase(name, pattern) for pattern in tcl_words(group[3]))), None)
            if group is None:
                faults.append("%s is in no group" % name)
                continue
            if "x" not in pin or not pin["layers"]:
                faults.append("%s is not placed" % name)
                continue
            x, y = pin["x"], pin["y"]
            edges = [edge for edge, near in (("left", x - die[0]), ("right", die[2] - x), ("bottom", y - die[1]), ("top", die[3] - y))
                     if near <= slack]
            edge, start, end = group[0], float(group[1]), float(group[2])
            if edge in ("left", "right"):
                place, length, layers = (y - die[1]) / (die[3] - die[1]), die[3] - die[1], horizontal
            else:
                place, length, layers = (x - die[0]) / (die[2] - die[0]), die[2] - die[0], vertical
            if edges != [edge]:
                faults.append("%s on %s, not %s" % (name, "/".join(edges) or "no edge", edge))
            elif not start - slack / length <= place <= end + slack / length:
                faults.append("%s at %.2f of the %s edge, outside %s to %s" % (name, place, edge, group[1], group[2]))
            bad_layers = [layer for layer in pin["layers"] if layer not in layers]
            if bad_layers:
                faults.append("%s on %s" % (name, ",".join(bad_layers)))
            counts[edge] += 1
        self.report("pin sides", not faults,
                    ", ".join("%d %s" % (counts[edge], edge) for edge in ("left", "right", "top", "bottom"))
                    if not faults else "%d faults, such as %s" % (len(faults), "; ".join(faults[:4])))

    def check_scan(self):
        # Trace every chain from its scan input to its scan output
        components = self.design["components"]
        nets = self.design["nets"]
        net_of = {}
        for net, terminals in nets.items():
            for terminal in terminals:
                net_of[terminal] = net
        scan_cells = self.settings["scan_cells"]

        def output_pin(component, pin):
            return self.lef[components[component]["master"]]["pins"].get(pin) == "OUTPUT"

        def driver(net):
            for component, pin in nets.get(net, []):
                if component == "PIN" or output_pin(component, pin):
                    return component, pin
            return None

        def clock_root(net):
            for _ in range(64):
                source = driver(net)
                if source is None:
                    return None
                component, pin = source
                if component == "PIN":
                    return pin
                inputs = [name for name in ("CLK", "A") if (component, name) in net_of]
                if not inputs:
                    return None
                net = net_of[(component, inputs[0])]
            return None

        def next_cells(net):
            # Scan flops fed on SI, and buffers or inverters on the way
            for component, pin in nets.get(net, []):
                if component == "PIN":
                    continue
                master = components[component]["master"]
                if pin == "SI" and fnmatch.fnmatchcase(master, scan_cells):
                    yield component, "QN", True
                elif pin == "A" and re.match(r"(CK)?(BUF|INV|HB)", master):
                    yield component, "Y", False

        first_stage_pattern = self.settings["scan_sync_first_stage"]
        chains = []
        faults = []
        expected = []
        index = 0
        for domain, count in zip(*[iter(tcl_words(self.settings["scan_chains"]))] * 2):
            for _ in range(int(count)):
                expected.append((index, domain))
                index += 1
        for index, domain in expected:
            start = net_of.get(("PIN", "%s[%d]" % (self.settings["scan_in_port"], index)))
            target = "%s[%d]" % (self.settings["scan_out_port"], index)
            if start is None:
                faults.append("scan_in[%d] drives nothing" % index)
                continue
            parents = {start: None}
            queue = deque([start])
            found = None
            while queue and found is None:
                net = queue.popleft()
                if ("PIN", target) in nets.get(net, []):
                    found = net
                    break
                for component, pin, is_flop in next_cells(net):
                    following = net_of.get((component, pin))
                    if following and following not in parents:
                        parents[following] = (net, component if is_flop else None)
                        queue.append(following)
            if found is None:
                faults.append("scan_in[%d] does not reach %s" % (index, target))
                continue
            flops = []
            net = found
            while parents[net] is not None:
                net, component = parents[net]
                if component:
                    flops.append(component)
            flops.reverse()
            roots = {clock_root(net_of.get((flop, "CLK"))) for flop in flops}
            if roots != {domain}:
                faults.append("chain %d is clocked by %s, not %s" % (index, ",".join(sorted(str(root) for root in roots)), domain))
            last = flops[-1] if flops else None
            if last and fnmatch.fnmatchcase(last, first_stage_pattern):
                faults.append("chain %d ends on the synchronizer stage %s" % (index, last))
            chains.append((index, domain, len(flops), sum(1 for flop in flops if flop.startswith(SPARE_PREFIX))))
        lengths = defaultdict(list)
        for index, domain, length, _ in chains:
            lengths[domain].append(length)
        for domain, values in lengths.items():
            if max(values) - min(values) > max(2, max(values) // 20):
                faults.append("chains on %s range from %d to %d flops" % (domain, min(values), max(values)))
        scan_total = sum(1 for component in components.values() if fnmatch.fnmatchcase(component["master"], scan_cells))
        on_chains = sum(length for _, _, length, _ in chains)
        spares = sum(spare for _, _, _, spare in chains)
        if on_chains != scan_total:
            faults.append("%d scan flops, %d on chains" % (scan_total, on_chains))
        summary = "; ".join("%d chains on %s of %d to %d flops" % (len(values), domain, min(values), max(values))
                            for domain, values in lengths.items())
        self.report("scan chains", not faults and len(chains) == len(expected),
                    "%d of %d chains connected, %s; %d flops on them, of which %d spare flops"
                    % (len(chains), len(expected), summary, on_chains, spares) if not faults
                    else "%d faults, such as %s" % (len(faults), "; ".join(faults[:4])))

    def check_layers(self):
        # Keep signals on M1 to the limits' top layer, and the grid on its own layers
        order = list(self.layers)
        top = self.limits["routing"]["top_layer"]
        top_supply = self.limits["routing"]["top_supply_layer"]
        signal = tcl_words(self.settings["routing_layers_signal"])
        clock = tcl_words(self.settings["routing_layers_clock"])
        faults = []
        if signal[1] != top:
            faults.append("signal layers end at %s, not %s" % (signal[1], top))
        for low, high in (signal, clock):
            if order.index(high) > order.index(top) or order.index(low) > order.index(high):
                faults.append("layers %s-%s" % (low, high))
        needed = order[:order.index(top) + 1]
        missing = [layer for layer in needed if layer not in self.design["tracks"]]
        if missing:
            faults.append("no tracks on %s" % ",".join(missing))
        high_pins = {layer for pin in self.design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                     for layer in pin["layers"] if order.index(layer) > order.index(top)}
        high_wires = {layer for layer in self.design["signal_layers"] if layer in order and order.index(layer) > order.index(top)}
        if high_pins or high_wires:
            faults.append("signals on %s" % ",".join(sorted(high_pins | high_wires)))
        supply = set(tcl_words(self.settings["pdn_rail_layers"])) | {"M8", top_supply}
        stray = sorted(layer for layer in self.design["special_layers"] if layer in order and layer not in supply)
        if stray:
            faults.append("supply wires on %s" % ",".join(stray))
        supply_pins = {layer for pin in self.design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
        if supply_pins != {self.settings["pdn_pin_layer"]}:
            faults.append("supply pins on %s" % ",".join(sorted(supply_pins)))
        self.report("layers", not faults,
                    "signals %s-%s, clocks %s-%s, supply wires on %s, supply pins on %s"
                    % (signal[0], signal[1], clock[0], clock[1], ",".join(sorted(self.design["special_layers"])),
                       ",".join(sorted(supply_pins))) if not faults else "; ".join(faults))


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the layout settings.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the layout settings, then the outline's setup")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    print("check_floorplan: reading %s" % args.def_path)
    try:
        for path in [args.def_path, args.limits] + args.settings + args.lef:
            if not os.path.isfile(path):
                raise CheckError("missing file %s" % path)
        floorplan = Floorplan(args)
        floorplan.check_utilization()
        floorplan.check_aspect()
        floorplan.check_macros()
        floorplan.check_pins()
        floorplan.check_scan()
        floorplan.check_layers()
    except (CheckError, KeyError, ValueError, IndexError) as error:
        print("check_floorplan: FAIL, cannot check: %s" % error)
        return 2
    if floorplan.failures:
        print("check_floorplan: FAILED %s" % ", ".join(floorplan.failures))
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
