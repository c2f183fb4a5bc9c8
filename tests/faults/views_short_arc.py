#!/usr/bin/env python3
# ======================================================================
# views_short_arc.py   Fault: one arc of the slow model cut short
# ======================================================================

# Deliberate test bug. The late clock to ref_ready arc of the built slow
# timing model loses a sixth of its delay, which leaves the port budgets
# met, so only the comparison with the flat netlist can catch it. Up to
# release 2.1 the fault cut the rst_n to ref_ready arc, which release 2.2
# no longer has.

import os
import re
import sys
from pathlib import Path

LEVEL = os.environ.get("DESIGN", "motion_search")
MODEL = Path(f"build/{LEVEL}/views/{LEVEL}_slow.lib")
PIN = "ref_ready"
RELATED = "clk"
FACTOR = 5 / 6


def fail(text):
    sys.exit(f"views_short_arc: FAIL {text}")


def shorten(match):
    values = [float(value) * FACTOR for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.2f}" for value in values) + '"'


path = Path(sys.argv[1]) if len(sys.argv) > 1 else MODEL
if not path.is_file():
    fail(f"no model at {path}")
text = path.read_text()

# Timing groups of the pin, up to the next pin
start = text.find(f'pin("{PIN}")')
if start < 0:
    fail(f"no pin {PIN} in {path}")
end = text.find("pin(", start + 1)
end = len(text) if end < 0 else end
body = text[start:end]

# Late group of the arc: the early one carries an sdf_cond
for group in re.finditer(r"timing\(\) \{.*?\n      \}", body, re.S):
    arc = group.group(0)
    if f'related_pin : "{RELATED}"' in arc and "sdf_cond" not in arc:
        break
else:
    fail(f"no late arc from {RELATED} to {PIN} in {path}")

short = arc
for table in ("cell_rise", "cell_fall"):
    found = re.search(rf"{table}\([^)]*\) \{{(.*?)\}}", short, re.S)
    if not found:
        fail(f"no {table} table in the arc from {RELATED} to {PIN}")
    rows = re.sub(r'(\s*(?:values\()?")([^"]*)"', shorten, found.group(1))
    short = short[:found.start(1)] + rows + short[found.end(1):]

first = re.search(r'values\("([-0-9.]+)', arc).group(1)
cut = re.search(r'values\("([-0-9.]+)', short).group(1)
at = start + group.start()
path.write_text(text[:at] + short + text[at + len(arc):])
print(f"views_short_arc: {RELATED} to {PIN} in {path.name} cut from {first} to {cut} ps")
