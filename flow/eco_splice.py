#!/usr/bin/env python3
# ======================================================================
# eco_splice.py   Routed ECO nets spliced into the edited DEF
# ======================================================================

import argparse
import os
import re
import sys

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NUMBER = re.compile(r"-?\d+$")


class SpliceError(Exception):
    pass


def fail(message):
    raise SpliceError(message)


# ----------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------

def read_tech(path):
    """Layers in order from the substrate up, and the layers of each via."""
    layers = []
    vias = {}
    via = None
    with open(path, encoding="latin-1") as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if via is None and words[0] == "LAYER" and len(words) == 2:
                layers.append(words[1])
            elif words[0] == "VIA" and len(words) >= 2 and via is None:
                via = words[1]
                vias[via] = set()
            elif via is not None and words[0] == "LAYER":
                vias[via].add(words[1].rstrip(";"))
            elif via is not None and words[0] == "END" and words[1:] == [via]:
                via = None
    if not layers:
        fail(f"{path}: no layers")
    return layers, vias


# ----------------------------------------------------------------------
# DEF sections and nets
# ----------------------------------------------------------------------

def section(lines, name, required=True):
    """Index of the header line and of the END line of a section."""
    head = None
    for index, line in enumerate(lines):
        if head is None and line.startswith(name + " "):
            head = index
        elif head is not None and line.rstrip("\r\n") == "END " + name:
            return head, index
    if required:
        fail(f"no {name} section")
    return None


def entries(lines, head, end, name):
    """Entries of a section by their DEF name, as line ranges."""
    declared = int(lines[head].split()[1])
    found = {}
    start = None
    for index in range(head + 1, end):
        text = lines[index].strip()
        if start is None:
            if not text.startswith("- "):
                fail(f"{name}: line {index + 1} lies outside an entry")
            start = index
        if text.endswith(";"):
            key = lines[start].split()[1]
            if key in found:
                fail(f"{name}: {key} appears twice")
            found[key] = (start, index + 1)
            start = None
    if start is not None:
        fail(f"{name}: entry at line {start + 1} has no end")
    if len(found) != declared:
        fail(f"{name}: {len(found)} entries where the header gives {declared}")
    return found


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_names(found):
    """DEF names by their own spelling and, where unique, without escapes."""
    names = dict((key, key) for key in found)
    plain = {}
    for key in found:
        plain.setdefault(unescape(key), []).append(key)
    for name, keys in plain.items():
        if name not in names and len(keys) == 1:
            names[name] = keys[0]
    return names


def split_net(lines, first, last, where):
    """Connections and properties ahead of the wiring, and the wiring lines."""
    head = []
    wiring = []
    for index in range(first, last):
        text = lines[index].strip()
        words = text.split()
        if wiring or (len(words) > 1 and words[0] == "+" and words[1] in WIRING):
            wiring.append(lines[index])
        elif any(word in WIRING for word in words):
            fail(f"{where}: wiring that does not open a line at line {index + 1}")
        else:
            head.extend(words)
    if head[-1] == ";":
        head.pop()
    elif head[-1].endswith(";"):
        head[-1] = head[-1][:-1]
    return head, wiring


def wiring_uses(wiring, where):
    """Layers and vias of a net's wiring; anything unforeseen stops."""
    words = " ".join(line.strip() for line in wiring).split()
    if not words or words[-1] != ";":
        if words and words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            words.append(";")
        else:
            fail(f"{where}: wiring does not end in ;")
    words.pop()
    layers = set()
    vias = set()
    index = 0
    expect_layer = False
    while index < len(words):
        word = words[index]
        if word == "+":
            if index + 1 >= len(words) or words[index + 1] not in WIRING:
                fail(f"{where}: property '{' '.join(words[index:index + 2])}' inside the wiring")
            index += 2
            expect_layer = True
            continue
        if word == "NEW":
            index += 1
            expect_layer = True
            continue
        if expect_layer:
            layers.add(word)
            expect_layer = False
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            inside = words[index + 1:close]
            if len(inside) not in (2, 3) or not all(NUMBER.match(w) or w == "*" for w in inside):
                fail(f"{where}: point ( {' '.join(inside)} )")
            index = close + 1
            continue
        if word == "RECT":
            inside = words[index + 1:index + 7]
            if len(inside) != 6 or inside[0] != "(" or inside[5] != ")" \
                    or not all(NUMBER.match(w) for w in inside[1:5]):
                fail(f"{where}: patch RECT {' '.join(inside)}")
            index += 7
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if word in ("TAPER", "VIRTUAL"):
            index += 1
            continue
        if NUMBER.match(word) or word in (")", "*", ";"):
            fail(f"{where}: stray '{word}' in the wiring")
        vias.add(word)
        index += 1
        if index < len(words) and words[index] in ORIENTS:
            index += 1
    return layers, vias


def def_vias(lines):
    """Text and layers of each via defined in the VIAS section."""
    bounds = section(lines, "VIAS", required=False)
    if bounds is None:
        return None, {}
    found = entries(lines, bounds[0], bounds[1], "VIAS")
    vias = {}
    for name, (first, last) in found.items():
        text = "".join(lines[first:last])
        words = text.split()
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word == "RECT" or word == "POLYGON":
                layers.add(words[index + 1])
        if not layers:
            fail(f"VIAS: no layers in {name}")
        vias[name] = (text, layers)
    return bounds, vias


