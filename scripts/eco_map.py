#!/usr/bin/env python3
# Register fix mapping onto spare cells

import argparse
import math
import os
import random
import re
import sys
import time
from collections import Counter

from check_floorplan import CheckError, read_def
from logic_sim import Logic, read_functions
from netlist import Netlist

PATTERNS = 4096
ADDRESSES = {"ctrl": 0x000, "k": 0x004, "rb_count": 0x008, "status": 0x00C, "info": 0x010}
SPARE = re.compile(r"^spare_(\w+?)_(inv|buf|nand2|nor2|aoi22|oai22|xor2|flop)_(\d+)$")

# Interface version 2 as gates of the spare kinds. Each gate is
# (name, kind, inputs); an input is an anchor net found by its function, or
# another gate. The order puts the gates next to the new register and the
# read data first, so that they take the spares nearest the APB registers.
GATES = [
    ("access_err_d", "nor2", ["reset_active", "access_err_hold_n"]),
    ("access_err_hold_n", "nor2", ["pslverr_v2", "access_err_kept"]),
    ("access_err_kept", "nor2", ["access_err_qn", "access_err_clear"]),
    ("access_err_clear", "nor2", ["clear_data_n", "status_write_n"]),
    ("clear_data_n", "nand2", ["pstrb1", "pwdata10"]),
    ("status_write_n", "nand2", ["write_access", "hit_status"]),
    ("prdata10", "nor2", ["hit_status_n", "access_err_qn"]),
    ("pslverr_v2", "inv", ["pslverr_v2_n"]),
    ("pslverr_v2_n", "nor2", ["pslverr_v1", "k_refused"]),
    ("k_refused", "nor2", ["k_access_n", "k_value_ok"]),
    ("k_access_n", "nand2", ["write_phase", "hit_k"]),
    ("k_strobe_ok", "nor2", ["pstrb0_n", "k_value_bad"]),
    ("k_value_bad", "inv", ["k_value_ok"]),
    ("k_value_ok", "nor2", ["k_low_bad", "strobed_high"]),
    ("k_low_bad", "nand2", ["k_byte0_ok", "k_bit8_ok"]),
    ("k_bit8_ok", "nand2", ["pstrb1", "pwdata8"]),
    ("k_byte0_ok", "oai22", ["pwdata7", "k_bits6_3", "pstrb0", "pstrb0"]),
    ("k_bits6_3", "nand2", ["k_bits4_3_n", "k_bits6_5_n"]),
    ("k_bits4_3_n", "nor2", ["pwdata3", "pwdata4"]),
    ("k_bits6_5_n", "nor2", ["pwdata5", "pwdata6"]),
    ("info_bit9_n", "nor2", ["prdata9_v1", "hit_info"]),
    ("prdata9", "inv", ["info_bit9_n"]),
]

# Spare kinds that stand in for a gate, with the pins that each input takes
STAND_INS = {
    "nor2": [("nor2", [["A"], ["B"]]), ("aoi22", [["A1", "A2"], ["B1", "B2"]])],
    "nand2": [("nand2", [["A"], ["B"]]), ("oai22", [["A1", "A2"], ["B1", "B2"]])],
    "inv": [("inv", [["A"]]), ("nand2", [["A", "B"]]), ("nor2", [["A", "B"]])],
    "oai22": [("oai22", [["A1"], ["A2"], ["B1"], ["B2"]])],
}
OUTPUT = "Y"


def apb_stimulus(seed):
    # Draw accesses that hit every register often, with sparse and dense data
    rng = random.Random(seed)
    patterns = []
    for _ in range(PATTERNS):
        patterns.append({
            "paddr": rng.choice(list(ADDRESSES.values()) + [0x014, rng.randrange(4096)]),
            "psel": rng.random() < 0.8,
            "penable": rng.random() < 0.8,
            "pwrite": rng.random() < 0.5,
            "pstrb": rng.randrange(16),
            "pwdata": rng.choice([rng.randrange(8), 1 << rng.randrange(32), rng.randrange(1 << 32),
                                  rng.randrange(512), 256]),
        })
    return patterns


def strobed(pattern):
    mask = 0
    for byte in range(4):
        if pattern["pstrb"] >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return pattern["pwdata"] & mask


