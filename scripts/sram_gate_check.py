#!/usr/bin/env python3
import re
import sys

DATA_ARRAY = "fakeregfile_128x64"
TAG_ARRAY = "fakeram7_128x64"
CLOCK_PINS = {DATA_ARRAY: ("rclk", "wclk"), TAG_ARRAY: ("clk",)}
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_")
GATE = re.compile(r"^ICG\w*_ASAP7_")
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "assign"}


def fail(message):
    print(f"SRAM GATES FAIL: {message}")
    sys.exit(1)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"unreadable text at offset {position}")
            break
        found.append(match.group(1))
        position = match.end()
    return found


def net_names(expression):
    names = []
    for index, token in enumerate(expression):
        if token in "{},":
            continue
        if token == "[" or token == "]" or token == ":" or re.fullmatch(r"\d+|\d+'\w+", token):
            continue
        if token.startswith("\\"):
            names.append(token[1:])
        elif re.fullmatch(r"[A-Za-z_][\w$]*", token):
            selected = index + 3 < len(expression) and expression[index + 1] == "[" and expression[index + 3] == "]"
            names.append(f"{token}[{expression[index + 2]}]" if selected else token)
        else:
            fail(f"unparsed connection {' '.join(expression)}")
    return names


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    words = tokens(text)
    if not words or words[0] != "module":
        fail(f"{path} does not start with a module")
    statements = []
    current = []
    for word in words:
        current.append(word)
        if word == ";":
            statements.append(current)
            current = []
        elif word == "endmodule":
            current = []
    if current:
        fail(f"{path} ends inside a statement")

    instances = {}
    aliases = []
    for statement in statements[1:]:
        head = statement[0]
        if head in DECLARATIONS:
            if head == "assign":
                equal = statement.index("=")
                aliases.append((net_names(statement[1:equal]), net_names(statement[equal + 1:-1])))
            continue
        if len(statement) < 4 or statement[2] != "(":
            fail(f"unparsed statement {' '.join(statement[:6])}")
        cell = statement[0]
        name = statement[1].lstrip("\\")
        pins = {}
        body = statement[3:-2]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                fail(f"unparsed connection in {name}")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = net_names(body[index + 3:end])
            index = end + 1
        instances[name] = (cell, pins)
    return instances, aliases


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: sram_gate_check.py NETLIST [EXPECTED_GATES]")
    expected = int(sys.argv[2]) if len(sys.argv) == 3 else None
    instances, aliases = read_netlist(sys.argv[1])

    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if GATE.match(cell) and pin == "GCLK" or REPEATER.match(cell) and pin == "Y":
                continue
            for net in nets:
                loads.setdefault(net, []).append((name, cell, pin))
    for targets, sources in aliases:
        for net in sources:
            loads.setdefault(net, []).extend(("assign", "port", target) for target in targets)

    # every clock pin an array has, and what reaches it
    gated = {}
    faults = []
    gates = 0
    for name, (cell, pins) in sorted(instances.items()):
        if not GATE.match(cell) or "GCLK" not in pins:
            continue
        reached = []
        strays = []
        nets = list(pins["GCLK"])
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, load_cell, pin in loads.get(net, []):
                if REPEATER.match(load_cell):
                    nets.extend(instances[load][1].get("Y", []))
                elif pin in CLOCK_PINS.get(load_cell, ()):
                    reached.append((load, load_cell, pin))
                else:
                    strays.append(f"{load}/{pin} ({load_cell})")
        if not reached:
            continue
        gates += 1
        for load, load_cell, pin in reached:
            gated.setdefault((load, pin), []).append(name)
        for stray in strays:
            faults.append(f"{stray} is clocked through the array gate {name}")

    data_pins = 0
    for name, (cell, pins) in sorted(instances.items()):
        for pin in CLOCK_PINS.get(cell, ()):
            drivers = gated.get((name, pin), [])
            if cell == DATA_ARRAY:
                data_pins += 1
                if len(drivers) != 1:
                    faults.append(f"{name}/{pin} has {len(drivers)} clock gates")
            elif drivers:
                faults.append(f"tag array pin {name}/{pin} is clocked through {drivers[0]}")
    if data_pins == 0:
        faults.append("no data array in the netlist")
    if expected is not None and gates != expected:
        faults.append(f"{gates} array clock gates, {expected} expected")

    print(f"sram gates: {gates} gates, {data_pins} data array clock pins, {len(instances)} instances read")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} faults in {sys.argv[1]}")
    print(f"SRAM GATES PASS: every data array clock pin has its own gate, and the gates clock nothing else")


if __name__ == "__main__":
    main()
