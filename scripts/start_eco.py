#!/usr/bin/env python3
# Start and status fix as netlist edits

import argparse
import math
import os
import random
import re
import sys
import time
from collections import Counter

from check_floorplan import CheckError, read_def
from logic_sim import Logic, compile_function, read_functions
from netlist import Netlist

PATTERNS = 4096
SPARE = re.compile(r"^spare_(\w+?)_(inv|buf|nand2|nor2|aoi22|oai22|xor2|flop)_(\d+)$")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")

# Registers of each path, by instance name
PATHS = {
    "resid": {
        "state0": "u_cov.u_resid.state[0]$_DFF_P_",
        "state1": "u_cov.u_resid.state[1]$_DFF_P_",
        "ready": "u_cov.u_resid.ready$_DFF_P_",
        "hold": "u_ctrl.cov_hold_reg$_DFFE_PP_",
        "restart": "u_ctrl.cov_restart_reg$_DFF_P_",
        "stream": "s_resid",
    },
    "anchor": {
        "state0": "u_anchor.state[0]$_DFF_P_",
        "state1": "u_anchor.state[1]$_DFF_P_",
        "ready": "u_anchor.ready$_DFF_P_",
        "hold": "u_ctrl.anchor_hold_reg$_DFFE_PP_",
        "restart": "u_ctrl.anchor_restart_reg$_DFF_P_",
        "stream": "s_anchor",
    },
}
CORE_RESET = "u_reset_core.resync_stage2$_DFF_P_"
CORE_RESET_APB = "u_reset_core_p.resync_stage2$_DFF_P_"
APB_RESET = "u_reset_apb.resync_stage2$_DFF_P_"
STATUS_SOURCES = {
    "core_ready": "u_ctrl.core_ready_reg$_DFF_P_",
    "armed": "u_ctrl.armed_reg$_DFFE_PP_",
    "slot_busy": "u_ctrl.slot_busy_reg$_DFF_P_",
    "symbol_busy": "u_ctrl.symbol_busy_reg$_DFF_P_",
    "anchor_err": "u_ctrl.anchor_err_reg$_DFFE_PP_",
    "resid_err": "u_ctrl.resid_err_reg$_DFFE_PP_",
}

# The fix as gates, each (name, kind, inputs). An input is an anchor net or
# another gate of the same path. Each path parks a unit in HUNT with its new
# flag register set, and resumes it in state 1 on the restart. The last gate
# before each register is a single cell, because the old next state is late.
# The two paths differ only in the park term: the residual buffer's also
# needs no restart in the same cycle.
PARK_GATES = {
    "resid": [
        ("stream_n", "nand2", ["tvalid", "tuser"]),
        ("idle_n", "nand2", ["state1_n", "restart_n"]),
        ("open_beat", "nor2", ["stream_n", "idle_n"]),
    ],
    "anchor": [
        ("stream_n", "nand2", ["tvalid", "tuser"]),
        ("state1", "inv", ["state1_n"]),
        ("open_beat", "nor2", ["stream_n", "state1"]),
    ],
}
FLAG_GATES = [
    ("taken", "nor2", ["tlast", "ready_n"]),
    ("held", "nor2", ["state0_n", "hold_n"]),
    ("held_n", "nand2", ["taken", "held"]),
    ("open_beat_n", "inv", ["open_beat"]),
    ("park", "nor2", ["open_beat_n", "held_n"]),
    ("park_n", "inv", ["park"]),
    ("resume", "nor2", ["restart_n", "flag_n"]),
    ("next0", "ao22", ["step0", "park_n", "resume", "reset"]),
    ("ready_next", "and2", ["ready_step", "park_n"]),
    ("restart", "inv", ["restart_n"]),
    ("kept", "nor2", ["flag_n", "restart"]),
    ("flag_next", "ao22", ["park", "reset", "kept", "reset"]),
]

# The flag register of each path, as the RTL names it
FLAGS = {"resid": "u_cov.u_resid.parked$_DFF_P_", "anchor": "u_anchor.opened$_DFF_P_"}

# Cells of each kind, and their input pins in order
OUTPUT = "Y"
BUFFER = "BUFx2_ASAP7_75t_L"
CELLS = {
    "inv": "INVx2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "and2": "AND2x2_ASAP7_75t_SL",
    "or2": "OR2x2_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_SL",
}
PINS = {
    "inv": ["A"],
    "nand2": ["A", "B"],
    "nor2": ["A", "B"],
    "and2": ["A", "B"],
    "or2": ["A", "B"],
    "ao21": ["A1", "A2", "B"],
    "ao22": ["A1", "A2", "B1", "B2"],
}
GATE_FUNCTIONS = {
    "inv": lambda a: ~a,
    "nand2": lambda a, b: ~(a & b),
    "nor2": lambda a, b: ~(a | b),
    "and2": lambda a, b: a & b,
    "or2": lambda a, b: a | b,
    "ao21": lambda a1, a2, b: (a1 & a2) | b,
    "ao22": lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2),
}