class Design:
    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.patterns = apb_stimulus(seed)
        self.mask = (1 << PATTERNS) - 1
        rng = random.Random(seed + 1)
        self.free = {}
        for name, (direction, width) in sorted(netlist.ports.items()):
            if direction != "input":
                continue
            for bit in range(width):
                net = "%s[%d]" % (name, bit) if width > 1 else name
                if name in ("paddr", "pwdata", "pstrb"):
                    self.free[net] = self.pack(lambda p, name=name, bit=bit: p[name] >> bit & 1)
                elif name in ("psel", "penable", "pwrite"):
                    self.free[net] = self.pack(lambda p, name=name: p[name])
                else:
                    self.free[net] = rng.getrandbits(PATTERNS)
        self.rng = rng
        self.rebuild()

    def rebuild(self):
        self.logic = Logic(self.netlist, self.functions)
        for net, (inst, _) in sorted(self.logic.drivers.items()):
            if not self.logic.is_combinational(inst) and net not in self.free:
                self.free[net] = self.rng.getrandbits(PATTERNS)
        self.value = self.logic.evaluate(self.free, PATTERNS)

    def pack(self, test):
        word = 0
        for index, pattern in enumerate(self.patterns):
            if test(pattern):
                word |= 1 << index
        return word

    def signature(self, net):
        try:
            return self.value(net)
        except KeyError:
            return None


def driver_of(netlist, functions, net):
    for inst, pin in netlist.net_pins.get(net, []):
        cell = netlist.cells[inst]
        if pin in functions.get(cell, {}) or pin in ("QN", "Q", "H", "L"):
            return inst, pin
    return None


def port_buffer(netlist, functions, port):
    found = driver_of(netlist, functions, port)
    if not found or not netlist.cells[found[0]].startswith("BUF"):
        raise CheckError("port %s is not driven by a buffer" % port)
    return found[0]


