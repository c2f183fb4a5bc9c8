#!/usr/bin/env python3
# ======================================================================
# flow_clause_cost.py   Expected cost of check block A one too high
# ======================================================================

# Deliberate test bug: the flow-clause bench must fail on it.

import os
import re
import sys
from pathlib import Path

level = os.environ.get("DESIGN", "motion_search")
folder = Path("tests/cases/flow_clause") / ("x8" if level == "motion_search_x8" else "")
case = Path(sys.argv[1]) if len(sys.argv) > 1 else folder / "flow_clause.hex"

# Result lines are kind 4, and block A carries tag 000A.
RESULT = re.compile(r"^(4[0-9A-F]*8000A[0-9A-F]{4})([0-9A-F]{7})$", re.M)


def raise_cost(match):
    return f"{match.group(1)}{int(match.group(2), 16) + 1:07X}"


text, count = RESULT.subn(raise_cost, case.read_text())
if count != 1:
    sys.exit(f"flow_clause_cost: {count} results of block A in {case}, not 1")
case.write_text(text)
