#!/usr/bin/env python3
# Power by unit

import argparse
import json
import math
import os
import re
import shlex
import sys
import time
import tomllib
import traceback
from collections import Counter, defaultdict

import netlist

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_PCT = 0.5
HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_LIMITS = os.path.normpath(os.path.join(HERE, "..", "signoff", "chest_compact.limits.toml"))

UNITS = (
    ("anchor store", ("u_anchor",)),
    ("interpolator", ("u_interp",)),
    ("residual buffer", ("u_cov.u_resid",)),
    ("covariance lanes and engine", ("u_cov.u_engine",)),
    ("smoother", ("u_cov.u_smoother",)),
    ("APB registers and control", ("u_apb", "u_ctrl", "u_reset_core", "u_reset_apb", "u_reset_core_p")),
    ("output streams", ("u_matrix_out", "u_cov.u_cov_out")),
)
CLOCK_TREE = "clock tree"
SPARES = "spares"
MACROS = "macros"
FIXED = "macros, fixed part"
PORT_BUFFERS = "port buffers"
PORT_LOGIC = "port logic"
SCAN_BUFFERS = "scan buffers"
TIES = "tie cells"
TOP_REGISTERS = "top-level registers"
FILL = "fill and taps"
UNASSIGNED = "not assigned"
ROWS = tuple(label for label, _ in UNITS) + (CLOCK_TREE, SPARES, MACROS, FIXED, PORT_BUFFERS, PORT_LOGIC,
                                             SCAN_BUFFERS, TIES, TOP_REGISTERS, FILL, UNASSIGNED)
KINDS = ("flops", "clock gates", "clock-tree buffers", "other logic", "macros")

OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SCAN_BUFFER = re.compile(r"^scan_(enable|out)_buffer_\d+$")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^rebuffer\d+$")
BUS = re.compile(r"\.(\w+)\(\s*\{(.*?)\}\s*\)", re.S)


class BreakdownError(Exception):
    pass


def say(text):
    print("power_breakdown: %s" % text, flush=True)


def plural(count, word):
    return "%d %s%s" % (count, word, "" if count == 1 else "s")


def need(path):
    if not os.path.isfile(path):
        raise BreakdownError("missing file %s" % path)


def is_output(pin):
    return pin.split("[")[0] in OUTPUTS


def is_macro(master):
    return "_ASAP7_" not in master


def is_register(master):
    return bool(FLOP.match(master) or CLOCK_GATE.match(master))