def run(args):
    start = time.time()
    print("eco_map: reading %s" % args.netlist)
    netlist = Netlist(args.netlist)
    functions = read_functions(args.lib)
    layout = read_def(args.def_path)
    dbu = layout["dbu"]
    components = layout["components"]
    print("eco_map: %d cells, %d components in the DEF, read in %.0f s"
          % (len(netlist.cells), len(components), time.time() - start))
    design = Design(netlist, functions, args.seed)

    # Find the spares and their clusters
    spares = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            spares[name] = (match.group(1), match.group(2), component["x"] / dbu, component["y"] / dbu)
    centres = {}
    for cluster in {cluster for cluster, _, _, _ in spares.values()}:
        places = [(x, y) for name, (owner, _, x, y) in spares.items() if owner == cluster]
        centres[cluster] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    if "apb" not in centres:
        raise CheckError("no apb spare cluster in %s" % args.def_path)
    order = sorted(centres, key=lambda cluster: (math.dist(centres[cluster], centres["apb"]), cluster))
    print("eco_map: %d spares in %d clusters, nearest the apb cluster: %s" % (len(spares), len(centres), ", ".join(
        "%s %.1f um" % (cluster, math.dist(centres[cluster], centres["apb"])) for cluster in order[:6])))

    # Name the target functions of interface version 2
    pack = design.pack
    hit = {name: pack(lambda p, address=address: p["paddr"] == address) for name, address in ADDRESSES.items()}
    mask = design.mask
    wanted = {
        "hit_status": hit["status"],
        "hit_status_n": ~hit["status"] & mask,
        "hit_k": hit["k"],
        "hit_info": hit["info"],
        "write_phase": pack(lambda p: p["psel"] and p["penable"] and p["pwrite"]),
        "strobed_high": pack(lambda p: strobed(p) >> 9 != 0),
        "pstrb0": pack(lambda p: p["pstrb"] & 1),
        "pstrb0_n": pack(lambda p: not p["pstrb"] & 1),
        "pstrb1": pack(lambda p: p["pstrb"] >> 1 & 1),
    }
    for bit in (3, 4, 5, 6, 7, 8, 10):
        wanted["pwdata%d" % bit] = pack(lambda p, bit=bit: p["pwdata"] >> bit & 1)

    # Take the reset, the error and the read data from the port buffers
    anchors = {}
    buffers = {port: port_buffer(netlist, functions, port) for port in ("pready", "pslverr", "prdata[8]", "prdata[9]", "prdata[10]")}
    anchors["reset_done"] = netlist.pins[buffers["pready"]]["A"]
    anchors["pslverr_v1"] = netlist.pins[buffers["pslverr"]]["A"]
    anchors["prdata9_v1"] = netlist.pins[buffers["prdata[9]"]]["A"]
    ready = design.signature(anchors["reset_done"])
    wanted["reset_active"] = ~ready & mask
    wanted["write_access"] = wanted["write_phase"] & ready

    # Find each anchor among the nets by its function, nearest the apb cluster
    ports = set(netlist.ports)
    positions = {name: (component["x"] / dbu, component["y"] / dbu) for name, component in components.items()}
    signatures = {}
    for net in netlist.net_pins:
        if net in ports or re.sub(r"\[\d+\]$", "", net) in ports:
            continue
        found = driver_of(netlist, functions, net)
        if not found or found[0].startswith("spare_"):
            continue
        signature = design.signature(net)
        if signature is not None:
            signatures.setdefault(signature, []).append((net, found[0]))
    for name, signature in wanted.items():
        if name in anchors:
            continue
        candidates = signatures.get(signature, [])
        if not candidates:
            raise CheckError("no net computes %s" % name)
        net, inst = min(candidates, key=lambda item: (math.dist(positions.get(item[1], (1e9, 1e9)), centres["apb"]), item[0]))
        anchors[name] = net
        print("eco_map: anchor %-14s %-12s driven by %s (%d candidates)" % (name, net, inst, len(candidates)))

    # Find the K write enable and its strobe pin
    enable_v1 = (hit["k"] & wanted["write_phase"] & wanted["pstrb0"]) | wanted["reset_active"]
    enables = signatures.get(enable_v1, [])
    if len(enables) != 1:
        raise CheckError("%d nets compute the K write enable, expected 1" % len(enables))
    enable_net, enable_cell = enables[0]
    strobe_pins = [pin for pin, net in netlist.pins[enable_cell].items()
                   if pin not in functions[netlist.cells[enable_cell]] and design.signature(net) == wanted["pstrb0"]]
    if len(strobe_pins) != 1:
        raise CheckError("the K write enable %s has %d pstrb[0] pins" % (enable_cell, len(strobe_pins)))
    print("eco_map: K write enable %s on %s pin %s" % (enable_net, enable_cell, strobe_pins[0]))

    # Find INFO's version bit in bit 8 of the read data
    read8_cell = driver_of(netlist, functions, netlist.pins[buffers["prdata[8]"]]["A"])[0]
    info_pins = [pin for pin, net in netlist.pins[read8_cell].items()
                 if pin not in functions[netlist.cells[read8_cell]] and design.signature(net) == hit["info"]]
    if len(info_pins) != 1:
        raise CheckError("read data bit 8 (%s) has %d INFO pins" % (read8_cell, len(info_pins)))
    print("eco_map: INFO version bit on %s pin %s" % (read8_cell, info_pins[0]))

    # Take a pclk spare flop of the apb cluster for ACCESS_ERR
    flops = sorted(name for name, (cluster, kind, _, _) in spares.items() if cluster == "apb" and kind == "flop")
    if not flops:
        raise CheckError("the apb cluster has no spare flop")
    flop = flops[0]
    anchors["access_err_qn"] = netlist.pins[flop]["QN"]
    tie_low = netlist.pins[flop]["D"]
    print("eco_map: ACCESS_ERR on %s (QN %s), tie-low net %s" % (flop, anchors["access_err_qn"], tie_low))

    # Count the gates by kind and check the spares in reach
    needed = Counter(kind for _, kind, _ in GATES)
    free = {name for name, (_, kind, _, _) in spares.items() if kind != "flop"}
    print("eco_map: %d gates: %s" % (len(GATES), ", ".join("%d %s" % (count, kind) for kind, count in sorted(needed.items()))))

    # Map each gate on the nearest spare of its kind, else on a stand-in
    mapping = {}
    for gate, kind, inputs in GATES:
        chosen = None
        for cluster in order[:args.clusters]:
            for spare_kind, pins in STAND_INS[kind]:
                names = sorted(name for name in free if spares[name][:2] == (cluster, spare_kind))
                if names:
                    chosen = (names[0], spare_kind, pins)
                    break
            if chosen:
                break
        if not chosen:
            counts = Counter(spares[name][1] for name in free if spares[name][0] in order[:args.clusters])
            print("eco_map: FAIL, no spare for gate %s (%s) in the %d nearest clusters, which have %s left"
                  % (gate, kind, args.clusters, dict(counts)))
            print("eco_map: needed by kind %s" % dict(needed))
            return 1
        free.discard(chosen[0])
        mapping[gate] = chosen

    # Write the connections
    net_of = dict(anchors)
    for gate in mapping:
        net_of[gate] = "mfix_" + gate
    edits = []
    for gate, kind, inputs in GATES:
        spare, spare_kind, pins = mapping[gate]
        edits.append((spare, OUTPUT, net_of[gate]))
        for pin_group, source in zip(pins, inputs):
            for pin in pin_group:
                edits.append((spare, pin, net_of[source]))
    edits.append((flop, "D", net_of["access_err_d"]))
    edits.append((enable_cell, strobe_pins[0], net_of["k_strobe_ok"]))
    edits.append((read8_cell, info_pins[0], tie_low))
    edits.append((buffers["pslverr"], "A", net_of["pslverr_v2"]))
    edits.append((buffers["prdata[9]"], "A", net_of["prdata9"]))
    edits.append((buffers["prdata[10]"], "A", net_of["prdata10"]))

    # Check the new logic on the patterns against interface version 2
    old = {"pslverr": design.signature(anchors["pslverr_v1"]), "prdata9": design.signature(anchors["prdata9_v1"]),
           "prdata8": design.signature(netlist.pins[buffers["prdata[8]"]]["A"])}
    for inst, pin, net in edits:
        previous = netlist.pins[inst].get(pin)
        if previous:
            netlist.net_pins[previous].remove((inst, pin))
        netlist.pins[inst][pin] = net
        netlist.net_pins[net].append((inst, pin))
    design.rebuild()
    access_err = ~design.signature(anchors["access_err_qn"]) & mask
    k_bad = pack(lambda p: strobed(p) >> 3 != 0)
    pslverr = old["pslverr"] | (wanted["write_phase"] & hit["k"] & k_bad)
    clear = wanted["write_access"] & hit["status"] & wanted["pstrb1"] & wanted["pwdata10"]
    expected = {
        netlist.pins[buffers["pslverr"]]["A"]: pslverr,
        netlist.pins[buffers["prdata[8]"]]["A"]: old["prdata8"] & ~hit["info"] & mask,
        netlist.pins[buffers["prdata[9]"]]["A"]: old["prdata9"] | hit["info"],
        netlist.pins[buffers["prdata[10]"]]["A"]: hit["status"] & access_err,
        enable_net: (hit["k"] & wanted["write_phase"] & wanted["pstrb0"] & ~k_bad & mask) | wanted["reset_active"],
        net_of["access_err_d"]: ready & (pslverr | (access_err & ~clear & mask)),
    }
    for net, function in expected.items():
        if design.signature(net) != function:
            print("eco_map: FAIL, %s does not compute interface version 2 on the patterns" % net)
            return 1
    print("eco_map: the %d changed nets compute interface version 2 on %d access patterns" % (len(expected), PATTERNS))

    # Write the edits as database commands
    os.makedirs(os.path.dirname(os.path.abspath(args.tcl)), exist_ok=True)
    with open(args.tcl, "w") as handle:
        handle.write("# Connections of the register fix, written by scripts/eco_map.py from %s\n" % args.netlist)
        for net in sorted({net for _, _, net in edits if net.startswith("mfix_")}):
            handle.write("mfix_net %s\n" % net)
        for inst, pin, net in edits:
            handle.write("mfix_connect %s %s %s\n" % (inst, pin, net))
    print("eco_map: %d connections written to %s" % (len(edits), args.tcl))

    # Record the mapping
    used = Counter(spares[spare][0] for spare, _, _ in mapping.values())
    with open(args.record, "w") as handle:
        handle.write("gate\tkind\tspare\tspare_kind\tcluster\tdistance_um\tinputs\n")
        for gate, kind, inputs in GATES:
            spare, spare_kind, _ = mapping[gate]
            cluster = spares[spare][0]
            handle.write("%s\t%s\t%s\t%s\t%s\t%.1f\t%s\n" % (gate, kind, spare, spare_kind, cluster,
                         math.dist(centres[cluster], centres["apb"]), " ".join(net_of[source] for source in inputs)))
        handle.write("access_err\tflop\t%s\tflop\tapb\t0.0\t%s\n" % (flop, net_of["access_err_d"]))
    stand_ins = sum(1 for gate, kind, _ in GATES if mapping[gate][1] != kind)
    print("eco_map: %d gates on %d spares of %d clusters (%s), %d of them stand-ins, and 1 flop"
          % (len(GATES), len(mapping), len(used), ", ".join("%s %d" % item for item in sorted(used.items(), key=lambda item: order.index(item[0]))), stand_ins))
    print("eco_map: mapping written to %s" % args.record)
    print("eco_map: PASS in %.0f s" % (time.time() - start))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Map interface version 2 of the APB registers onto spare cells")
    parser.add_argument("--netlist", required=True, help="the base layout's final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the base layout's final DEF")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files that give the cells' functions")
    parser.add_argument("--tcl", required=True, help="connections to write")
    parser.add_argument("--record", required=True, help="mapping table to write")
    parser.add_argument("--clusters", type=int, default=6, help="nearest clusters that the fix may use")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for path in [args.netlist, args.def_path] + args.lib:
        if not os.path.isfile(path):
            print("eco_map: FAIL, missing file %s" % path)
            return 1
    try:
        return run(args)
    except (CheckError, ValueError) as error:
        print("eco_map: FAIL, %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
