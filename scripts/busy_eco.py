#!/usr/bin/env python3
# Busy status fix as netlist edits

import argparse
import math
import os
import random
import sys
import time
from collections import Counter

from check_floorplan import CheckError, read_def
from netlist import Netlist
from logic_sim import read_functions
from start_eco import (CELLS, CORE_RESET, FLAGS, GATE_FUNCTIONS, OUTPUT, PATTERNS, PINS, PatternLogic,
                       driver_of, tcl_name)

# Status register of each path, and the path's register that it copies
STATUS = {"anchor": "u_ctrl.slot_busy_reg$_DFF_P_", "resid": "u_ctrl.symbol_busy_reg$_DFF_P_"}
ANCHOR_STATE = "u_anchor.state[0]$_DFF_P_"

# The fix as gates, each (name, kind, inputs, where). The flag's inverter sits
# beside the flag register, because it drives the wire across to the status
# register, and the last gate sits beside the status register.
GATES = [
    ("flag", "inv", ["flag_n"], "flag"),
    ("held_next", "ao21", ["flag", "reset", "busy_next"], "status"),
]


def run(args):
    start = time.time()
    print("busy_eco: reading %s" % args.netlist)
    netlist = Netlist(args.netlist)
    functions = read_functions(args.lib)
    layout = read_def(args.def_path)
    dbu = layout["dbu"]
    positions = {name: (item["x"] / dbu, item["y"] / dbu) for name, item in layout["components"].items()}
    print("busy_eco: %d cells, %d components, read in %.0f s" % (len(netlist.cells), len(positions), time.time() - start))
    for inst in [CORE_RESET, ANCHOR_STATE] + list(STATUS.values()) + list(FLAGS.values()):
        if inst not in netlist.cells or inst not in positions:
            raise CheckError("no register %s" % inst)

    # Draw random values on the inputs and register outputs
    rng = random.Random(args.seed)
    mask = (1 << PATTERNS) - 1
    logic = PatternLogic(netlist, functions)
    free = {}
    for name, (direction, width) in sorted(netlist.ports.items()):
        if direction == "input":
            for bit in range(width):
                free["%s[%d]" % (name, bit) if width > 1 else name] = rng.getrandbits(PATTERNS)
    for net, (inst, _) in sorted(logic.drivers.items()):
        if not logic.is_combinational(inst) and net not in free:
            free[net] = rng.getrandbits(PATTERNS)
    value = logic.evaluate(free, PATTERNS)

    def q(inst):
        return ~free[netlist.pins[inst]["QN"]] & mask

    scan_mode = free["scan_mode"]
    reset_core = (scan_mode & free["rst_n"]) | (~scan_mode & q(CORE_RESET))

    # Index the driven nets by their function
    signatures = {}
    for net, (inst, _) in logic.drivers.items():
        if net in netlist.ports or inst.startswith("spare_"):
            continue
        try:
            signature = value(net)
        except KeyError:
            continue
        signatures.setdefault(signature, []).append(net)
    print("busy_eco: %d driven nets simulated on %d patterns" % (sum(len(nets) for nets in signatures.values()), PATTERNS))

    # Return the ports and register outputs that a net's gates reach back to
    def cone_sources(net):
        sources = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = driver_of(logic, current)
            if current in free or driver is None or not logic.is_combinational(driver[0]):
                sources.add(current)
                continue
            name, out = driver
            stack.extend(source for pin, source in netlist.pins[name].items() if pin != out)
        return sources

    # Take the core reset from its own tree
    # The covariance busy term is 1 on nearly every random state, so a net is
    # taken as the reset only if it computes it and reaches back to nothing but
    # the reset register and the scan bypass.
    reset_sources = {netlist.pins[CORE_RESET]["QN"], "scan_mode", "rst_n"}

    def nearest_reset(place):
        candidates = [net for net in signatures.get(reset_core, []) if cone_sources(net) <= reset_sources]
        if not candidates:
            raise CheckError("no net computes the core reset from its own tree")
        return min(candidates, key=lambda net: (math.dist(positions.get(driver_of(logic, net)[0], (1e9, 1e9)), place), net))

    # Check that the slot's status register copies the anchor path's state bit
    anchor_next = value(netlist.pins[STATUS["anchor"]]["D"])
    if anchor_next != reset_core & q(ANCHOR_STATE):
        raise CheckError("the D net of %s is not the core reset and %s" % (STATUS["anchor"], ANCHOR_STATE))

    edits = []
    new_nets = []
    new_cells = []
    records = []
    expected = {}
    cut = []
    for path_name in ("anchor", "resid"):
        status = STATUS[path_name]
        flag = FLAGS[path_name]
        places = {"flag": positions[flag], "status": positions[status]}
        net_of = {
            "flag_n": netlist.pins[flag]["QN"],
            "busy_next": netlist.pins[status]["D"],
            "reset": nearest_reset(places["status"]),
        }
        known = {name: value(net) for name, net in net_of.items()}
        print("busy_eco: %s: flag %s, %.1f um from %s, reset on %s"
              % (path_name, flag, math.dist(places["flag"], places["status"]), status, net_of["reset"]))

        # Add each gate as a cell of its own
        # Nets are not reused by their values on the patterns here, because the
        # covariance busy term is 1 on nearly every random state, so that the
        # reset net looks like the last gate's output.
        for gate, kind, inputs, where in GATES:
            known[gate] = GATE_FUNCTIONS[kind](*[known[source] for source in inputs]) & mask
            cell = "bfix_%s_%s" % (path_name, gate)
            net_of[gate] = cell + "_net"
            new_nets.append(net_of[gate])
            new_cells.append((cell, CELLS[kind], places[where]))
            edits.append((cell, OUTPUT, net_of[gate]))
            for pin, source in zip(PINS[kind], inputs):
                edits.append((cell, pin, net_of[source]))
            records.append((path_name, gate, kind, cell, CELLS[kind], where,
                            " ".join(net_of[source] for source in inputs)))

        # Count the parked unit into the status register, out of reset only
        cut.append(net_of["busy_next"])
        expected[net_of["held_next"]] = (net_of["busy_next"], q(flag) & reset_core)
        edits.append((status, "D", net_of["held_next"]))

    # Check the changed nets on the patterns, with the old next states cut free
    # so that the check tells the covariance busy term from the reset
    for net in cut:
        free[net] = rng.getrandbits(PATTERNS)
    for cell, master, _ in new_cells:
        netlist.cells[cell] = master
        netlist.pins[cell] = {}
    for inst, pin, net in edits:
        previous = netlist.pins[inst].get(pin)
        if previous:
            netlist.net_pins[previous].remove((inst, pin))
        netlist.pins[inst][pin] = net
        netlist.net_pins[net].append((inst, pin))
    logic = PatternLogic(netlist, functions)
    value = logic.evaluate(free, PATTERNS)
    for net, (busy_next, parked) in expected.items():
        if value(net) != free[busy_next] | parked:
            print("busy_eco: FAIL, %s does not compute the fix on the patterns" % net)
            return 1
    for status in STATUS.values():
        if netlist.pins[status]["D"] not in expected:
            print("busy_eco: FAIL, %s is not on its new net" % status)
            return 1
    print("busy_eco: the %d changed nets compute the fix on %d patterns" % (len(expected), PATTERNS))

    # Write the edits as database commands
    os.makedirs(os.path.dirname(os.path.abspath(args.tcl)), exist_ok=True)
    with open(args.tcl, "w") as handle:
        handle.write("# Connections of the busy status fix, written by scripts/busy_eco.py from %s\n" % args.netlist)
        for net in sorted(set(new_nets)):
            handle.write("mfix_net %s\n" % tcl_name(net))
        for cell, master, (x, y) in new_cells:
            handle.write("sfix_cell %s %s %.3f %.3f\n" % (tcl_name(cell), master, x, y))
        for inst, pin, net in edits:
            handle.write("mfix_connect %s %s %s\n" % (tcl_name(inst), pin, tcl_name(net)))
    with open(args.record, "w") as handle:
        handle.write("path\tgate\tkind\tcell\tmaster\tbeside\tinputs\n")
        for record in records:
            handle.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\n" % record)
    kinds = Counter(record[4] for record in records)
    print("busy_eco: %d cells added (%s), %d connections, written to %s"
          % (sum(kinds.values()), ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())), len(edits), args.tcl))
    print("busy_eco: PASS in %.0f s" % (time.time() - start))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the busy status fix as edits of a routed netlist")
    parser.add_argument("--netlist", required=True, help="the base layout's final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the base layout's final DEF")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files that give the cells' functions")
    parser.add_argument("--tcl", required=True, help="connections to write")
    parser.add_argument("--record", required=True, help="mapping table to write")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for path in [args.netlist, args.def_path] + args.lib:
        if not os.path.isfile(path):
            print("busy_eco: FAIL, missing file %s" % path)
            return 1
    try:
        return run(args)
    except (CheckError, ValueError) as error:
        print("busy_eco: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