class PatternLogic(Logic):
    """Logic whose evaluation starts afresh after a net that depends on an unknown one."""

    def evaluate(self, free, width):
        mask = (1 << width) - 1
        values = dict(free)
        for name, cell in self.netlist.cells.items():
            pins = self.netlist.pins[name]
            if cell.startswith("TIEHI") and "H" in pins:
                values[pins["H"]] = mask
            elif cell.startswith("TIELO") and "L" in pins:
                values[pins["L"]] = 0

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = self.drivers.get(current)
                if driver is None or not self.is_combinational(driver[0]):
                    raise KeyError(current)
                name, out = driver
                cell = self.netlist.cells[name]
                pins = self.netlist.pins[name]
                missing = [source for pin, source in pins.items()
                           if pin != out and pin not in self.functions[cell] and source not in values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (cell, out)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(self.functions[cell][out])
                inputs = {pin: values[source] for pin, source in pins.items() if source in values}
                values[current] = eval(self.compiled[key], {"pins": inputs}) & mask
                stack.pop()
            return values[net]

        return value


def tcl_name(name):
    # Give a name as the database holds it, with its brackets escaped, inside braces
    return "{%s}" % re.sub(r"([\[\]])", r"\\\1", name)


def driver_of(logic, net):
    return logic.drivers.get(net)


def clock_source(netlist, logic, net):
    # Follow buffers and inverters back to the port that drives a clock net
    for _ in range(64):
        if net in netlist.ports:
            return net
        driver = driver_of(logic, net)
        if driver is None:
            return None
        inst, _ = driver
        if not CLOCK_PASS.match(netlist.cells[inst]):
            return None
        net = netlist.pins[inst].get("A")
        if net is None:
            return None
    return None


def run(args):
    start = time.time()
    print("start_eco: reading %s" % args.netlist)
    netlist = Netlist(args.netlist)
    functions = read_functions(args.lib)
    layout = read_def(args.def_path)
    dbu = layout["dbu"]
    positions = {name: (item["x"] / dbu, item["y"] / dbu) for name, item in layout["components"].items()}
    print("start_eco: %d cells, %d components, read in %.0f s" % (len(netlist.cells), len(positions), time.time() - start))
    for path in PATHS.values():
        for key, inst in path.items():
            if key != "stream" and inst not in netlist.cells:
                raise CheckError("no register %s" % inst)
    for inst in [CORE_RESET, CORE_RESET_APB, APB_RESET] + list(STATUS_SOURCES.values()):
        if inst not in netlist.cells:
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
    reset_core_apb = (scan_mode & free["rst_n"]) | (~scan_mode & q(CORE_RESET_APB))
    reset_apb = (scan_mode & free["presetn"]) | (~scan_mode & q(APB_RESET))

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
    print("start_eco: %d driven nets simulated on %d patterns" % (sum(len(nets) for nets in signatures.values()), PATTERNS))

    def nearest(signature, place, what):
        candidates = signatures.get(signature, [])
        if not candidates:
            raise CheckError("no net computes %s" % what)
        return min(candidates, key=lambda net: (math.dist(positions.get(driver_of(logic, net)[0], (1e9, 1e9)), place), net))

    # Find the spare flops that no change has used yet, whose D still sits on a tie cell
    spares = {}
    for name in positions:
        match = SPARE.match(name)
        if match and match.group(2) == "flop" and name in netlist.cells:
            spares[name] = positions[name]
    free_spares = set()
    for name in spares:
        driver = driver_of(logic, netlist.pins[name].get("D", ""))
        if driver is not None and netlist.cells[driver[0]].startswith("TIE"):
            free_spares.add(name)
    print("start_eco: %d spare flops, %d of them free" % (len(spares), len(free_spares)))

    edits = []
    new_nets = []
    new_cells = []
    records = []

    def map_gates(path_name, gates, anchors, place, copies):
        net_of = dict(anchors)
        known = {name: value(copies.get(name, net)) for name, net in anchors.items()}
        added = 0
        for gate, kind, inputs in gates:
            known[gate] = GATE_FUNCTIONS[kind](*[known[source] for source in inputs]) & mask

            # Take an existing net that already computes the gate, if one lies near
            candidates = [net for net in signatures.get(known[gate], [])
                          if math.dist(positions.get(driver_of(logic, net)[0], (1e9, 1e9)), place) <= args.reach]
            if candidates:
                net_of[gate] = min(candidates, key=lambda net: (math.dist(positions[driver_of(logic, net)[0]], place), net))
                driver = driver_of(logic, net_of[gate])[0]
                records.append((path_name, gate, kind, driver, netlist.cells[driver], "existing",
                                math.dist(positions[driver], place), net_of[gate]))
                continue

            # Otherwise add a cell beside the path's registers
            cell = "sfix_%s_%s" % (path_name, gate)
            net_of[gate] = "sfix_%s_%s_net" % (path_name, gate)
            new_nets.append(net_of[gate])
            new_cells.append((cell, CELLS[kind], place))
            edits.append((cell, OUTPUT, net_of[gate]))
            for pin, source in zip(PINS[kind], inputs):
                edits.append((cell, pin, net_of[source]))
            records.append((path_name, gate, kind, cell, CELLS[kind], "added", 0.0,
                            " ".join(net_of[source] for source in inputs)))
            added += 1
        print("start_eco: %s: %d gates, %d of them on existing nets, %d added at (%.1f, %.1f) um"
              % (path_name, len(gates), len(gates) - added, added, place[0], place[1]))
        return net_of

    # Build each path's gates from its registers, stream inputs and reset
    expected = {}
    renames = []
    for path_name in ("resid", "anchor"):
        path = PATHS[path_name]
        flops = [path["state0"], path["state1"], path["ready"]]
        place = (sum(positions[inst][0] for inst in flops) / 3, sum(positions[inst][1] for inst in flops) / 3)
        anchors = {
            "state0_n": netlist.pins[path["state0"]]["QN"],
            "state1_n": netlist.pins[path["state1"]]["QN"],
            "ready_n": netlist.pins[path["ready"]]["QN"],
            "hold_n": netlist.pins[path["hold"]]["QN"],
            "restart_n": netlist.pins[path["restart"]]["QN"],
            "step0": netlist.pins[path["state0"]]["D"],
            "ready_step": netlist.pins[path["ready"]]["D"],
        }
        for signal in ("tvalid", "tuser", "tlast"):
            port = "%s_%s" % (path["stream"], signal)
            anchors[signal] = nearest(free[port], place, port)
        anchors["reset"] = nearest(reset_core, place, "the core reset")
        for name in ("tvalid", "tuser", "tlast", "reset"):
            print("start_eco: %s: %-7s on %s, driven by %s" % (path_name, name, anchors[name], driver_of(logic, anchors[name])[0]))

        # Buffer each stream input beside its driver, so that the new gates add no
        # wire to the stream's own paths, which are the block's latest
        copies = {}
        for name in ("tvalid", "tuser", "tlast"):
            cell = "sfix_%s_%s" % (path_name, name)
            copies[name] = anchors[name]
            edits.append((cell, OUTPUT, cell + "_net"))
            edits.append((cell, "A", anchors[name]))
            new_cells.append((cell, BUFFER, positions[driver_of(logic, anchors[name])[0]]))
            new_nets.append(cell + "_net")
            anchors[name] = cell + "_net"
            records.append((path_name, name, "buf", cell, BUFFER, "added", 0.0, copies[name]))

        # Take the free spare flop nearest the path on an ungated clk leaf for the flag
        flops_clk = sorted(
            (math.dist(spares[name], place), name) for name in free_spares
            if clock_source(netlist, logic, netlist.pins[name].get("CLK", "")) == "clk")
        if not flops_clk:
            raise CheckError("no free spare flop on an ungated clk leaf for the %s path" % path_name)
        distance, flop = flops_clk[0]
        free_spares.discard(flop)
        flag_n = netlist.pins[flop].get("QN")
        if not flag_n or flag_n not in free:
            raise CheckError("spare flop %s has no QN net" % flop)
        anchors["flag_n"] = flag_n
        renames.append((flop, FLAGS[path_name]))
        print("start_eco: %s: flag %s on %s, %.1f um from the state registers, QN %s"
              % (path_name, FLAGS[path_name], flop, distance, flag_n))

        old = {key: value(anchors[key]) for key in ("step0", "ready_step")}
        state = {key: ~free[anchors[key + "_n"]] & mask for key in ("state0", "state1", "ready", "hold", "restart", "flag")}
        stream = {key: value(copies[key]) for key in ("tvalid", "tuser", "tlast")}
        park = stream["tvalid"] & stream["tuser"] & ~stream["tlast"] & state["ready"] & state["state0"] \
            & ~state["state1"] & state["hold"] & mask
        if path_name == "resid":
            park &= ~state["restart"]
        net_of = map_gates(path_name, PARK_GATES[path_name] + FLAG_GATES, anchors, place, copies)
        resume = state["restart"] & state["flag"]
        expected[net_of["next0"]] = (old["step0"] & ~park) | (resume & reset_core)
        expected[net_of["ready_next"]] = old["ready_step"] & ~park & mask
        expected[net_of["flag_next"]] = reset_core & (park | (state["flag"] & ~state["restart"])) & mask
        edits.append((path["state0"], "D", net_of["next0"]))
        edits.append((path["ready"], "D", net_of["ready_next"]))
        edits.append((flop, "D", net_of["flag_next"]))
        records.append((path_name, "flag", "flop", flop, netlist.cells[flop], "spare", distance, net_of["flag_next"]))

    # Move the status synchronizers from the combined reset to the core reset
    status_active = ~(reset_apb & reset_core_apb) & mask
    core_active = ~reset_core_apb & mask
    rewired = 0
    for name, source in sorted(STATUS_SOURCES.items()):
        stage1 = "u_apb.u_sync_%s.stage1$_DFF_P_" % name
        stage2 = "u_apb.u_sync_%s.stage2$_DFF_P_" % name
        for stage, data in ((stage1, q(source)), (stage2, q(stage1))):
            if stage not in netlist.cells:
                raise CheckError("no register %s" % stage)
            d_net = netlist.pins[stage]["D"]
            driver = driver_of(logic, d_net)
            if driver is None or not logic.is_combinational(driver[0]):
                raise CheckError("%s has no gate on D" % stage)
            gate = driver[0]
            pins = [pin for pin, net in sorted(netlist.pins[gate].items()) if pin != driver[1]
                    and net in signatures.get(status_active, [])]
            if len(pins) != 1:
                raise CheckError("the D gate %s of %s has %d pins on the combined reset" % (gate, stage, len(pins)))
            target = nearest(core_active, positions[gate], "the core reset in the APB domain, active high")
            edits.append((gate, pins[0], target))
            expected[d_net] = data & reset_core_apb
            rewired += 1
    print("start_eco: %d synchronizer stages to move to %s" % (rewired, target))

    # Check the changed nets on the patterns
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
    for net, function in expected.items():
        if value(net) != function:
            print("start_eco: FAIL, %s does not compute the fix on the patterns" % net)
            return 1
    print("start_eco: the %d changed nets compute the fix on %d patterns" % (len(expected), PATTERNS))

    # Write the edits as database commands
    os.makedirs(os.path.dirname(os.path.abspath(args.tcl)), exist_ok=True)
    with open(args.tcl, "w") as handle:
        handle.write("# Connections of the start and status fix, written by scripts/start_eco.py from %s\n" % args.netlist)
        for net in sorted(set(new_nets)):
            handle.write("mfix_net %s\n" % tcl_name(net))
        for cell, master, (x, y) in new_cells:
            handle.write("sfix_cell %s %s %.3f %.3f\n" % (tcl_name(cell), master, x, y))
        for inst, pin, net in edits:
            handle.write("mfix_connect %s %s %s\n" % (tcl_name(inst), pin, tcl_name(net)))
        for flop, name in renames:
            handle.write("sfix_rename %s %s\n" % (tcl_name(flop), tcl_name(name)))
    with open(args.record, "w") as handle:
        handle.write("path\tgate\tkind\tcell\tmaster\tsource\tdistance_um\tinputs\n")
        for record in records:
            handle.write("%s\t%s\t%s\t%s\t%s\t%s\t%.1f\t%s\n" % record)
    kinds = Counter(record[4] for record in records if record[5] == "added")
    print("start_eco: %d cells added (%s), 2 spare flops, %d connections, written to %s"
          % (sum(kinds.values()), ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())), len(edits), args.tcl))
    print("start_eco: PASS in %.0f s" % (time.time() - start))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the start and status fix as edits of a routed netlist")
    parser.add_argument("--netlist", required=True, help="the base layout's final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the base layout's final DEF")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files that give the cells' functions")
    parser.add_argument("--tcl", required=True, help="connections to write")
    parser.add_argument("--record", required=True, help="mapping table to write")
    parser.add_argument("--reach", type=float, default=40.0, help="distance in um within which an existing net is reused")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for path in [args.netlist, args.def_path] + args.lib:
        if not os.path.isfile(path):
            print("start_eco: FAIL, missing file %s" % path)
            return 1
    try:
        return run(args)
    except (CheckError, ValueError) as error:
        print("start_eco: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
