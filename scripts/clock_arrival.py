#!/usr/bin/env python3
# Clock arrival against the reference

import argparse
import os
import sys

CORNERS = ("SS", "TT", "FF")
COLUMNS = ["clock", "corner", "registers", "mean_ps", "earliest_ps", "latest_ps", "port_registers", "port_offset_ps"]


def read_reference(path, failures):
    means = {}
    if not os.path.isfile(path):
        failures.append("no reference file %s" % path)
        return means
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        try:
            if len(fields) != 2 or fields[0] not in CORNERS or fields[0] in means:
                raise ValueError
            means[fields[0]] = float(fields[1])
        except ValueError:
            failures.append("%s:%d: unparsed line '%s'" % (path, number, line.strip()))
    for corner in CORNERS:
        if corner not in means:
            failures.append("%s has no line for %s" % (path, corner))
    return means


def read_table(path, corner, failures):
    rows = {}
    if not os.path.isfile(path):
        failures.append("no table %s for %s" % (path, corner))
        return rows
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        failures.append("%s: header is not %s" % (path, " ".join(COLUMNS)))
        return rows
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS) or fields[1] != corner:
                raise ValueError
            row = dict(zip(COLUMNS, fields))
            for name in ("registers", "port_registers"):
                row[name] = int(row[name])
            for name in ("mean_ps", "earliest_ps", "latest_ps", "port_offset_ps"):
                row[name] = float(row[name])
        except ValueError:
            failures.append("%s:%d: unparsed line '%s'" % (path, number, line))
            continue
        rows[row["clock"]] = row
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the mean clock arrival of each corner with the reference")
    parser.add_argument("--tables", required=True, help="folder of clock_arrival_CORNER.tsv")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--others", nargs="*", default=["pclk"], help="clocks reported and held to the port limit only")
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--port-limit", type=float, default=30.0)
    args = parser.parse_args()

    failures = []

    # Check the layout files that the tables were measured on
    for kind, path in (("database", args.database), ("parasitics file", args.spef)):
        if not os.path.isfile(path):
            failures.append("no %s %s" % (kind, path))
    reference = read_reference(args.reference, failures)
    print("clock_arrival: reference %s, tolerance %.1f ps, port registers within %.1f ps of the mean"
          % (args.reference, args.tolerance, args.port_limit))

    # Compare the mean of each corner
    print("clock_arrival: %-6s %-6s %10s %10s %10s %10s" % ("clock", "corner", "mean_ps", "ref_ps", "diff_ps", "port_ps"))
    for corner in CORNERS:
        rows = read_table(os.path.join(args.tables, "clock_arrival_%s.tsv" % corner.lower()), corner, failures)
        for clock in [args.clock] + args.others:
            if clock not in rows:
                failures.append("no %s row at %s" % (clock, corner))
                continue
            row = rows[clock]
            if row["registers"] == 0 or row["port_registers"] == 0:
                failures.append("%s at %s counts %d registers and %d port registers"
                                % (clock, corner, row["registers"], row["port_registers"]))
            if row["port_offset_ps"] > args.port_limit:
                failures.append("%s port registers at %s lie %.2f ps from the mean, over %.1f ps"
                                % (clock, corner, row["port_offset_ps"], args.port_limit))
            if clock != args.clock or corner not in reference:
                print("clock_arrival: %-6s %-6s %10.2f %10s %10s %10.2f" % (clock, corner, row["mean_ps"], "-", "-",
                                                                           row["port_offset_ps"]))
                continue
            difference = row["mean_ps"] - reference[corner]
            print("clock_arrival: %-6s %-6s %10.2f %10.2f %+10.2f %10.2f" % (clock, corner, row["mean_ps"],
                                                                            reference[corner], difference,
                                                                            row["port_offset_ps"]))
            if abs(difference) > args.tolerance:
                failures.append("%s at %s is %+.2f ps from the reference, beyond %.1f ps"
                                % (clock, corner, difference, args.tolerance))

    for failure in failures:
        print("clock_arrival: %s" % failure)
    if failures:
        print("clock_arrival: FAIL")
        return 1
    print("clock_arrival: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
