#!/usr/bin/env python3
# ======================================================================
# pair_cost_off.py   Expected cost of pair 3 one too high
# ======================================================================

import os
import re
import sys
from pathlib import Path

# The eight-lane testbench reads a run's case from x8/ where one stands
level = os.environ.get("DESIGN", "motion_search")
own = Path("tests/cases/x8/workload.hex")
default = own if level == "motion_search_x8" and own.is_file() else Path("tests/cases/workload.hex")
case = Path(sys.argv[1] if len(sys.argv) > 1 else default)

# Pair items are stream 5, kind 0. Only the cost monitor reads them, so
# the ports show nothing of the change.
PAIR = re.compile(r"^(50.{5}3.{3})([0-9A-F]{7})$", re.M)


def raise_cost(match):
    return f"{match.group(1)}{int(match.group(2), 16) + 1:07X}"


text, count = PAIR.subn(raise_cost, case.read_text())
if count == 0:
    sys.exit("pair_cost_off: no cost of pair 3 in the workload")
case.write_text(text)
