#!/usr/bin/env python3
# Control outputs after reset

import argparse
import os
import sys
import time

from bench import run_bench

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xcheck_tb.sv")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of a netlist is unknown after reset")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models of the netlist")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM macro models")
    parser.add_argument("--sim", required=True, help="simulator command, given the top and the files")
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds before the simulation is stopped")
    args = parser.parse_args()
    start = time.time()

    # Check the inputs
    print("xcheck: netlist %s" % args.netlist)
    for path in [args.netlist, args.cells, *args.macros]:
        if not os.path.isfile(path):
            sys.exit("xcheck: FAIL, no file %s" % path)

    # Simulate from X through both resets
    files = [args.cells, *args.macros, args.netlist, BENCH]
    error = run_bench(args.sim, "xcheck_tb", files, args.run_dir, "xcheck:", args.timeout)
    if error:
        sys.exit("xcheck: FAIL, %s" % error)
    print("xcheck: done in %.0f s" % (time.time() - start))


if __name__ == "__main__":
    main()
