#!/usr/bin/env python3
# ======================================================================
# open_read_bit.py   One open read-data bit of a gradient macro
# ======================================================================

import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/motion_search/eco/motion_search.v")
text = netlist.read_text()

# Bit 0 of u_grad0's read data goes to a net of its own, so the logic
# behind it reads an undriven net.
macro = re.search(r"^\s*fakeram7_64x256 \\u_grad0\.u_macro\s+\(\.rd_out\(\{(.*?)\}\)", text, re.S | re.M)
if macro is None:
    sys.exit("open_read_bit: no u_grad0.u_macro with its read data")
bits = macro.group(1).split(",")
bits[-1] = re.sub(r"\S+(\s*)$", r"open_read_bit\1", bits[-1])
text = text[:macro.start(1)] + ",".join(bits) + text[macro.end(1):]
text = text[:macro.start()] + " wire open_read_bit;\n" + text[macro.start():]
netlist.write_text(text)
