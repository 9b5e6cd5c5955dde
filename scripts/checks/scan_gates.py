#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

from figures import CannotRun, figure, run, verdict
from liberty_cells import attribute, find_group, pin_body
from ports import module_ports

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")
CONSTANT = re.compile(r"^\d*'[bh][01xz]+$")
LISTED = 20


def plain(net):
    return net.strip().lstrip("\\").strip()


def split_concatenation(text):
    if not text.startswith("{"):
        return [text]
    if not text.endswith("}"):
        raise CannotRun(f"unreadable concatenation {text[:60]}")
    return [part for part in (plain(item) for item in text[1:-1].split(",")) if part]


# A flat structural netlist: port declarations, wires, assigns and one
# instance per statement.
def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = re.findall(r"^\s*module\s+.*?^\s*endmodule", text, re.M | re.S)
    if len(modules) != 1:
        raise CannotRun(f"expected one flat module in {path}, found {len(modules)}")
    body = modules[0].split(";", 1)[1].rsplit("endmodule", 1)[0]

    inputs = set()
    assigns = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in DECLARATIONS:
            if words[0] == "input":
                bus = re.match(r"input\s+\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", statement, re.S)
                names = bus.group(3) if bus else statement[len("input"):]
                for name in (plain(item) for item in names.split(",")):
                    if bus:
                        high, low = int(bus.group(1)), int(bus.group(2))
                        inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                    else:
                        inputs.add(name)
            continue
        if words[0] == "assign":
            target, _, source = statement[len("assign"):].partition("=")
            if not source:
                raise CannotRun(f"unreadable assign: {statement[:80]}")
            assigns[plain(target)] = plain(source)
            continue
        match = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CannotRun(f"unreadable statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            pins[pin] = [plain(net)] if not net.startswith("{") else split_concatenation(net)
        instances.append((master, plain(name), pins))
    if not inputs:
        raise CannotRun(f"{path} declares no inputs")
    return inputs, assigns, instances


# Cells are indexed by where they start and cut out of their library only
# when the netlist uses them, since the libraries hold 130 MB.
class Cells:
    def __init__(self, libraries, models):
        self.texts = []
        self.starts = {}
        for path in libraries:
            with open(path) as handle:
                text = handle.read()
            self.texts.append(text)
            for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
                self.starts.setdefault(match.group(1), (len(self.texts) - 1, match.start()))
        self.bodies = {}
        self.models = models
        self.pins = {}
        self.tests = {}

    def cell(self, name):
        if name not in self.bodies:
            if name not in self.starts:
                self.bodies[name] = None
            else:
                library, start = self.starts[name]
                self.bodies[name] = find_group(self.texts[library], start)
        return self.bodies[name]

    # {pin: (direction, function)} of a master, from Liberty or a macro model.
    def master(self, name):
        if name in self.pins:
            return self.pins[name]
        if self.cell(name) is not None:
            found = {pin: (attribute(body, "direction"), attribute(body, "function"))
                     for pin, body in pin_body(self.cell(name))}
        else:
            found = None
            for path in self.models:
                try:
                    found = {port: (direction, None) for direction, _, port in module_ports(path, name)}
                    break
                except CannotRun:
                    continue
            if found is None:
                raise CannotRun(f"cell {name} is in no Liberty file and no macro model")
        self.pins[name] = found
        return found

    def test_pin(self, name):
        if name not in self.tests:
            self.tests[name] = None
            cell = self.cell(name)
            if cell is not None and attribute(cell, "clock_gating_integrated_cell"):
                pins = [pin for pin, body in pin_body(cell) if attribute(body, "clock_gate_test_pin") == "true"]
                if len(pins) != 1:
                    raise CannotRun(f"clock gate {name} has {len(pins)} test pins in Liberty")
                self.tests[name] = pins[0]
        return self.tests[name]


# Follows a net back to its source through buffers and inverters. Returns
# (kind, what, inversions), kind being port, constant, logic or undriven.
def trace(net, inputs, assigns, drivers, cells):
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return "logic", f"a loop at {net}", inversions
        seen.add(net)
        if CONSTANT.match(net):
            return "constant", net, inversions
        if net in inputs:
            return "port", net, inversions
        if net in assigns:
            net = assigns[net]
            continue
        found = drivers.get(net, [])
        if not found:
            return "undriven", net, inversions
        if len(found) > 1:
            return "logic", f"{len(found)} drivers on {net}", inversions
        master, name, pins, pin = found[0]
        function = (cells.master(master)[pin][1] or "").replace(" ", "")
        if function in ("0", "1"):
            return "constant", f"{master} {name}", inversions
        single = re.fullmatch(r"\(?(!?)\(?([A-Za-z_]\w*)\)?\)?", function)
        if not single or single.group(2) not in pins:
            return "logic", f"{master} {name}", inversions
        inversions += 1 if single.group(1) else 0
        net = pins[single.group(2)][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--macro-model", action="append", default=[])
    args = parser.parse_args()
    if not args.liberty:
        raise CannotRun("no Liberty file given")

    inputs, assigns, instances = read_netlist(args.netlist)
    if args.scan_enable not in inputs:
        raise CannotRun(f"the netlist has no input {args.scan_enable}")
    cells = Cells(args.liberty, args.macro_model)

    # DRIVERS
    drivers = defaultdict(list)
    gates = []
    for master, name, pins in instances:
        directions = cells.master(master)
        for pin, nets in pins.items():
            if pin not in directions:
                raise CannotRun(f"{master} has no pin {pin} ({name})")
            if directions[pin][0] == "output":
                for net in nets:
                    drivers[net].append((master, name, pins, pin))
        test = cells.test_pin(master)
        if test is not None:
            gates.append((master, name, pins.get(test, [""])[0] or None))
    if not gates:
        raise CannotRun("no integrated clock gate in the netlist")

    # TEST ENABLES
    misses = []
    for master, name, net in gates:
        if net is None:
            misses.append(f"scan_gate {name}: test pin unconnected")
            continue
        kind, what, inversions = trace(net, inputs, assigns, drivers, cells)
        if kind == "port" and what == args.scan_enable and inversions % 2 == 0:
            continue
        if kind == "port" and what == args.scan_enable:
            misses.append(f"scan_gate {name}: test enable is {args.scan_enable} inverted")
        else:
            misses.append(f"scan_gate {name}: test enable from {kind} {what}")
    print(f"{args.netlist}: {len(gates)} clock gates, {len(gates) - len(misses)} with the test enable "
          f"on {args.scan_enable} through buffers")
    figure("scan_gates_traced", len(gates) - len(misses))
    listed = misses[:LISTED]
    if len(misses) > LISTED:
        listed.append(f"scan_gate and {len(misses) - LISTED} more gates")
    return verdict("scan_gates", listed)


if __name__ == "__main__":
    run("scan_gates", main)
