#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of exshaw_nlf.

Registers, clock gates, SRAMs and ports keep their names from one synthesis
to the next, while gates and their nets are numbered afresh. We therefore
match gates by structure: every net gets a key built from the kinds of the
gates that drive it and, recursively, the keys of their inputs, down to
named registers and ports. Drive strength and buffers are left out of the
key, because the two runs size and buffer differently. A register input of
the new netlist whose key also exists in the old one is unchanged, and the
old net can serve it. Everything else is added as new gates.

The result is a Tcl file for the ECO stage, with the cells to add, their
connections and the register inputs to connect again, and a report.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB\d)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rd_out"}


def kind(master):
    """Gate function without drive strength and threshold flavor."""
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    return re.sub(r"(x\d+(p\d+)?|xp\d+)(_[A-Za-z]+)?$", "", base)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.parse(path)

    def parse(self, path):
        text = open(path).read()
        module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
        if module is None:
            sys.exit(f"netlist diff FAIL: no module in {path}")
        body = module.group(2)
        widths = {}
        for direction, msb, lsb, names in re.findall(
                r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if msb:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
                widths[name] = (int(msb), int(lsb)) if msb else None
        self.widths = widths
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit(f"netlist diff FAIL: {path} has assign statements, which this script does not read")

        identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + identifier + r")\s*\((.*?)\);", re.M | re.S)
        for master, name, connections in instance.findall(body):
            if master in ("input", "output", "inout", "wire", "module"):
                continue
            name = self.unescape(name)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
                bits = self.bits(value.strip())
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = net
            self.cells[name] = (master, pins)

        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                base_pin = pin.split("[")[0]
                if self.is_output(master, base_pin):
                    if net in self.drivers:
                        sys.exit(f"netlist diff FAIL: {net} has two drivers in {path}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    @staticmethod
    def unescape(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    def bits(self, value):
        if value == "":
            return [None]
        if value.startswith("{"):
            result = []
            for item in value.strip("{} ").split(","):
                result.extend(self.bits(item.strip()))
            return result
        if re.match(r"^\d+'[bh]", value):
            sys.exit(f"netlist diff FAIL: constant {value} in a connection")
        name = self.unescape(value)
        if name in self.widths and self.widths[name] is not None:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    @staticmethod
    def is_output(master, pin):
        if master.startswith("fakeram"):
            return pin in MACRO_OUTPUTS
        return pin in OUTPUT_PINS

    def is_leaf(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master))


class Functions:
    """Boolean functions of the kit's cells, from their Liberty files."""

    def __init__(self, paths):
        self.outputs = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            text = opener(path, "rt").read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                name = match.group(1)
                body = text[match.end():text.find("\n  cell (", match.end())]
                functions = {}
                for pin, function in re.findall(
                        r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?\bfunction\s*:\s*\"([^\"]+)\"",
                        body):
                    functions[pin] = self.python(function)
                if functions:
                    self.outputs[name] = functions

    @staticmethod
    def python(function):
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        return compile(expression, function, "eval")

    def evaluate(self, master, pin, values, mask):
        functions = self.outputs.get(master)
        if functions is None or pin not in functions:
            sys.exit(f"netlist diff FAIL: no Liberty function for {master}/{pin}")
        return eval(functions[pin], {}, values) & mask


class Signatures:
    """Values of every net on one set of random leaf values.

    Each register output, SRAM output and input port takes random words
    seeded by its name, so both netlists see the same leaves. The words come
    in groups with a one-probability of 1/2, 1/32 and 31/32, so that wide
    ANDs, ORs and compares also toggle.
    """

    GROUPS = (0, 5, -5, 0, 2, -2, 3, -3)
    WIDTH = 512

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.bits = self.WIDTH * len(self.GROUPS)
        self.mask = (1 << self.bits) - 1

    def leaf(self, name):
        generator = random.Random(hashlib.sha1(name.encode()).digest())
        value = 0
        for index, depth in enumerate(self.GROUPS):
            word = generator.getrandbits(self.WIDTH)
            for _ in range(abs(depth) - 1):
                if depth > 0:
                    word &= generator.getrandbits(self.WIDTH)
                else:
                    word |= generator.getrandbits(self.WIDTH)
            value |= word << (index * self.WIDTH)
        return value

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            waiting = [n for n in self.inputs(current) if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = self.make(current)
            stack.pop()
        return self.memo[net]

    def inputs(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None or driver[0] == "":
            return []
        name, pin = driver
        master, pins = self.netlist.cells[name]
        if self.netlist.is_leaf(name):
            return []
        return [n for p, n in pins.items()
                if not self.netlist.is_output(master, p.split("[")[0]) and n is not None]

    def make(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            sys.exit(f"netlist diff FAIL: {net} has no driver")
        name, pin = driver
        if name == "":
            return self.leaf("port:" + pin)
        master, pins = self.netlist.cells[name]
        if self.netlist.is_leaf(name):
            return self.leaf(f"cell:{name}:{pin}")
        values = {p: self.memo[n] for p, n in pins.items()
                  if not self.netlist.is_output(master, p.split("[")[0]) and n is not None}
        return self.functions.evaluate(master, pin, values, self.mask)

    def constant(self, value):
        return value == 0 or value == self.mask


def sinks(netlist):
    """Inputs of registers, clock gates and SRAMs, and the output ports."""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.is_leaf(name):
            continue
        for pin, net in pins.items():
            if netlist.is_output(master, pin.split("[")[0]) or net is None:
                continue
            result[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("", port)] = port
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="synthesized netlist of the frozen design")
    parser.add_argument("new", help="synthesized netlist of the patched design")
    parser.add_argument("--tcl", required=True, help="patch for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True, help="frozen netlist with the patch")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    arguments = parser.parse_args()

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    functions = Functions(arguments.liberty)
    old_values = Signatures(old, functions)
    new_values = Signatures(new, functions)

    if set(old.ports) != set(new.ports):
        sys.exit("netlist diff FAIL: the ports differ: "
                 + " ".join(sorted(set(old.ports) ^ set(new.ports))))
    removed = [name for name in old.cells if old.is_leaf(name) and name not in new.cells]
    if removed:
        sys.exit("netlist diff FAIL: registers or macros removed: " + " ".join(sorted(removed)))

    # Old nets by value. A buffer's output carries its input's value, so
    # the driver ahead of the buffers is kept. A value that stayed constant
    # on every sample proves nothing and is never matched.
    old_sinks = sinks(old)
    by_value = {}
    for net in sorted(old.drivers):
        value = old_values.value(net)
        if old_values.constant(value):
            continue
        name = old.drivers[net][0]
        if value not in by_value or name == "" or not BUFFER.match(old.cells[name][0]):
            if value in by_value:
                current = old.drivers[by_value[value]][0]
                if current == "" or not BUFFER.match(old.cells[current][0]):
                    continue
            by_value[value] = net

    # Sinks whose function changed, or that are new
    changed = []
    for sink, net in sorted(sinks(new).items()):
        if sink in old_sinks and old_values.value(old_sinks[sink]) == new_values.value(net):
            continue
        changed.append((sink, net))

    # New gates: the cone of every changed sink down to nets whose key the
    # old netlist has
    added_cells = {}
    new_nets = set()
    mapped = {}
    clock_pins = []

    def source(net):
        """Reference of a new-netlist net in the patched database."""
        if net in mapped:
            return mapped[net]
        value = new_values.value(net)
        name, pin = new.drivers.get(net, (None, None))
        if name is None:
            sys.exit(f"netlist diff FAIL: {net} is undriven in the new netlist")
        if name == "":
            reference = ["port", pin]
        elif value in by_value and not (new.is_leaf(name) and name not in old.cells):
            old_net = by_value[value]
            old_name, old_pin = old.drivers[old_net]
            chain = []
            while old_name != "" and BUFFER.match(old.cells[old_name][0]):
                chain.append([old_name, old_pin])
                upstream = old.cells[old_name][1]["A"]
                old_name, old_pin = old.drivers[upstream]
            reference = ["old", old_name, old_pin, chain] if old_name else ["port", old_pin]
        else:
            master, pins = new.cells[name]
            if TIE.match(master):
                reference = ["const", master[3:5]]
            else:
                added_cells[name] = master
                new_nets.add(net)
                reference = ["new", net]
        mapped[net] = reference
        return reference

    connections = []
    pending = [net for _, net in changed]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        reference = source(net)
        if reference[0] != "new":
            continue
        name, _ = new.drivers[net]
        master, pins = new.cells[name]
        for pin, pin_net in sorted(pins.items()):
            if pin_net is None:
                continue
            if new.is_output(master, pin.split("[")[0]):
                connections.append([name, pin, ["new", pin_net]])
                new_nets.add(pin_net)
                mapped[pin_net] = ["new", pin_net]
                continue
            if new.is_leaf(name) and pin == "CLK":
                clock_pins.append([name, pin, source(pin_net)])
                continue
            pending.append(pin_net)
            connections.append([name, pin, pin_net])

    # Connections of added cells by reference, once every net is mapped
    resolved = []
    for name, pin, target in connections:
        if isinstance(target, list):
            resolved.append([name, pin, target])
        else:
            resolved.append([name, pin, source(target)])

    rewires = []
    for (name, pin), net in changed:
        if name in added_cells:
            continue
        rewires.append([name, pin, source(net)])

    flops = sorted(name for name in added_cells if new.is_leaf(name))

    # New cells and nets take an eco1 prefix, since synthesis numbers them
    # afresh and the numbers are taken in the database. Registers keep
    # their names.
    def cell_name(name):
        return name if new.is_leaf(name) else "eco1" + (name if name.startswith("_") else "_" + name)

    def net_name(net):
        return "eco1" + re.sub(r"[^A-Za-z0-9_]", "_", net if net.startswith("_") else "_" + net)

    def renamed(reference):
        return ["new", net_name(reference[1])] if reference[0] == "new" else reference

    resolved = [[cell_name(name), pin, renamed(reference)] for name, pin, reference in resolved]
    rewires = [[name, pin, renamed(reference)] for name, pin, reference in rewires]
    clock_pins = [[name, pin, renamed(reference)] for name, pin, reference in clock_pins]

    def tcl(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        text = str(item)
        if re.search(r"[\s{}\[\]$\\\"]", text) or text == "":
            return "{" + text + "}"
        return text

    with open(arguments.tcl, "w") as out:
        out.write(f"# Generated by eco/netlist_diff.py from {arguments.old} and {arguments.new}\n")
        out.write("set eco_cells {\n")
        for name in sorted(added_cells):
            out.write(f"  {tcl([cell_name(name), added_cells[name]])}\n")
        out.write("}\nset eco_nets {\n")
        for net in sorted(new_nets):
            out.write(f"  {tcl(net_name(net))}\n")
        out.write("}\nset eco_connections {\n")
        for item in resolved:
            out.write(f"  {tcl(item)}\n")
        out.write("}\nset eco_clock_pins {\n")
        for item in clock_pins:
            out.write(f"  {tcl(item)}\n")
        out.write("}\nset eco_rewires {\n")
        for item in rewires:
            out.write(f"  {tcl(item)}\n")
        out.write("}\nset eco_flops {\n")
        for name in flops:
            out.write(f"  {tcl(name)}\n")
        out.write("}\n")

    # The frozen netlist with the patch: the netlist that the patched
    # database must match
    def verilog_name(name):
        return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "

    def synth_net(reference):
        kind = reference[0]
        if kind == "new":
            return reference[1]
        if kind == "old":
            return old.cells[reference[1]][1][reference[2]]
        if kind == "port":
            return reference[1]
        sys.exit(f"netlist diff FAIL: no net for {reference}")

    text = open(arguments.old).read()
    by_cell = defaultdict(list)
    for name, pin, reference in resolved + clock_pins:
        by_cell[name].append((pin, synth_net(reference)))
    instances = []
    for name in sorted(added_cells):
        pins = sorted(by_cell[cell_name(name)])
        body = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in pins)
        instances.append(f"  {added_cells[name]} {verilog_name(cell_name(name))} (\n{body}\n  );\n")
    for name, pin, reference in rewires:
        start = text.find(" " + verilog_name(name) + " (")
        if start < 0:
            sys.exit(f"netlist diff FAIL: {name} not found in {arguments.old}")
        end = text.find(");", start)
        block = text[start:end]
        replaced, count = re.subn(r"\." + pin + r"\([^()]*\)", "." + pin + "(" + verilog_name(synth_net(reference)).replace("\\", "\\\\") + ")", block)
        if count != 1:
            sys.exit(f"netlist diff FAIL: pin {pin} of {name} not found once")
        text = text[:start] + replaced + text[end:]
    first = re.search(r"^  [A-Za-z_]\w*\s+(?:\\\S+\s|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    wires = "".join(f"  wire {verilog_name(net_name(net))};\n" for net in sorted(new_nets))
    text = text[:first.start()] + wires + text[first.start():]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(instances) + text[end:]
    with open(arguments.netlist, "w") as out:
        out.write(f"/* Generated by eco/netlist_diff.py: {arguments.old} with the patch from {arguments.new} */\n")
        out.write(text)

    # The patched netlist must give every register, SRAM and output port of
    # the new netlist the same values on the samples
    patched = Netlist(arguments.netlist)
    patched_values = Signatures(patched, functions)
    patched_sinks = sinks(patched)
    mismatches = []
    for sink, net in sinks(new).items():
        if sink not in patched_sinks:
            mismatches.append(sink)
        elif patched_values.value(patched_sinks[sink]) != new_values.value(net):
            mismatches.append(sink)
    if mismatches:
        sys.exit(f"netlist diff FAIL: the patched netlist differs from the new one at {len(mismatches)} inputs, "
                 + " ".join(f"{name}/{pin}" for name, pin in sorted(mismatches)[:10]))

    # Old gates that the rewired sinks leave without a load
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    dead = []
    pending = [old_sinks[(name, pin)] for name, pin, _ in rewires if (name, pin) in old_sinks]
    used = set()
    for _, _, reference in resolved + rewires:
        if reference[0] == "old":
            used.add(reference[1])
    while pending:
        net = pending.pop()
        load_count[net] -= 1
        driver = old.drivers.get(net)
        if load_count[net] > 0 or driver is None or driver[0] == "" or old.is_leaf(driver[0]):
            continue
        if driver[0] in used:
            continue
        dead.append(driver[0])
        master, pins = old.cells[driver[0]]
        for pin, input_net in pins.items():
            if not old.is_output(master, pin.split("[")[0]) and input_net is not None:
                pending.append(input_net)

    by_master = defaultdict(int)
    for name, master in added_cells.items():
        by_master[master] += 1
    with open(arguments.report, "w") as out:
        out.write(f"Netlist difference, {arguments.old} to {arguments.new}\n")
        out.write(f"Cells: {len(old.cells)} old, {len(new.cells)} new\n")
        out.write(f"Sinks changed or added: {len(changed)}\n")
        out.write(f"Cells added: {len(added_cells)}, of which registers: {len(flops)}\n")
        out.write(f"Nets added: {len(new_nets)}\n")
        out.write(f"Existing inputs connected again: {len(rewires)}\n")
        out.write(f"Old gates left without a load: {len(dead)}\n")
        for name in sorted(dead):
            out.write(f"  {name} {old.cells[name][0]}\n")
        out.write("Added cells by master:\n")
        for master in sorted(by_master):
            out.write(f"  {master:28s} {by_master[master]}\n")
        out.write("Changed or added sinks:\n")
        for (name, pin), net in changed:
            out.write(f"  {name or '(port)'} {pin}\n")
    print(open(arguments.report).read().split("Added cells by master")[0], end="")


if __name__ == "__main__":
    main()
