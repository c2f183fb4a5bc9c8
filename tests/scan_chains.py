#!/usr/bin/env python3
# ======================================================================
# scan_chains.py   Scan chains traced through a gate netlist
# ======================================================================

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------
# Cell pin directions from the models
# ----------------------------------------------------------------------

MODULE = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in MODULE.finditer(text):
            end = text.find("endmodule", match.end())
            body = text[match.end():end]
            names = set()
            for kind, declared in DECLARATION.findall(body):
                if kind == "output":
                    names.update(name.strip() for name in declared.split(","))
            outputs[match.group(1)] = names
    return outputs


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def net_name(items):
    """One bit of a connection, or None for a bus, a constant or nothing."""
    if not items or items[0] == "{":
        return None
    if re.match(r"\d+'", items[0]):
        return "const:" + items[0]
    if len(items) == 4 and items[1] == "[" and items[3] == "]":
        return f"{items[0]}[{items[2]}]"
    if len(items) == 1:
        return items[0]
    return None


class Netlist:
    def __init__(self, path, top):
        self.instances = {}
        self.aliases = {}
        self.inputs = set()
        stream = list(tokens(Path(path).read_text()))
        position = 0
        while position < len(stream):
            if stream[position] == "module" and stream[position + 1] == top:
                break
            position += 1
        else:
            sys.exit(f"scan_chains: no module {top} in {path}")
        self._parse(stream, position + 2)

    def _statement(self, stream, position):
        end = position
        while stream[end] != ";":
            end += 1
        return stream[position:end], end + 1

    def _parse(self, stream, position):
        position = self._statement(stream, position)[1]
        while stream[position] != "endmodule":
            words, position = self._statement(stream, position)
            if not words:
                continue
            if words[0] == "input":
                self._declare_inputs(words[1:])
            elif words[0] in ("output", "inout", "wire", "supply0", "supply1"):
                continue
            elif words[0] == "assign":
                split = words.index("=")
                target = net_name(words[1:split])
                source = net_name(words[split + 1:])
                if target is not None:
                    self.aliases[target] = source
            else:
                self._instance(words)

    def _declare_inputs(self, words):
        if words[0] == "[":
            high, low = int(words[1]), int(words[3])
            for name in words[5:]:
                if name != ",":
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.inputs.add(f"{name}[{bit}]")
        else:
            self.inputs.update(name for name in words if name != ",")

    def _instance(self, words):
        cell, name = words[0], words[1]
        if name == "#":
            sys.exit(f"scan_chains: parameterised instance of {cell} not expected")
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ".":
                pin = words[position + 1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = net_name(words[start:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# ----------------------------------------------------------------------
# Trace from each scan output back to its scan input
# ----------------------------------------------------------------------

def drivers_of(netlist, outputs):
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin in outputs.get(cell, ()):
            net = pins.get(pin)
            if net is not None:
                drivers[net] = (name, cell, pin)
    return drivers


def reaches_port(netlist, drivers, net, port):
    inversions = 0
    while net is not None and net not in netlist.inputs:
        if net not in drivers:
            return False
        name, cell, _ = drivers[net]
        base = base_name(cell)
        if re.match(r"INV", base):
            inversions += 1
        elif not re.match(r"(BUF|HB)", base):
            return False
        net = netlist.resolve(netlist.instances[name][1].get("A"))
    return net == port and inversions % 2 == 0


def trace(netlist, drivers, chain):
    net = netlist.resolve(f"scan_out[{chain}]")
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net is None or net.startswith("const:"):
            return flops, inversions, None, "constant or open net"
        if net in netlist.inputs:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match is None:
                return flops, inversions, None, f"input {net}"
            return flops, inversions, int(match.group(1)), ""
        if net in seen:
            return flops, inversions, None, f"loop at net {net}"
        if net not in drivers:
            return flops, inversions, None, f"net {net} has no driver"
        seen.add(net)
        name, cell, pin = drivers[net]
        base = base_name(cell)
        if re.match(r"(BUF|HB|CKBUF)", base):
            net = netlist.resolve(netlist.instances[name][1].get("A"))
        elif re.match(r"(INV|CKINV)", base):
            inversions += 1
            net = netlist.resolve(netlist.instances[name][1].get("A"))
        elif base.startswith("AND2"):
            pins = netlist.instances[name][1]
            inputs = [netlist.resolve(pins.get(port)) for port in ("A", "B")]
            enables = [net_in for net_in in inputs if reaches_port(netlist, drivers, net_in, "scan_en")]
            if len(enables) != 1:
                return flops, inversions, None, f"{cell} {name} is not a scan_en gate"
            net = inputs[1 - inputs.index(enables[0])]
        elif base.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = netlist.resolve(netlist.instances[name][1].get("SI"))
        else:
            return flops, inversions, None, f"{cell} {name} drives {net}"


# ----------------------------------------------------------------------
# Package for the shift bench
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("package")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--top", default="motion_search")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--list", help="file for the flops of every chain")
    arguments = parser.parse_args()

    outputs = cell_outputs(arguments.models)
    for name, pins in list(outputs.items()):
        if name.endswith("_ASAP7_75t_R"):
            for flavour in ("L", "SL"):
                outputs.setdefault(name[:-1] + flavour, pins)
    netlist = Netlist(arguments.netlist, arguments.top)
    drivers = drivers_of(netlist, outputs)

    lengths, inverts, sources = [], [], []
    listing = []
    print(f"{'chain':>5}  {'flops':>5}  {'inverts':>7}  starts at")
    for chain in range(arguments.chains):
        flops, inversions, source, stop = trace(netlist, drivers, chain)
        start = f"scan_in[{source}]" if source is not None else f"cut: {stop}"
        print(f"{chain:>5}  {len(flops):>5}  {inversions % 2:>7}  {start}")
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        sources.append(source if source is not None else -1)
        listing += [f"{chain} {position} {flop}" for position, flop in enumerate(reversed(flops))]

    total = sum(lengths)
    print(f"scan_chains: {total} flops, chains of {min(lengths)} to {max(lengths)}")

    def values(items):
        return ", ".join(str(item) for item in items)

    Path(arguments.package).write_text(
        "package scan_chain;\n"
        f"  localparam int CHAINS = {arguments.chains};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{values(lengths)}}};\n"
        f"  localparam bit INVERT [CHAINS] = '{{{values(inverts)}}};\n"
        f"  localparam int SOURCE [CHAINS] = '{{{values(sources)}}};\n"
        "endpackage\n")
    if arguments.list:
        Path(arguments.list).write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