# ----------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------

def splice(arguments):
    layers, tech_vias = read_tech(arguments.lef)
    if arguments.top_layer not in layers:
        fail(f"{arguments.lef}: no layer {arguments.top_layer}")
    allowed = set(layers[:layers.index(arguments.top_layer) + 1])

    with open(arguments.nets, encoding="latin-1") as listing:
        wanted = [line.strip() for line in listing if line.strip()]
    if not wanted:
        fail(f"{arguments.nets}: no nets")
    if len(set(wanted)) != len(wanted):
        fail(f"{arguments.nets}: a net is listed twice")

    with open(arguments.edited, encoding="latin-1", newline="") as edited_file:
        edited = edited_file.readlines()
    with open(arguments.routed, encoding="latin-1", newline="") as routed_file:
        routed = routed_file.readlines()

    edited_nets = entries(edited, *section(edited, "NETS"), "edited NETS")
    routed_nets = entries(routed, *section(routed, "NETS"), "routed NETS")
    edited_names = net_names(edited_nets)
    routed_names = net_names(routed_nets)
    edited_via_bounds, edited_vias = def_vias(edited)
    _, routed_vias = def_vias(routed)

    replacements = {}
    new_vias = {}
    for name in wanted:
        if name not in edited_names:
            fail(f"net {name} is not in the edited DEF")
        if name not in routed_names:
            fail(f"net {name} is not in the routed DEF")
        entry_first, entry_last = edited_nets[edited_names[name]]
        head, wiring = split_net(edited, entry_first, entry_last, f"edited {name}")
        if wiring:
            fail(f"net {name} already has wiring in the edited DEF")
        first, last = routed_nets[routed_names[name]]
        routed_head, routed_wiring = split_net(routed, first, last, f"routed {name}")
        if routed_head != head:
            fail(f"net {name} has other pins or properties in the routed DEF")
        if not routed_wiring:
            fail(f"net {name} has no wiring in the routed DEF")

        used_layers, used_vias = wiring_uses(routed_wiring, f"routed {name}")
        above = used_layers - allowed
        if above:
            fail(f"net {name} has wiring on {' '.join(sorted(above))}")
        for via in sorted(used_vias):
            if via in tech_vias:
                via_layers = tech_vias[via]
            elif via in routed_vias:
                text, via_layers = routed_vias[via]
                if via in edited_vias:
                    if edited_vias[via][0] != text:
                        fail(f"via {via} differs between the edited and the routed DEF")
                else:
                    new_vias[via] = text
            else:
                fail(f"net {name} uses via {via}, which neither DEF nor LEF defines")
            if not via_layers or via_layers - allowed:
                fail(f"net {name} uses via {via} on {' '.join(sorted(via_layers - allowed))}")

        # The entry keeps its own lines and gains the routed wiring
        # ahead of its closing semicolon.
        closing = edited[entry_last - 1]
        ending = closing[len(closing.rstrip("\r\n")):]
        text = closing.rstrip("\r\n")
        if not text.endswith(" ;"):
            fail(f"edited {name}: entry does not close with ' ;'")
        replacements[entry_first] = (
            entry_last,
            edited[entry_first:entry_last - 1] + [text[:-2] + ending] + routed_wiring)

    output = []
    index = 0
    while index < len(edited):
        if index in replacements:
            last, lines = replacements[index]
            output.extend(lines)
            index = last
            continue
        if new_vias and edited_via_bounds and index == edited_via_bounds[0]:
            count = int(edited[index].split()[1]) + len(new_vias)
            ending = edited[index][len(edited[index].rstrip("\r\n")):]
            output.append(f"VIAS {count} ;{ending}")
            index += 1
            continue
        if new_vias and edited_via_bounds and index == edited_via_bounds[1]:
            output.extend(new_vias[via] for via in sorted(new_vias))
        if new_vias and not edited_via_bounds and \
                re.match(r"(STYLES|NONDEFAULTRULES|REGIONS|COMPONENTMASKSHIFT|COMPONENTS) ", edited[index]):
            output.append(f"VIAS {len(new_vias)} ;\n")
            output.extend(new_vias[via] for via in sorted(new_vias))
            output.append("END VIAS\n")
            edited_via_bounds = (-1, -1)
        output.append(edited[index])
        index += 1

    with open(arguments.output, "w", encoding="latin-1", newline="") as out:
        out.writelines(output)
    print(f"eco_splice: {len(replacements)} nets spliced, {len(new_vias)} vias added, "
          f"wrote {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description="Splice routed ECO nets into the edited DEF.")
    parser.add_argument("edited", help="edited DEF, listed nets without wiring")
    parser.add_argument("routed", help="DEF of the scratch routing session")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output", help="spliced DEF")
    parser.add_argument("--lef", default=os.environ.get("TECH_LEF"),
                        help="technology LEF, by default $TECH_LEF")
    parser.add_argument("--top-layer", default=os.environ.get("ECO_ROUTE_TOP_LAYER", "M5"),
                        help="highest metal of the change, by default $ECO_ROUTE_TOP_LAYER or M5")
    arguments = parser.parse_args()
    try:
        if not arguments.lef:
            fail("no technology LEF: give --lef or set TECH_LEF")
        splice(arguments)
    except (SpliceError, OSError, ValueError, IndexError) as error:
        print(f"eco_splice: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
