#!/usr/bin/env python3
# Clock gate test enables

import argparse
import re
import sys

GATE = re.compile(r"^(\s*(ICG\w+)\s+(\\\S+|\S+)\s*\()(.*?)(\)\s*;)", re.S | re.M)
SE_PIN = re.compile(r"\.SE\(\s*([^()\s]+)\s*\)")
TIE_LOW = re.compile(r"^\s*TIELO\w*\s+\S+\s*\(\s*\.L\(\s*([^()\s]+)\s*\)\s*\)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description="Drive the test enable of every clock gate from the scan enable")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print("gate_test_enable: FAIL, %s" % error)
        return 1
    tie_nets = set(TIE_LOW.findall(text))
    if not re.search(r"^\s*input\s+%s\s*;" % re.escape(args.scan_enable), text, re.M):
        print("gate_test_enable: FAIL, no input port %s" % args.scan_enable)
        return 1

    # Move each gate whose test enable is tied low onto the scan enable
    counts = {"scan": 0, "moved": 0}
    problems = []

    def rewire(match):
        head, cell, name, body, tail = match.groups()
        pins = SE_PIN.findall(body)
        if len(pins) != 1:
            problems.append("%s has %d SE pins" % (name, len(pins)))
            return match.group(0)
        net = pins[0]
        if net == args.scan_enable:
            counts["scan"] += 1
            return match.group(0)
        if net not in tie_nets:
            problems.append("%s has SE on %s, neither tied low nor %s" % (name, net, args.scan_enable))
            return match.group(0)
        counts["moved"] += 1
        return head + SE_PIN.sub(".SE(%s)" % args.scan_enable, body) + tail

    text = GATE.sub(rewire, text)
    if problems:
        for problem in problems[:20]:
            print("gate_test_enable: %s" % problem)
        print("gate_test_enable: FAIL, %d clock gates not moved" % len(problems))
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print("gate_test_enable: %d gates already on %s, %d moved from a tie-low net, written to %s"
          % (counts["scan"], args.scan_enable, counts["moved"], args.out))
    print("gate_test_enable: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
