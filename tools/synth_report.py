#!/usr/bin/env python3
# Synthesis cell report and checks

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.MULTILINE)
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
MACRO = re.compile(r"^fakeram")
SLVT = re.compile(r"_ASAP7_75t_SL$")
TOP_LEVEL = "(top level)"
ESTIMATE = re.compile(r"is (met with|missed by) (\d+) ps")
USAGE = re.compile(r"^\s*(\d+)\s+(\d+\.\d+)\s+(\S+)$", re.MULTILINE)
LOG_FAULT = re.compile(r"^(?:Warning|ERROR): \[(SDC-\d+|OUT-015)\].*$", re.MULTILINE)
LOG_TIMING = re.compile(r"^Note: \[FLOW-04[02]\].*$", re.MULTILINE)


def say(text):
    print(f"synth-report: {text}", flush=True)


def read_cells(path):
    cells = []
    for kind, name in INSTANCE.findall(Path(path).read_text()):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        cells.append((kind, name.lstrip("\\")))
    return cells


def read_results(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and not line.startswith("#"):
            figures[" ".join(words[:-1])] = words[-1]
    return figures


def read_areas(path):
    # Sum the area of the macros and of the standard cells by cell type
    macro_area = 0.0
    cell_area = 0.0
    for _, area, kind in USAGE.findall(Path(path).read_text()):
        if kind == "cells":
            continue
        if MACRO.match(kind):
            macro_area += float(area)
        else:
            cell_area += float(area)
    return cell_area, macro_area


def unit_of(name, units):
    # Take the longest unit path that starts the name, with the index where the unit ends in *
    best = TOP_LEVEL
    for unit in units:
        if unit.endswith("*"):
            match = re.match(re.escape(unit[:-1]) + r"\[\d+\]\.", name)
            label = match.group(0)[:-1] if match else None
        else:
            label = unit if name.startswith(unit + ".") else None
        if label and (best == TOP_LEVEL or len(label) > len(best)):
            best = label
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--units-netlist")
    parser.add_argument("--units", nargs="*", default=[])
    parser.add_argument("--max-slvt-percent", type=float, default=35.0)
    parser.add_argument("--title", default="synthesis")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    for path in (args.log, args.results, args.netlist, args.cells):
        if not Path(path).is_file():
            print(f"synth-report: ERROR: missing {path}", file=sys.stderr)
            sys.exit(1)

    # Count the netlist
    cells = read_cells(args.netlist)
    if not cells:
        print(f"synth-report: ERROR: no cells read from {args.netlist}", file=sys.stderr)
        sys.exit(1)
    kinds = Counter(kind for kind, _ in cells)
    flops = sum(count for kind, count in kinds.items() if FLOP.match(kind))
    macros = sum(count for kind, count in kinds.items() if MACRO.match(kind))
    slvt = sum(count for kind, count in kinds.items() if SLVT.search(kind))
    share = 100.0 * slvt / len(cells)
    figures = read_results(args.results)
    cell_area, macro_area = read_areas(args.cells)
    if cell_area == 0.0:
        print(f"synth-report: ERROR: no cell areas read from {args.cells}", file=sys.stderr)
        sys.exit(1)
    say(f"{len(cells)} cells, {flops} flops, {macros} macros, SLVT {share:.1f}%")

    # Check the share of fast cells
    if share > args.max_slvt_percent:
        faults.append(f"SLVT share {share:.1f}% is above {args.max_slvt_percent:g}%")

    # Check the log for constraints that did not apply, and read the timing summary
    log = Path(args.log).read_text()
    for match in LOG_FAULT.finditer(log):
        faults.append(f"log: {match.group(0)}")
    timing = [match.group(0) for match in LOG_TIMING.finditer(log)]
    if not timing:
        faults.append("log: no timing summary (FLOW-040)")
    estimate = "?"
    for line in timing:
        match = ESTIMATE.search(line)
        if match:
            estimate = match.group(2) if match.group(1) == "met with" else "-" + match.group(2)

    lines = [
        f"Tubesnout-CHEST {args.title}",
        "",
        f"{'Cells':<24}{len(cells):>10}",
        f"{'Flops':<24}{flops:>10}",
        f"{'Macros':<24}{macros:>10}",
        f"{'SLVT cells':<24}{slvt:>10}   {share:.1f}% (limit {args.max_slvt_percent:g}%)",
        f"{'Cell area (um2)':<24}{cell_area:>10.1f}",
        f"{'Macro area (um2)':<24}{macro_area:>10.1f}",
        f"{'Slack (ps)':<24}{estimate:>10}   by the layout estimate",
        f"{'Slack before repair (ps)':<24}{figures.get('worst slack', '?'):>10}   ideal clocks, wires by fan-out",
    ]

    # Count cells by unit in the netlist that keeps module paths
    if args.units_netlist:
        if not Path(args.units_netlist).is_file():
            print(f"synth-report: ERROR: missing {args.units_netlist}", file=sys.stderr)
            sys.exit(1)
        unit_cells = read_cells(args.units_netlist)
        counts = Counter(unit_of(name, args.units) for _, name in unit_cells)
        unit_flops = Counter(unit_of(name, args.units) for kind, name in unit_cells if FLOP.match(kind))
        lines += ["", f"Cells by unit ({len(unit_cells)} in the run that keeps the hierarchy)", ""]
        lines.append(f"{'Unit':<36}{'Cells':>10}{'Flops':>10}")
        for unit in sorted(counts):
            lines.append(f"{unit:<36}{counts[unit]:>10}{unit_flops[unit]:>10}")
        say(f"{len(counts)} units counted")

    lines += ["", "Timing estimate", ""] + timing
    if faults:
        lines += ["", "Faults", ""] + faults
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        for fault in faults:
            print(f"synth-report: FAIL: {fault}", file=sys.stderr)
        sys.exit(1)
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
