# Flat netlist reader

import re
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def plain(name):
    # Drop the escape of an escaped identifier
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        if re.search(r"^\s*assign\b", text, re.M):
            raise ValueError("%s: assign statements are not read" % path)
        if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
            raise ValueError("%s: expected one flat module" % path)

        # Record each port's direction and width
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            width = abs(int(high) - int(low)) + 1 if high else 1
            self.ports[name] = (direction, width)

        self.cells = {}
        self.pins = {}
        self.net_pins = defaultdict(list)
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            name = plain(name)
            self.cells[name] = cell
            self.pins[name] = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
            for pin, net in self.pins[name].items():
                self.net_pins[net].append((name, pin))
        if not self.cells:
            raise ValueError("%s: no instances found" % path)
