#!/usr/bin/env python3
# Scan chain flush

import argparse
import os
import re
import sys
import time

from bench import run_bench
from netlist import Netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_")
BUFFER = re.compile(r"^(CK)?(BUF|HB)\w+_ASAP7_75t_")
INVERTER = re.compile(r"^(CK)?INV\w+_ASAP7_75t_")
CLOCK_PORTS = ("clk", "pclk")
SPARE_PREFIX = "spare_"
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_flush_tb.sv")


class TraceError(Exception):
    pass


def forward(netlist, net, ports):
    # Follow a net through buffers and inverters to the scan inputs and ports that it reaches
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            reached.append((net, inversions))
        for name, pin in netlist.net_pins[net]:
            cell = netlist.cells[name]
            if pin == "SI" and SCAN_FLOP.match(cell):
                reached.append((name, inversions))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in netlist.pins[name]:
                pending.append((netlist.pins[name]["Y"], inversions + bool(INVERTER.match(cell))))
    return reached


def clock_port(netlist, flop):
    # Walk back from a clock pin through buffers, inverters and clock gates to a clock port
    net = netlist.pins[flop].get("CLK")
    for _ in range(64):
        if net in CLOCK_PORTS:
            return net
        drivers = [name for name, pin in netlist.net_pins.get(net, []) if pin in ("Y", "GCLK")]
        if len(drivers) != 1:
            break
        pins = netlist.pins[drivers[0]]
        net = pins.get("CLK", pins.get("A"))
    raise TraceError("no clock port reaches %s" % flop)


def trace(netlist, chain_count):
    outputs = {"scan_out[%d]" % index for index in range(chain_count)}
    chains = []
    on_chains = set()
    for index in range(chain_count):
        net = "scan_in[%d]" % index
        flops = []
        inversions = 0
        while True:
            reached = forward(netlist, net, outputs)
            if len(reached) != 1:
                targets = ", ".join(name for name, _ in reached) or "no scan input or scan output"
                raise TraceError("chain %d: %s reaches %s" % (index, net, targets))
            target, count = reached[0]
            inversions += count
            if target in outputs:
                break
            if target in on_chains:
                raise TraceError("chain %d: %s is already on a chain" % (index, target))
            on_chains.add(target)
            flops.append(target)

            # Count the flop itself, since SDFH has only QN
            inversions += 1
            net = netlist.pins[target].get("QN")
            if net is None:
                raise TraceError("chain %d: %s has no QN connection" % (index, target))

        if target != "scan_out[%d]" % index:
            raise TraceError("chain %d: scan_in[%d] leads to %s" % (index, index, target))
        if not flops:
            raise TraceError("chain %d holds no flops" % index)
        clocks = {clock_port(netlist, flop) for flop in flops}
        if len(clocks) != 1:
            raise TraceError("chain %d mixes the clocks %s" % (index, " and ".join(sorted(clocks))))
        chains.append({"length": len(flops), "invert": inversions % 2, "clock": clocks.pop(),
                       "spares": sum(1 for flop in flops if flop.startswith(SPARE_PREFIX))})

    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    left_off = [name for name in scan_flops if name not in on_chains]
    if left_off:
        raise TraceError("%d scan flops are on no chain, such as %s" % (len(left_off), left_off[0]))
    return chains


def write_package(chains, path):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["invert"]) for chain in chains)
    on_pclk = ", ".join("1" if chain["clock"] == "pclk" else "0" for chain in chains)
    with open(path, "w") as handle:
        handle.write("// Written by scripts/scan_flush.py from the traced chains\n")
        handle.write("package scan_chains;\n")
        handle.write("    localparam int CHAINS = %d;\n" % len(chains))
        handle.write("    localparam int LENGTH [CHAINS] = '{%s};\n" % lengths)
        handle.write("    localparam bit INVERT [CHAINS] = '{%s};\n" % inverts)
        handle.write("    localparam bit ON_PCLK [CHAINS] = '{%s};\n" % on_pclk)
        handle.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and flush a pattern through them")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models of the netlist")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM macro models")
    parser.add_argument("--sim", required=True, help="simulator command, given the top and the files")
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds before the simulation is stopped")
    args = parser.parse_args()
    start = time.time()

    # Trace the chains from the ports
    print("scan_flush: reading %s" % args.netlist)
    for path in [args.netlist, args.cells, *args.macros]:
        if not os.path.isfile(path):
            sys.exit("scan_flush: FAIL, no file %s" % path)
    try:
        netlist = Netlist(args.netlist)
        if netlist.ports.get("scan_in", ("", 0))[0] != "input":
            raise TraceError("%s has no scan_in port" % args.netlist)
        chains = trace(netlist, netlist.ports["scan_in"][1])
    except (TraceError, ValueError) as error:
        sys.exit("scan_flush: FAIL, %s" % error)
    for index, chain in enumerate(chains):
        print("scan_flush: chain %2d on %-4s %4d flops, %2d of them spare, scan_out %s" % (
            index, chain["clock"], chain["length"], chain["spares"], "inverted" if chain["invert"] else "in phase"))
    print("scan_flush: %d chains, %d flops, %d of them spare flops, traced in %.0f s" % (
        len(chains), sum(chain["length"] for chain in chains), sum(chain["spares"] for chain in chains), time.time() - start))

    # Simulate the flush
    package = os.path.join(args.run_dir, "scan_chains.sv")
    os.makedirs(args.run_dir, exist_ok=True)
    write_package(chains, package)
    files = [args.cells, *args.macros, args.netlist, package, BENCH]
    error = run_bench(args.sim, "scan_flush_tb", files, args.run_dir, "scan_flush:", args.timeout)
    if error:
        sys.exit("scan_flush: FAIL, %s" % error)
    print("scan_flush: done in %.0f s" % (time.time() - start))


if __name__ == "__main__":
    main()
