#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import sys

LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Flops update 20 ps after their edge. Gated clocks rise a delta later than clk in a
# zero-delay netlist, and the delay keeps their flops from sampling the new value.
FLOP_DELAY = "0.02"

TOKEN = re.compile(r"/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|\S", re.S)


class Problem(Exception):
    pass


# liberty

def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:index]
    raise Problem("unbalanced liberty group")


# groups of one kind directly inside a body
def top_groups(body, kind):
    found = []
    pattern = re.compile(r"\b%s\s*\(([^)]*)\)\s*\{" % kind)
    index = 0
    while True:
        match = pattern.search(body, index)
        if not match:
            return found
        depth = body[:match.start()].count("{") - body[:match.start()].count("}")
        inner = group_body(body, match.start())
        if depth == 0:
            found.append((match.group(1).strip(), inner))
        index = match.end() + len(inner)


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise Problem("cannot parse liberty function '%s'" % text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_unary()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("not", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise Problem("unbalanced liberty function")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        else:
            node = ("name", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def verilog(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return node[1]
        if node[0] == "constant":
            return "1'b%d" % node[1]
        if node[0] == "not":
            return "~" + self.verilog(node[1])
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[node[0]]
        return "(" + self.verilog(node[1]) + operator + self.verilog(node[2]) + ")"

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        if node[0] == "name":
            return values[node[1]]
        if node[0] == "constant":
            return node[1]
        if node[0] == "not":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[node[0]]


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.scan = None
        for pin, pin_body in top_groups(body, "pin"):
            direction = attribute(pin_body, "direction")
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                function = attribute(pin_body, "function")
                self.outputs[pin] = Expression(function) if function else None
        flops = top_groups(body, "ff")
        latches = top_groups(body, "latch")
        if top_groups(body, "statetable"):
            raise Problem("%s is described by a state table" % name)
        if flops:
            names, flop_body = flops[0]
            self.state = ("ff", [part.strip() for part in names.split(",")],
                          Expression(attribute(flop_body, "clocked_on")),
                          Expression(attribute(flop_body, "next_state")),
                          attribute(flop_body, "clear"), attribute(flop_body, "preset"))
        elif latches:
            names, latch_body = latches[0]
            self.state = ("latch", [part.strip() for part in names.split(",")],
                          Expression(attribute(latch_body, "enable")),
                          Expression(attribute(latch_body, "data_in")),
                          attribute(latch_body, "clear"), attribute(latch_body, "preset"))
        for pin, function in self.outputs.items():
            if function is None:
                raise Problem("%s output %s has no function" % (name, pin))
        self.scan = self.scan_output()

    def verilog(self):
        ports = self.inputs + list(self.outputs)
        lines = ["module %s (%s);" % (self.name, ", ".join(ports))]
        lines += ["  input %s;" % pin for pin in self.inputs]
        lines += ["  output %s;" % pin for pin in self.outputs]
        if self.state:
            kind, (state, inverse), control, data, clear, preset = self.state
            lines.append("  reg %s;" % state)
            lines.append("  wire %s = ~%s;" % (inverse, state))
            lines.append("  wire state_clear = %s;" % (Expression(clear).verilog() if clear else "1'b0"))
            lines.append("  wire state_preset = %s;" % (Expression(preset).verilog() if preset else "1'b0"))
            update = "if (state_clear) %s <= #%s 1'b0; else if (state_preset) %s <= #%s 1'b1; else" % (
                state, FLOP_DELAY, state, FLOP_DELAY)
            if kind == "ff":
                edge = "posedge"
                clock = control.verilog()
                if control.tree[0] == "not":
                    edge = "negedge"
                    clock = control.verilog(control.tree[1])
                lines.append("  always @(%s %s or posedge state_clear or posedge state_preset)" % (edge, clock))
                lines.append("    %s %s <= #%s %s;" % (update, state, FLOP_DELAY, data.verilog()))
            else:
                lines.append("  always @*")
                lines.append("    %s if (%s) %s <= #%s %s;" % (update, control.verilog(), state, FLOP_DELAY,
                                                              data.verilog()))
        for pin, function in self.outputs.items():
            lines.append("  assign %s = %s;" % (pin, function.verilog()))
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    # 0 for a buffer, 1 for an inverter, None for any other cell
    def follower(self):
        if self.state or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        pin = self.inputs[0]
        function = next(iter(self.outputs.values()))
        low = function.evaluate({pin: 0})
        high = function.evaluate({pin: 1})
        if low == high:
            return None
        return low

    # output pin that follows SI with SE high, and its inversion
    def scan_output(self):
        if not self.state or self.state[0] != "ff" or "SI" not in self.inputs or "SE" not in self.inputs:
            return None
        kind, (state, inverse), control, data, clear, preset = self.state
        for pin, function in self.outputs.items():
            results = set()
            for scan_in in (0, 1):
                for other in range(1 << len(self.inputs)):
                    values = {name: (other >> index) & 1 for index, name in enumerate(self.inputs)}
                    values["SE"] = 1
                    values["SI"] = scan_in
                    stored = data.evaluate(values)
                    values[state] = stored
                    values[inverse] = 1 - stored
                    results.add((scan_in, function.evaluate(values)))
            if results == {(0, 0), (1, 1)}:
                return pin, 0
            if results == {(0, 1), (1, 0)}:
                return pin, 1
        raise Problem("%s: no output follows SI with SE high" % self.name)


def load_cells(masters, platform):
    cells = {}
    wanted = {}
    for master in masters:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match:
            wanted.setdefault(FLAVORS[match.group(1)], set()).add(master)
    for flavor, names in wanted.items():
        for group in LIBRARY_GROUPS:
            files = sorted(glob.glob(os.path.join(platform, "lib", "NLDM",
                                                  "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (group, flavor))))
            files = [name for name in files if "FAKE" not in name]
            if not files:
                raise Problem("no %s %s liberty in %s" % (group, flavor, platform))
            opener = gzip.open if files[0].endswith(".gz") else open
            with opener(files[0], "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                if match.group(1) in names:
                    cells[match.group(1)] = Cell(match.group(1), group_body(text, match.start()))
    return cells


# netlist

def read_netlist(path):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
    position = 0

    def net_name(start):
        name = tokens[start]
        name = name[1:] if name.startswith("\\") else name
        if start + 3 < len(tokens) and tokens[start + 1] == "[" and tokens[start + 3] == "]":
            return "%s[%s]" % (name, tokens[start + 2]), start + 4
        return name, start + 1

    module = None
    ports = {}
    instances = []
    aliases = []
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = tokens[position + 1]
            position = tokens.index(";", position) + 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            width = 1
            names = tokens[position + 1:end]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            if token != "wire":
                for name in names:
                    if name != ",":
                        ports[name.lstrip("\\")] = (token, width)
            position = end + 1
        elif token == "assign":
            left, after = net_name(position + 1)
            if tokens[after] != "=":
                raise Problem("unexpected assign near %s" % left)
            right, after = net_name(after + 1)
            aliases.append((left, right))
            position = tokens.index(";", after) + 1
        elif token == "endmodule":
            break
        else:
            master = token
            name = tokens[position + 1].lstrip("\\")
            if tokens[position + 2] != "(":
                raise Problem("unexpected statement at %s %s" % (master, name))
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise Problem("positional connection on %s" % name)
                pin = tokens[position + 1]
                depth = 0
                start = position + 2
                position = start
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                inner = tokens[start + 1:position]
                if inner and inner[0] != "{":
                    pins[pin] = net_name(start + 1)[0]
                else:
                    pins[pin] = None
                position += 1
            position = tokens.index(";", position) + 1
            instances.append((master, name, pins))
    if module is None:
        raise Problem("no module in %s" % path)
    return module, ports, instances, aliases


def trace_chains(ports, instances, aliases, cells):
    connections = {name: pins for master, name, pins in instances}
    loads = {}
    scan_flops = {}
    for master, name, pins in instances:
        cell = cells.get(master)
        for pin, net in pins.items():
            if net is not None and not (cell and pin in cell.outputs):
                loads.setdefault(net, []).append((master, name, pin))
        if cell and cell.scan:
            scan_flops[name] = (pins, cell.scan)
    for left, right in aliases:
        loads.setdefault(right, []).append(("assign", left, "A"))

    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        raise Problem("scan_in and scan_out differ in width")
    traced = []
    placed = {}
    for chain in range(chains):
        net = "scan_in[%d]" % chain
        length = 0
        inversion = 0
        note = ""
        last = "scan_in[%d]" % chain
        while True:
            endpoints = []
            pending = [(net, 0)]
            steps = 0
            while pending:
                current, inverted = pending.pop()
                steps += 1
                if steps > 10000:
                    raise Problem("buffer loop on %s" % current)
                for master, name, pin in loads.get(current, []):
                    if master == "assign":
                        if re.fullmatch(r"scan_out\[\d+\]", name):
                            endpoints.append(("port", name, inverted))
                        else:
                            pending.append((name, inverted))
                        continue
                    cell = cells.get(master)
                    if name in scan_flops and pin == "SI":
                        endpoints.append(("flop", name, inverted))
                    elif cell and cell.follower() is not None:
                        output = connections[name].get(next(iter(cell.outputs)))
                        if output:
                            pending.append((output, inverted ^ cell.follower()))
                if re.fullmatch(r"scan_out\[\d+\]", current) and current != net:
                    endpoints.append(("port", current, inverted))
            if len(endpoints) != 1:
                if not endpoints:
                    note = "no scan input or scan_out follows %s" % last
                else:
                    note = "%s drives %d scan inputs (%s)" % (last, len(endpoints),
                                                             ", ".join(entry[1] for entry in endpoints[:3]))
                length = 0
                break
            kind, name, inverted = endpoints[0]
            inversion ^= inverted
            if kind == "port":
                if name != "scan_out[%d]" % chain:
                    note = "ends at %s" % name
                    length = 0
                elif length == 0:
                    note = "scan_in[%d] reaches scan_out[%d] through no flop" % (chain, chain)
                break
            if name in placed:
                note = "%s is already on chain %d" % (name, placed[name])
                length = 0
                break
            placed[name] = chain
            length += 1
            pins, (output, flop_inversion) = scan_flops[name]
            inversion ^= flop_inversion
            last = name
            net = pins.get(output)
            if net is None:
                note = "%s has no scan output net" % name
                length = 0
                break
        traced.append((length, inversion, note))
    unplaced = sorted(set(scan_flops) - set(placed))
    return traced, unplaced


def write_wrapper(path, module, ports, clocks, resets):
    lines = ["module scan_shift_dut (",
             "  input  logic clock,",
             "  input  logic scan_enable,",
             "  input  logic [%d:0] chain_in," % (ports["scan_in"][1] - 1),
             "  output logic [%d:0] chain_out" % (ports["scan_out"][1] - 1),
             ");", "", "  %s block (" % module]
    connections = []
    for name, (direction, width) in ports.items():
        if name == "scan_in":
            value = "chain_in"
        elif name == "scan_out":
            value = "chain_out"
        elif name == "scan_en":
            value = "scan_enable"
        elif name in clocks:
            value = "clock"
        elif name in resets:
            value = "%d'b%s" % (width, resets[name] * width)
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%s(%s)" % (name, value))
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--design", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    arguments = parser.parse_args()

    try:
        module, ports, instances, aliases = read_netlist(arguments.netlist)
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in ports:
                raise Problem("%s has no %s port" % (module, port))

        # cell models from the project, the liberty, or empty for physical cells
        modelled = set()
        for path in arguments.models:
            with open(path) as handle:
                modelled.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
        masters = sorted({master for master, name, pins in instances} - modelled)
        cells = load_cells(masters, arguments.platform)
        connected = {master for master, name, pins in instances if pins}
        with open(os.path.join(arguments.output, "cells.v"), "w") as handle:
            handle.write("`timescale 1ns/1ps\n")
            for master in masters:
                if master in cells:
                    handle.write(cells[master].verilog())
                elif master in connected:
                    raise Problem("no model for %s" % master)
                else:
                    handle.write("module %s;\nendmodule\n" % master)

        traced, unplaced = trace_chains(ports, instances, aliases, cells)
        if not traced:
            raise Problem("no scan chain in %s" % module)

        with open(arguments.design) as handle:
            design = json.load(handle)
        clocks = {clock["port"] for clock in design.get("clocks", [])}
        resets = {}
        for reset in [design.get("reset")] + design.get("more_resets", []):
            if reset:
                resets[reset["port"]] = "0" if reset["active"] == "high" else "1"
        write_wrapper(os.path.join(arguments.output, "dut.sv"), module, ports, clocks, resets)

        lengths = [length for length, inversion, note in traced]
        with open(os.path.join(arguments.output, "chains.svh"), "w") as handle:
            handle.write("localparam int CHAINS = %d;\n" % len(traced))
            handle.write("localparam int LONGEST = %d;\n" % max(lengths))
            handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(value) for value in lengths))
            handle.write("localparam bit INVERT [CHAINS] = '{%s};\n"
                         % ", ".join(str(inversion) for length, inversion, note in traced))
        for chain, (length, inversion, note) in enumerate(traced):
            if note:
                print("scan-shift: chain %d broken, %s" % (chain, note))
            else:
                print("scan-shift: chain %d traced, %d flops, %s" % (chain, length,
                                                                     "inverting" if inversion else "not inverting"))
        status = 0
        if any(note for length, inversion, note in traced):
            status = 1
        if not any(cell.scan for cell in cells.values()):
            print("scan-shift: no scan flop in %s" % module)
            status = 1
        if unplaced:
            print("scan-shift: %d scan flops are on no chain, first %s" % (len(unplaced), unplaced[0]))
            status = 1
        return status
    except (Problem, OSError, ValueError, KeyError) as error:
        print("scan-shift: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