def read_figures(path):
    need(path)
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise BreakdownError("%s is not JSON: %s" % (path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise BreakdownError("%s has no figures" % path)
    for name in FIGURES:
        if name not in figures:
            raise BreakdownError("figure %s missing from %s" % (name, path))
        value = figures[name]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise BreakdownError("figure %s in %s is %r, not a number" % (name, path, figures[name]))
    return report.get("name", "?"), {name: float(figures[name]) for name in FIGURES}


def read_table(path):
    need(path)
    rows = []
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise BreakdownError("%s line 1: header %s, expected %s" % (path, " ".join(header), " ".join(COLUMNS)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise BreakdownError("%s line %d: %d fields, expected %d" % (path, number, len(fields), len(COLUMNS)))
            try:
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise BreakdownError("%s line %d: a power is not a number: %s" % (path, number, line.strip()))
            if fields[0] in seen:
                raise BreakdownError("%s line %d: instance %s listed twice" % (path, number, fields[0]))
            seen.add(fields[0])
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise BreakdownError("%s has no instances" % path)
    return rows


def read_fixed(path, design):
    # Take the fixed power of each SRAM master in the netlist from the limits
    need(path)
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    per_macro = limits.get("power", {}).get("macro_mw")
    if not isinstance(per_macro, dict):
        raise BreakdownError("%s has no power.macro_mw" % path)
    masters = Counter(master for master in design.cells.values() if is_macro(master))
    missing = sorted(set(masters) - set(per_macro))
    if missing:
        raise BreakdownError("%s gives no macro_mw for %s" % (path, ", ".join(missing)))
    return masters, {master: float(per_macro[master]) for master in masters}


def add_bus_pins(design, path):
    # Add the concatenated bus pins (the SRAMs' data and address) that the reader skips
    with open(path) as handle:
        text = handle.read()
    added = 0
    for match in netlist.INSTANCE.finditer(text):
        master, name, body = match.groups()
        if "{" not in body or master in netlist.KEYWORDS:
            continue
        name = netlist.plain(name)
        for pin, nets in BUS.findall(body):
            bits = [netlist.plain(net) for net in nets.split(",")]
            for index, net in enumerate(bits):
                if not net or "'" in net:
                    continue
                bit = "%s[%d]" % (pin, len(bits) - 1 - index)
                design.pins[name][bit] = net
                design.net_pins[net].append((name, bit))
                added += 1
    return added


def clock_nets(design):
    # Trace back from every clock pin through buffers, inverters and clock gates
    drivers = {}
    for name, pins in design.pins.items():
        for pin, net in pins.items():
            if is_output(pin):
                drivers[net] = name
    pending = [pins[pin] for name, pins in design.pins.items() for pin in ("CLK", "clk")
               if pin in pins and (is_register(design.cells[name]) or is_macro(design.cells[name]))]
    nets = set()
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        pins = design.pins[driver]
        if CLOCK_GATE.match(design.cells[driver]):
            pending.append(pins.get("CLK"))
        elif set(pins) == {"A", "Y"}:
            pending.append(pins["A"])
    nets.discard(None)
    return nets


def unit_of_name(name):
    for label, prefixes in UNITS:
        if any(name == prefix or name.startswith(prefix + ".") for prefix in prefixes):
            return label
    return None


def endpoint(design, name):
    # Give the unit that a register or macro stands for, or None for logic to pass through
    master = design.cells[name]
    if not (is_register(master) or is_macro(master)):
        return None
    return unit_of_name(name) or (SPARES if name.startswith("spare_") else TOP_REGISTERS)


def walk(design, name, out_ports):
    # Follow the outputs through logic to the first registers, macros and output ports
    pending = [net for pin, net in design.pins[name].items() if is_output(pin)]
    nets = set()
    reached = {}
    ports = 0
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        if net in out_ports:
            ports += 1
        for load, pin in design.net_pins[net]:
            if load == name or is_output(pin) or load in reached:
                continue
            unit = endpoint(design, load)
            if unit:
                reached[load] = unit
            else:
                pending.extend(other for other_pin, other in design.pins[load].items() if is_output(other_pin))
    if reached:
        votes = Counter(reached.values())
        return min(votes, key=lambda unit: (-votes[unit], ROWS.index(unit)))
    return PORT_LOGIC if ports else UNASSIGNED


def kind_of(master, drives_clock):
    if is_macro(master):
        return "macros"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if FLOP.match(master):
        return "flops"
    if drives_clock:
        return "clock-tree buffers"
    return "other logic"


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def difference_pct(value, figure):
    if figure == 0:
        return 0.0 if value == 0 else float("inf")
    return 100.0 * abs(value - figure) / abs(figure)


def text_table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = [title]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    return lines


def rst_table(title, header, rows, level="~"):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [title, level * len(title), "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def run(args):
    start = time.time()
    report_path = os.path.join(args.signoff, "report.json")
    table_path = os.path.join(args.signoff, "power", "instances.tsv")
    say("checking the inputs")
    for path in (report_path, table_path, args.netlist, args.limits):
        need(path)

    # Read the figures and the instance table
    say("reading %s" % report_path)
    run_name, figures = read_figures(report_path)
    say("run %s, power %.3f mW over a %.1f ns workload" % (run_name, figures["power_mw"], figures["workload_ns"]))
    say("reading %s" % table_path)
    table = read_table(table_path)
    say("%d instances in the table" % len(table))

    # Read the netlist with its bus pins
    say("reading %s" % args.netlist)
    try:
        design = netlist.Netlist(args.netlist)
    except ValueError as error:
        raise BreakdownError(str(error))
    bits = add_bus_pins(design, args.netlist)
    say("%d instances, %d nets in the netlist, %d bus pin bits added" % (len(design.cells), len(design.net_pins), bits))
    masters, per_macro = read_fixed(args.limits, design)
    fixed_mw = sum(count * per_macro[master] for master, count in masters.items())
    say("fixed macro power %.3f mW from %s: %s" % (fixed_mw, args.limits, ", ".join(
        "%d x %s at %.1f mW" % (count, master, per_macro[master]) for master, count in sorted(masters.items()))))

    # Match the table with the netlist
    absent = [row for row in table if row[0] not in design.cells]
    physical = [row for row in absent if PHYSICAL.match(row[1])]
    strays = [row for row in absent if not PHYSICAL.match(row[1])]
    if strays:
        raise BreakdownError("%s of the table not in the netlist, first %s (%s)"
                             % (plural(len(strays), "instance"), strays[0][0], strays[0][1]))
    renamed = [row for row in table if row[0] in design.cells and design.cells[row[0]] != row[1]]
    if renamed:
        raise BreakdownError("%s with another cell in the netlist, first %s (%s in the table, %s in the netlist)"
                             % (plural(len(renamed), "instance"), renamed[0][0], renamed[0][1], design.cells[renamed[0][0]]))
    listed = {row[0] for row in table}
    unlisted = sorted(name for name in design.cells if name not in listed)
    if unlisted:
        raise BreakdownError("%s of the netlist not in the table, first %s"
                             % (plural(len(unlisted), "instance"), unlisted[0]))
    say("every netlist instance is in the table, and %d fill and tap cells are in the table only" % len(physical))

    # Check the sums against the figures
    sums = {name: 1000.0 * sum(row[index] for row in table)
            for index, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw", "table_mw"), 2)}
    checks = [(name, sums[name], figures[name]) for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw")]
    checks.append(("power_mw", sums["table_mw"] + fixed_mw, figures["power_mw"]))
    for name, value, figure in checks:
        off = difference_pct(value, figure)
        say("%-20s table %10.4f mW, figure %10.4f mW, %.4f%% apart" % (name, value, figure, off))
        if off > TOLERANCE_PCT:
            raise BreakdownError("the table gives %.4f mW for %s against %.4f mW, %.3f%% apart (over %.1f%%)"
                                 % (value, name, figure, off, TOLERANCE_PCT))

    # Find the clock tree
    clocks = clock_nets(design)
    drives_clock = {name for name, pins in design.pins.items()
                    if any(is_output(pin) and net in clocks for pin, net in pins.items())}
    say("%d clock nets, %d cells drive them" % (len(clocks), len(drives_clock)))

    # Sort every instance into a unit
    out_ports = set()
    for port, (direction, width) in design.ports.items():
        if direction == "output":
            out_ports.update([port] if width == 1 else ["%s[%d]" % (port, index) for index in range(width)])
    group = {}
    walked = Counter()
    for row in physical:
        group[row[0]] = FILL
    pending = []
    for name, master in design.cells.items():
        if is_macro(master):
            group[name] = MACROS
        elif name.startswith("spare_"):
            group[name] = SPARES
        elif unit_of_name(name):
            group[name] = unit_of_name(name)
        elif name in drives_clock and not CLOCK_GATE.match(master):
            group[name] = CLOCK_TREE
        elif PORT_BUFFER.match(name):
            group[name] = PORT_BUFFERS
        elif SCAN_BUFFER.match(name):
            group[name] = SCAN_BUFFERS
        elif TIE.match(master):
            group[name] = TIES
        elif is_register(master) and not CLOCK_GATE.match(master):
            group[name] = TOP_REGISTERS
        else:
            # Inferred clock gates have no unit in their names, so they go
            # with the registers behind them
            pending.append(name)
    say("%d instances by name or by clock net, %d logic cells to walk" % (len(group), len(pending)))
    for count, name in enumerate(pending, 1):
        group[name] = walk(design, name, out_ports)
        walked[group[name]] += 1
        if count % 5000 == 0:
            say("walked %d of %d" % (count, len(pending)))
    to_units = sum(count for unit, count in walked.items() if unit not in (PORT_LOGIC, UNASSIGNED))
    say("walk: %d cells assigned to a unit by the registers they reach, %d to the port side (output ports only), "
        "%d could not be assigned (reach no register, macro or output port)"
        % (to_units, walked[PORT_LOGIC], walked[UNASSIGNED]))

    # Sum the table by unit and kind
    power = defaultdict(lambda: defaultdict(float))
    cells = Counter()
    kind_cells = defaultdict(Counter)
    flops = defaultdict(lambda: [0, 0.0, 0, 0.0])
    buffers = defaultdict(lambda: defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]))
    idle_w = args.idle_uw * 1e-6
    for name, master, internal, switching, leakage, total in table:
        unit = group[name]
        kind = kind_of(master, name in drives_clock)
        power[unit][kind] += total
        cells[unit] += 1
        kind_cells[unit][kind] += 1
        if kind == "flops":
            entry = flops[unit]
            slot = 0 if total < idle_w else 2
            entry[slot] += 1
            entry[slot + 1] += total
        for label, pattern in (("hold", HOLD), ("repair", REPAIR)):
            if pattern.match(name):
                entry = buffers[label][unit]
                entry[0] += 1
                for index, value in enumerate((internal, switching, leakage, total), 1):
                    entry[index] += value
    say("summed in %.0f s" % (time.time() - start))

    # Build the tables
    total_mw = figures["power_mw"]
    figure_rows = [(name, "%.4f" % figures[name]) for name in FIGURES]
    balance_rows = [
        ("internal, table", "%.4f" % sums["internal_power_mw"]),
        ("switching, table", "%.4f" % sums["switching_power_mw"]),
        ("leakage, table", "%.4f" % sums["leakage_power_mw"]),
        ("instances, table", "%.4f" % sums["table_mw"]),
        ("macros, fixed part", "%.4f" % fixed_mw),
        ("sum", "%.4f" % (sums["table_mw"] + fixed_mw)),
        ("power_mw", "%.4f" % total_mw),
        ("apart", "%.4f%%" % difference_pct(sums["table_mw"] + fixed_mw, total_mw)),
    ]
    unit_rows = []
    for unit in ROWS:
        if unit == FIXED:
            unit_rows.append((unit, 0, 0, "-", "-", "-", "-", "%.3f" % fixed_mw, "%.3f" % fixed_mw,
                              "%.1f" % share(fixed_mw, total_mw)))
            continue
        if not cells[unit] and unit not in dict(UNITS):
            continue
        parts = [1000.0 * power[unit][kind] for kind in KINDS]
        unit_total = sum(parts)
        unit_rows.append((unit, cells[unit], kind_cells[unit]["flops"]) + tuple("%.3f" % part for part in parts)
                         + ("%.3f" % unit_total, "%.1f" % share(unit_total, total_mw)))
    kind_totals = [1000.0 * sum(power[unit][kind] for unit in power) for kind in KINDS]
    unit_rows.append(("total", len(table), sum(counts["flops"] for counts in kind_cells.values()))
                     + tuple("%.3f" % part for part in kind_totals[:-1])
                     + ("%.3f" % (kind_totals[-1] + fixed_mw), "%.3f" % (sum(kind_totals) + fixed_mw),
                        "%.1f" % share(sum(kind_totals) + fixed_mw, total_mw)))
    unit_header = ("Unit", "Cells", "Flops", "Flops mW", "Clock gates mW", "Clock tree mW", "Other logic mW",
                   "Macros mW", "Total mW", "Share %")

    flop_rows = []
    for unit in ROWS:
        if unit not in flops:
            continue
        idle, idle_power, busy, busy_power = flops[unit]
        flop_rows.append((unit, idle, "%.3f" % (1000.0 * idle_power), busy, "%.3f" % (1000.0 * busy_power),
                          "%.1f" % share(idle, idle + busy)))
    totals = [sum(entry[index] for entry in flops.values()) for index in range(4)]
    flop_rows.append(("total", totals[0], "%.3f" % (1000.0 * totals[1]), totals[2], "%.3f" % (1000.0 * totals[3]),
                      "%.1f" % share(totals[0], totals[0] + totals[2])))
    flop_header = ("Unit", "Flops under %g uW" % args.idle_uw, "mW", "Other flops", "mW", "Under %")

    buffer_rows = []
    for unit in ROWS:
        hold = buffers["hold"].get(unit)
        repair = buffers["repair"].get(unit)
        if not hold and not repair:
            continue
        hold = hold or [0, 0.0, 0.0, 0.0, 0.0]
        repair = repair or [0, 0.0, 0.0, 0.0, 0.0]
        buffer_rows.append((unit, hold[0], "%.3f" % (1000.0 * hold[4]), repair[0], "%.3f" % (1000.0 * repair[4])))
    hold_sum = [sum(entry[index] for entry in buffers["hold"].values()) for index in range(5)]
    repair_sum = [sum(entry[index] for entry in buffers["repair"].values()) for index in range(5)]
    buffer_rows.append(("total", hold_sum[0], "%.3f" % (1000.0 * hold_sum[4]), repair_sum[0],
                        "%.3f" % (1000.0 * repair_sum[4])))
    buffer_header = ("Unit", "Hold buffers", "Hold mW", "Repair buffers", "Repair mW")
    buffer_split = [(label, total[0], "%.3f" % (1000.0 * total[1]), "%.3f" % (1000.0 * total[2]),
                     "%.3f" % (1000.0 * total[3]), "%.3f" % (1000.0 * total[4]), "%.2f" % share(1000.0 * total[4], total_mw))
                    for label, total in (("hold buffers (hold*)", hold_sum), ("repair buffers (rebuffer*)", repair_sum))]
    split_header = ("Buffers", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %")

    tables = [
        ("Figures", ("Figure", "Value"), figure_rows),
        ("Balance", ("Part", "mW"), balance_rows),
        ("Power by unit", unit_header, unit_rows),
        ("Flops by activity", flop_header, flop_rows),
        ("Hold and repair buffers", split_header, buffer_split),
        ("Hold and repair buffers by unit", buffer_header, buffer_rows),
    ]
    for title, header, rows in tables:
        for line in text_table(title, header, rows):
            say(line)

    notes = [
        "power_mw holds a fixed %.1f mW for the SRAMs that the specification's limits add (macro_mw for each "
        "macro of the netlist), which the instance table does not hold. It is shown as a row of its own (%s), so "
        "the rows add up to power_mw." % (fixed_mw, FIXED),
        "Of %d logic cells without a unit in their names, %d were assigned to the unit that most of the first "
        "registers and macros reached from their outputs belong to, %d reach output ports only and are counted as "
        "%s, and %d reach nothing and are not assigned."
        % (len(pending), to_units, walked[PORT_LOGIC], PORT_LOGIC, walked[UNASSIGNED]),
        "The clock tree holds the %d cells other than clock gates that drive clock nets, found by tracing back "
        "from every clock pin through buffers, inverters and clock gates (%d nets)." % (cells[CLOCK_TREE], len(clocks)),
    ]
    for note in notes:
        say(note)

    # Write the tables with the command line
    if args.rst:
        command = " ".join(shlex.quote(word) for word in [os.path.relpath(sys.argv[0]) if not os.path.isabs(sys.argv[0])
                                                          else sys.argv[0]] + sys.argv[1:])
        lines = ["Command", "~~~~~~~", "", "::", "", "    python3 %s" % command, ""]
        for note in notes:
            lines += [note, ""]
        for title, header, rows in tables:
            lines += rst_table(title, header, rows)
        os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
        with open(args.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        say("tables written to %s" % args.rst)

    say("PASS, %d instances in %d rows, table plus fixed macro power %.3f mW against power_mw %.3f mW, done in %.0f s"
        % (len(table), sum(1 for unit in cells if cells[unit]), sums["table_mw"] + fixed_mw, total_mw, time.time() - start))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Sum a sign-off run's instance power by unit of the design")
    parser.add_argument("signoff", help="sign-off output folder holding report.json and power/")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--limits", default=DEFAULT_LIMITS, help="limits file that gives macro_mw")
    parser.add_argument("--rst", help="write the tables here as reStructuredText")
    parser.add_argument("--idle-uw", type=float, default=0.3, help="flops under this power in uW count as idle")
    args = parser.parse_args()
    try:
        return run(args)
    except (BreakdownError, OSError, tomllib.TOMLDecodeError) as error:
        say("FAIL, %s" % error)
    except Exception as error:
        traceback.print_exc()
        say("FAIL, stopped on %s" % type(error).__name__)
    return 1


if __name__ == "__main__":
    sys.exit(main())
