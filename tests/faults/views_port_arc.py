#!/usr/bin/env python3
# ======================================================================
# views_port_arc.py   Fault: a combinational port arc in the slow model
# ======================================================================

# Deliberate test bug. The built slow timing model gets an arc from the
# res_ready input to the res_valid output, a copy of the late clock arc
# of res_valid made combinational, as if the result valid were gated by
# the ready at the port.

import os
import re
import sys
from pathlib import Path

LEVEL = os.environ.get("DESIGN", "motion_search")
MODEL = Path(f"build/{LEVEL}/views/{LEVEL}_slow.lib")
PIN = "res_valid"
RELATED = "res_ready"


def fail(text):
    sys.exit(f"views_port_arc: FAIL {text}")


path = Path(sys.argv[1]) if len(sys.argv) > 1 else MODEL
if not path.is_file():
    fail(f"no model at {path}")
text = path.read_text()
if f'pin("{RELATED}")' not in text:
    fail(f"no pin {RELATED} in {path}")

# Timing groups of the pin, up to the next pin
start = text.find(f'pin("{PIN}")')
if start < 0:
    fail(f"no pin {PIN} in {path}")
end = text.find("pin(", start + 1)
end = len(text) if end < 0 else end
body = text[start:end]

# Late clock arc: the early one carries an sdf_cond
for group in re.finditer(r"( *)timing\(\) \{.*?\n\1\}\n", body, re.S):
    arc = group.group(0)
    if 'related_pin : "clk"' in arc and "rising_edge" in arc and "sdf_cond" not in arc:
        break
else:
    fail(f"no late clock arc of {PIN} in {path}")

added = arc.replace('related_pin : "clk"', f'related_pin : "{RELATED}"')
added = added.replace("timing_type : rising_edge", "timing_type : combinational")
at = start + group.end()
path.write_text(text[:at] + added + text[at:])
print(f"views_port_arc: combinational arc from {RELATED} to {PIN} added to {path.name}")
