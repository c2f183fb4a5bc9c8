#!/usr/bin/env python3
# ======================================================================
# eco_cones.py   Registers whose fan-in differs between two netlists
# ======================================================================
"""Usage: eco_cones.py BEFORE.v AFTER.v LIBERTY... > report

Both netlists are flat gate netlists of one design. Every register output,
macro output and input port is a free variable, named by instance and pin,
and each register's D input and each output port is evaluated on the same
random values in both. A register or port whose value differs on any of
them has a changed fan-in. Registers present in one netlist only are
listed as added or removed. Exits 1 on a cell without a function.
"""

import gzip
import random
import re
import sys

WORDS = 16
MASK = (1 << 64) - 1


# ----------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                found = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if found:
                    pins[pin.group(1)] = found.group(1)
            functions.setdefault(name, pins)
    return functions


CODE = {}


def compiled(master, pin, functions):
    key = (master, pin)
    if key not in CODE:
        CODE[key] = compile(to_python(functions[master][pin]).strip(), key[0], "eval")
    return CODE[key]


def to_python(expression):
    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2:]
    inputs, outputs = [], []
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        bits = [""]
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = [f"[{i}]" for i in range(low, high + 1)]
        for name in names.split(","):
            for bit in bits:
                (inputs if kind == "input" else outputs).append(name.strip() + bit)
    assigns = dict((a.strip(), b.strip()) for a, b in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", body, re.M))
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            else:
                connections[pin] = net
        cells[name.lstrip("\\")] = (master, connections)
    return inputs, outputs, assigns, cells


def evaluate(netlist, functions, leaves):
    inputs, outputs, assigns, cells = netlist
    driver = {}
    registers = {}
    for name, (master, pins) in cells.items():
        function = functions.get(master)
        if master.startswith("fakeram"):
            for pin, net in pins.items():
                if pin.startswith("rd_out"):
                    driver[net] = ("leaf", f"{name}/{pin}")
                elif net:
                    registers[f"{name}/{pin}"] = net
            continue
        if function is None and all(pin in ("VDD", "VSS") for pin in pins):
            continue
        if function is None:
            raise SystemExit(f"eco_cones: no function for {master} ({name})")
        sequential = "CLK" in pins and not master.startswith("ICG")
        if sequential:
            registers[name] = pins.get("D")
        for pin, net in pins.items():
            if not net:
                continue
            if sequential and pin in ("Q", "QN"):
                driver[net] = ("leaf", name)
            elif pin in function:
                driver[net] = ("gate", name, pin)
    values = {}

    visiting = set()

    def value(net):
        net = net.strip()
        if net in values:
            return values[net]
        if net in visiting:
            raise SystemExit(f"eco_cones: combinational loop through {net}")
        visiting.add(net)
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in assigns:
            result = value(assigns[net])
        elif net in driver and driver[net][0] == "leaf":
            result = leaves(driver[net][1], net)
        elif net in driver:
            _, name, pin = driver[net]
            master, pins = cells[name]
            variables = {p: value(n) for p, n in pins.items() if p not in functions[master] and n}
            result = eval(compiled(master, pin, functions), {}, {"v": variables}) & MASK
        else:
            result = leaves(net, net)
        values[net] = result
        visiting.discard(net)
        return result

    sys.setrecursionlimit(100000)
    return {name: value(d) for name, d in registers.items() if d}, {o: value(o) for o in outputs}


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    functions = read_functions(sys.argv[3:])
    before = read_netlist(sys.argv[1])
    after = read_netlist(sys.argv[2])
    changed, ports = set(), set()
    for word in range(WORDS):
        cache = {}

        def leaves(key, net):
            if key not in cache:
                cache[key] = random.Random(f"{word}:{key}").getrandbits(64)
            return cache[key]

        registers_before, outputs_before = evaluate(before, functions, leaves)
        registers_after, outputs_after = evaluate(after, functions, leaves)
        for name in registers_before.keys() & registers_after.keys():
            if registers_before[name] != registers_after[name]:
                changed.add(name)
        for name in outputs_before:
            if outputs_before[name] != outputs_after.get(name):
                ports.add(name)
    added = sorted(registers_after.keys() - registers_before.keys())
    removed = sorted(registers_before.keys() - registers_after.keys())
    print(f"registers: {len(registers_before)} before, {len(registers_after)} after")
    for name in added:
        print(f"added    {name}")
    for name in removed:
        print(f"removed  {name}")
    for name in sorted(changed):
        print(f"changed  {name}")
    for name in sorted(ports):
        print(f"port     {name}")


if __name__ == "__main__":
    main()
