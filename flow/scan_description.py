#!/usr/bin/env python3
# ======================================================================
# scan_description.py   STIL scan description traced from a netlist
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


def top_module(path):
    """The one module of a netlist that no other module instantiates."""
    text = Path(path).read_text()
    defined = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    tops = [name for name in defined
            if not re.search(rf"^\s*{name}\s+(#\s*\(|\\?[\w$\[\].]+\s*\()", text, re.M)]
    if len(tops) != 1:
        sys.exit(f"scan_description: {path} has {len(tops)} top modules ({', '.join(tops)}), name one with --top")
    return tops[0]


class Netlist:
    def __init__(self, path, top):
        self.instances = {}
        self.aliases = {}
        self.inputs = set()
        self.ports = []
        stream = list(tokens(Path(path).read_text()))
        position = 0
        while position < len(stream):
            if stream[position] == "module" and stream[position + 1] == top:
                break
            position += 1
        else:
            sys.exit(f"scan_description: no module {top} in {path}")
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
            if words[0] in ("input", "output"):
                self._declare_ports(words[0], words[1:])
            elif words[0] in ("inout", "wire", "supply0", "supply1"):
                continue
            elif words[0] == "assign":
                split = words.index("=")
                target = net_name(words[1:split])
                source = net_name(words[split + 1:])
                if target is not None:
                    self.aliases[target] = source
            else:
                self._instance(words)

    def _declare_ports(self, direction, words):
        bits = []
        if words[0] == "[":
            high, low = int(words[1]), int(words[3])
            for name in words[5:]:
                if name != ",":
                    bits += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name for name in words if name != ","]
        self.ports += [(bit, direction) for bit in bits]
        if direction == "input":
            self.inputs.update(bits)

    def _instance(self, words):
        cell, name = words[0], words[1]
        if name == "#":
            sys.exit(f"scan_description: parameterised instance of {cell} not expected")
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


# The trace returns the scan cells from scan output to scan input, each
# with the inversions between its state and the next element toward the
# scan output, and the inversions between the scan input and the first
# cell. A scan flop's QN counts as one.
def trace(netlist, drivers, chain):
    net = netlist.resolve(f"scan_out[{chain}]")
    cells = []
    inversions = 0
    seen = set()
    while True:
        if net is None or net.startswith("const:"):
            return cells, inversions, None, "constant or open net"
        if net in netlist.inputs:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match is None:
                return cells, inversions, None, f"input {net}"
            return cells, inversions, int(match.group(1)), ""
        if net in seen:
            return cells, inversions, None, f"loop at net {net}"
        if net not in drivers:
            return cells, inversions, None, f"net {net} has no driver"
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
            enables = [net_in for net_in in inputs if reaches_port(netlist, drivers, net_in, "test_mode")]
            if len(enables) != 1:
                return cells, inversions, None, f"{cell} {name} is not a test_mode gate"
            net = inputs[1 - inputs.index(enables[0])]
        elif base.startswith("SDFH") and pin == "QN":
            cells.append((name, inversions + 1))
            inversions = 0
            net = netlist.resolve(netlist.instances[name][1].get("SI"))
        else:
            return cells, inversions, None, f"{cell} {name} drives {net}"


# ----------------------------------------------------------------------
# STIL
# ----------------------------------------------------------------------

SHIFT_PERIOD = 5.0
TEST_PINS = ("clk", "rst_n", "test_mode", "scan_en")


def quoted(name):
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def repeat(count, character):
    return f"\\r{count} {character}" if count > 1 else character


