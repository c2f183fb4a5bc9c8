#!/usr/bin/env python3
# ======================================================================
# res_valid_unreset.py   res_valid register without its reset
# ======================================================================

import os
import re
import sys
from pathlib import Path

level = os.environ.get("DESIGN", "motion_search")
netlist = Path(sys.argv[1] if len(sys.argv) > 1 else f"build/{level}/eco/{level}.v")
text = netlist.read_text()

# The register drives res_valid through repair inverters. Its D pin is
# looped back to its QN, so no cycle of reset can make it known.
cell = re.search(r"\\u_cost_select\.out_valid_q\S*\s+\((.*?)\);", text, re.S)
if cell is None:
    sys.exit("res_valid_unreset: no u_cost_select.out_valid_q register")
output = re.search(r"\.QN\(([^)]*)\)", cell.group(1)).group(1)
pins = re.sub(r"\.D\([^)]*\)", f".D({output})", cell.group(1))
netlist.write_text(text[:cell.start(1)] + pins + text[cell.end(1):])
