#!/usr/bin/env python3
# ======================================================================
# scan_chains.py   Scan chains of the STIL description for the shift bench
# ======================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"[^"]*"|//[^\n]*|/\*.*?\*/|[{};!]|[^\s{};!"]+', re.S)
FIELDS = ("ScanLength", "ScanIn", "ScanOut", "ScanInversion", "ScanCells")


def fail(text):
    sys.exit(f"scan_chains: FAIL {text}")


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("//", "/*")):
            yield token


def unquoted(token):
    return token[1:-1] if token.startswith('"') else token


# ----------------------------------------------------------------------
# ScanStructures of the description
# ----------------------------------------------------------------------

def scan_structures(path):
    stream = list(tokens(Path(path).read_text()))
    if stream[:3] != ["STIL", "1.0", ";"]:
        fail(f"{path} does not begin with STIL 1.0;")
    try:
        start = stream.index("ScanStructures")
    except ValueError:
        fail(f"{path} has no ScanStructures block")
    if stream[start + 1] != "{":
        fail("ScanStructures is not followed by {")

    chains = {}
    position = start + 2
    while stream[position] != "}":
        if stream[position] != "ScanChain" or stream[position + 2] != "{":
            fail(f"unexpected {stream[position]} in ScanStructures")
        name = unquoted(stream[position + 1])
        chain = {}
        position += 3
        while stream[position] != "}":
            field = stream[position]
            end = stream.index(";", position)
            words = stream[position + 1:end]
            if field in chain:
                fail(f"{name}: {field} given twice")
            if field == "ScanCells":
                cells, invert = [], False
                for word in words:
                    if word == "!":
                        invert = True
                    else:
                        cells.append((unquoted(word), invert))
                        invert = False
                chain[field] = cells
            elif field in ("ScanLength", "ScanInversion") and len(words) == 1 and words[0].isdigit():
                chain[field] = int(words[0])
            elif field in ("ScanIn", "ScanOut", "ScanMasterClock") and len(words) == 1:
                chain[field] = unquoted(words[0])
            else:
                fail(f"{name}: cannot read {field} {' '.join(words[:4])}")
            position = end + 1
        missing = [field for field in FIELDS if field not in chain]
        if missing:
            fail(f"{name} lacks {', '.join(missing)}")
        chains[name] = chain
        position += 1
    return chains


# ----------------------------------------------------------------------
# Package and cell probe for the shift bench
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chains of a STIL description for the shift bench")
    parser.add_argument("stil")
    parser.add_argument("package")
    parser.add_argument("probe")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--balance", type=float, default=0.02,
                        help="largest difference of chain lengths as a share of the longest")
    parser.add_argument("--list", help="file for the cells of every chain")
    arguments = parser.parse_args()

    by_output = {}
    for name, chain in scan_structures(arguments.stil).items():
        match = re.fullmatch(r"scan_out\[(\d+)\]", chain["ScanOut"])
        source = re.fullmatch(r"scan_in\[(\d+)\]", chain["ScanIn"])
        if match is None or source is None:
            fail(f"{name} runs from {chain['ScanIn']} to {chain['ScanOut']}, not between scan ports")
        if int(match.group(1)) in by_output:
            fail(f"two chains end at {chain['ScanOut']}")
        if len(chain["ScanCells"]) != chain["ScanLength"]:
            fail(f"{name} has ScanLength {chain['ScanLength']} and {len(chain['ScanCells'])} ScanCells")
        if chain["ScanInversion"] not in (0, 1):
            fail(f"{name} has ScanInversion {chain['ScanInversion']}")
        chain["source"] = int(source.group(1))
        by_output[int(match.group(1))] = chain
    if sorted(by_output) != list(range(arguments.chains)):
        fail(f"the chains end at scan_out {sorted(by_output)}, not at all of 0 to {arguments.chains - 1}")

    lengths, inverts, sources, offsets = [], [], [], []
    parity, probes, listing = [], [], []
    print(f"{'chain':>5}  {'cells':>5}  {'inverts':>7}  starts at")
    for index in range(arguments.chains):
        chain = by_output[index]
        offsets.append(len(parity))
        inverted = 0
        for position, (cell, invert) in enumerate(chain["ScanCells"]):
            inverted ^= invert
            parity.append(inverted)
            probes.append(f"  assign state[{len(probes)}] = ~scan_shift_tb.dut.\\{cell} .QN;")
            listing.append(f"{index} {position} {cell}")
        lengths.append(chain["ScanLength"])
        inverts.append(chain["ScanInversion"])
        sources.append(chain["source"])
        print(f"{index:>5}  {lengths[-1]:>5}  {inverts[-1]:>7}  {chain['ScanIn']}")
    print(f"scan_chains: {sum(lengths)} cells, chains of {min(lengths)} to {max(lengths)}")
    spread = max(lengths) - min(lengths)
    if spread > arguments.balance * max(lengths):
        fail(f"chains of {min(lengths)} to {max(lengths)} cells differ by {100 * spread / max(lengths):.2f}%, "
             f"more than {100 * arguments.balance:g}%")
    print(f"scan_chains: lengths within {100 * spread / max(lengths):.2f}% of the longest, "
          f"balanced within {100 * arguments.balance:g}%")

    def values(items):
        return ", ".join(str(int(item)) for item in items)

    Path(arguments.package).write_text(
        "package scan_chain;\n"
        f"  localparam int CHAINS = {arguments.chains};\n"
        f"  localparam int CELLS = {len(parity)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{values(lengths)}}};\n"
        f"  localparam bit INVERT [CHAINS] = '{{{values(inverts)}}};\n"
        f"  localparam int SOURCE [CHAINS] = '{{{values(sources)}}};\n"
        f"  localparam int OFFSET [CHAINS] = '{{{values(offsets)}}};\n"
        f"  localparam bit PARITY [CELLS] = '{{{values(parity)}}};\n"
        "endpackage\n")

    # The state of every scan cell, read through its QN pin
    Path(arguments.probe).write_text(
        "module scan_cell_probe;\n"
        "  import scan_chain::*;\n"
        "  logic state [CELLS];\n"
        + "\n".join(probes) + "\n"
        "endmodule\n")
    if arguments.list:
        Path(arguments.list).write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
