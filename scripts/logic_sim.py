# Bit-parallel logic of a flat netlist

import gzip
import re

from netlist import Netlist

SEQUENTIAL = re.compile(r"DFF|SDF|DHL|DLL|ICG|fakeram|TIE")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_functions(liberty_files):
    """Return {cell: {output pin: function}} for the combinational cells."""
    functions = {}
    cell = pin = None
    for path in liberty_files:
        for line in open_text(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    # Liberty's ! * + ^ and juxtaposition-free forms, as a Python expression
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    return compile(expression, text, "eval")


class Logic:
    """Evaluate every combinational net of a netlist on packed patterns."""

    def __init__(self, netlist, functions):
        self.netlist = netlist if isinstance(netlist, Netlist) else Netlist(netlist)
        self.functions = functions
        self.compiled = {}
        self.drivers = {}
        for name, cell in self.netlist.cells.items():
            outputs = functions.get(cell, {})
            for pin, net in self.netlist.pins[name].items():
                if pin in outputs or (SEQUENTIAL.search(cell) and pin in ("QN", "Q", "GCLK", "H", "L")) \
                        or cell.startswith("fakeram") and pin.startswith("rd_out"):
                    self.drivers[net] = (name, pin)

    def is_combinational(self, name):
        cell = self.netlist.cells[name]
        return not SEQUENTIAL.search(cell) and bool(self.functions.get(cell))

    def evaluate(self, free, width):
        """free: {net: int}. Nets not free and not driven by a gate read as unknown (KeyError)."""
        mask = (1 << width) - 1
        values = dict(free)
        for name, cell in self.netlist.cells.items():
            pins = self.netlist.pins[name]
            if cell.startswith("TIEHI") and "H" in pins:
                values[pins["H"]] = mask
            elif cell.startswith("TIELO") and "L" in pins:
                values[pins["L"]] = 0
        stack = []

        def value(net):
            if net in values:
                return values[net]
            stack.append(net)
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = self.drivers.get(current)
                if driver is None or not self.is_combinational(driver[0]):
                    raise KeyError(current)
                name, out = driver
                pins = self.netlist.pins[name]
                missing = [net for pin, net in pins.items() if pin != out and pin not in self.functions[self.netlist.cells[name]]
                           and net not in values]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {pin: values[net] for pin, net in pins.items() if net in values}
                key = (self.netlist.cells[name], out)
                if key not in self.compiled:
                    self.compiled[key] = compile_function(self.functions[key[0]][out])
                values[current] = eval(self.compiled[key], {"pins": inputs}) & mask
                stack.pop()
            return values[net]

        return value
