#!/usr/bin/env python3
# ======================================================================
# open_read_bit.py   One open read-data bit of a gradient macro
# ======================================================================

import os
import re
import sys
from pathlib import Path

level = os.environ.get("DESIGN", "motion_search")
netlist = Path(sys.argv[1] if len(sys.argv) > 1 else f"build/{level}/eco/{level}.v")
text = netlist.read_text()

# The derivative splits each gradient buffer into a low and a high macro
wrapper = {"motion_search": "u_grad0", "motion_search_x8": "u_grad0_low"}.get(level)
if wrapper is None:
    sys.exit(f"open_read_bit: no gradient macro known for {level}")

# Bit 0 of the macro's read data goes to a net of its own, so the logic
# behind it reads an undriven net.
macro = re.search(rf"^\s*fakeram7_64x256 \\{wrapper}\.u_macro\s+\(\.rd_out\(\{{(.*?)\}}\)", text, re.S | re.M)
if macro is None:
    sys.exit(f"open_read_bit: no {wrapper}.u_macro with its read data")
bits = macro.group(1).split(",")
bits[-1] = re.sub(r"\S+(\s*)$", r"open_read_bit\1", bits[-1])
text = text[:macro.start(1)] + ",".join(bits) + text[macro.end(1):]
text = text[:macro.start()] + " wire open_read_bit;\n" + text[macro.start():]
netlist.write_text(text)