def write_stil(path, netlist, chains, source):
    inputs = [name for name, direction in netlist.ports if direction == "input"]
    outputs = [name for name, direction in netlist.ports if direction == "output"]
    scan_inputs = [f"scan_in[{chain}]" for chain in range(len(chains))]
    scan_outputs = [f"scan_out[{chain}]" for chain in range(len(chains))]
    data_inputs = [name for name in inputs if name not in TEST_PINS and name not in scan_inputs]
    data_outputs = [name for name in outputs if name not in scan_outputs]
    capture_inputs = [name for name in inputs if name not in ("clk", "test_mode", "scan_en")]
    missing = [name for name in TEST_PINS + tuple(scan_inputs) if name not in inputs]
    missing += [name for name in scan_outputs if name not in outputs]
    if missing:
        sys.exit(f"scan_description: the netlist lacks the ports {', '.join(missing)}")

    strobe = SHIFT_PERIOD / 4
    rise = SHIFT_PERIOD / 2
    lines = ["STIL 1.0;", "",
             "Header {",
             f'    Title "{netlist.top} scan test protocol";',
             f'    Source "{source}";',
             "}", "",
             "Signals {"]
    for name, direction in netlist.ports:
        kind = "In" if direction == "input" else "Out"
        attribute = " { ScanIn; }" if name in scan_inputs else " { ScanOut; }" if name in scan_outputs else ""
        lines.append(f"    {quoted(name)} {kind};{attribute}" if not attribute else f"    {quoted(name)} {kind}{attribute}")
    lines += ["}", "",
              "SignalGroups {",
              f'    "all_inputs" = {group(inputs)};',
              f'    "all_outputs" = {group(outputs)};',
              f'    "data_inputs" = {group(data_inputs)};',
              f'    "data_outputs" = {group(data_outputs)};',
              f'    "capture_inputs" = {group(capture_inputs)};',
              f'    "scan_inputs" = {group(scan_inputs)} {{ ScanIn; }}',
              f'    "scan_outputs" = {group(scan_outputs)} {{ ScanOut; }}',
              "}", ""]

    # Each chain lists its cells from scan input to scan output, with "!"
    # ahead of a cell whose state is the inverse of the element before it.
    lines.append("ScanStructures {")
    for chain, (cells, head) in enumerate(chains):
        lines += [f'    ScanChain "chain{chain}" {{',
                  f"        ScanLength {len(cells)};",
                  f'        ScanIn "scan_in[{chain}]";',
                  f'        ScanOut "scan_out[{chain}]";',
                  f"        ScanInversion {(head + sum(after for _, after in cells)) % 2};",
                  "        ScanCells"]
        before = head
        for name, after in cells:
            lines.append(f"            {'! ' if before % 2 else ''}{quoted(name)}")
            before = after
        lines[-1] += ";"
        lines += ['        ScanMasterClock "clk";', "    }"]
    lines += ["}", ""]

    # Inputs change at the start of the cycle, outputs are strobed a
    # quarter period later and the clock rises at half period.
    lines.append("Timing {")
    for table in ("shift", "capture"):
        lines += [f'    WaveformTable "{table}" {{',
                  f"        Period '{SHIFT_PERIOD:g}ns';",
                  "        Waveforms {",
                  "            \"all_inputs\" { 01 { '0ns' D/U; } }",
                  f"            \"all_outputs\" {{ LHX {{ '0ns' X; '{strobe:g}ns' L/H/X; }} }}",
                  f"            \"clk\" {{ P {{ '0ns' D; '{rise:g}ns' U; }} }}",
                  "        }",
                  "    }"]
    lines += ["}", ""]

    width_in, width_out = len(scan_inputs), len(scan_outputs)
    lines += ["Procedures {",
              '    "load_unload" {',
              '        W "shift";',
              f'        C {{ "data_inputs" = {repeat(len(data_inputs), 0)}; "rst_n" = 1; "test_mode" = 1; '
              f'"scan_en" = 1; "clk" = 0; "data_outputs" = {repeat(len(data_outputs), "X")}; }}',
              "        Shift {",
              f'            V {{ "scan_inputs" = {repeat(width_in, "#")}; "scan_outputs" = {repeat(width_out, "#")}; '
              '"clk" = P; }',
              "        }",
              "    }",
              '    "capture" {',
              '        W "capture";',
              '        F { "test_mode" = 1; }',
              f'        V {{ "capture_inputs" = {repeat(len(capture_inputs), "#")}; "scan_en" = 0; '
              f'"all_outputs" = {repeat(len(outputs), "#")}; "clk" = P; }}',
              "    }",
              "}", "",
              "MacroDefs {",
              '    "test_setup" {',
              '        W "shift";',
              f'        V {{ "data_inputs" = {repeat(len(data_inputs), 0)}; "scan_inputs" = {repeat(width_in, 0)}; '
              f'"rst_n" = 1; "test_mode" = 1; "scan_en" = 0; "clk" = 0; "all_outputs" = {repeat(len(outputs), "X")}; }}',
              "    }",
              "}"]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the STIL scan description of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("stil")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--top", help="top module, by default the one that no module instantiates")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    outputs = cell_outputs(arguments.models)
    for name, pins in list(outputs.items()):
        if name.endswith("_ASAP7_75t_R"):
            for flavour in ("L", "SL"):
                outputs.setdefault(name[:-1] + flavour, pins)
    top = arguments.top or top_module(arguments.netlist)
    netlist = Netlist(arguments.netlist, top)
    netlist.top = top
    drivers = drivers_of(netlist, outputs)

    chains = []
    faults = []
    print(f"{'chain':>5}  {'cells':>5}  {'inverts':>7}")
    for chain in range(arguments.chains):
        cells, head, source, stop = trace(netlist, drivers, chain)
        if source != chain:
            faults.append(f"chain {chain}: scan_out[{chain}] does not trace back to scan_in[{chain}] "
                          f"({stop or f'it reaches scan_in[{source}]'})")
        cells.reverse()
        chains.append((cells, head))
        inverts = (head + sum(after for _, after in cells)) % 2
        print(f"{chain:>5}  {len(cells):>5}  {inverts:>7}")
    for text in faults:
        print(f"scan_description: FAIL {text}")
    if faults:
        sys.exit(1)

    lengths = [len(cells) for cells, _ in chains]
    write_stil(arguments.stil, netlist, chains, Path(arguments.netlist).name)
    print(f"scan_description: {sum(lengths)} cells, chains of {min(lengths)} to {max(lengths)}, "
          f"written to {arguments.stil}")


if __name__ == "__main__":
    main()
