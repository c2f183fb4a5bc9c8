#!/usr/bin/env python3
# ======================================================================
# unlisted_macro.py   A macro view without a power figure
# ======================================================================

# Deliberate test bug. The reference bank of the derivative's small
# instance table becomes the four-lane 256x128 macro, which the
# derivative's limits give no figure, so its power would drop out of the
# total.

import sys
from pathlib import Path

folder = Path(sys.argv[1] if len(sys.argv) > 1 else "tests/cases/power_x8")
table = folder / "instances.tsv"
if not table.is_file():
    sys.exit(f"unlisted_macro: no instance table in {folder}")

text = table.read_text()
bank = "u_ref0_tile0_even.u_macro\tfakeram7_256x256\t"
if bank not in text:
    sys.exit(f"unlisted_macro: no 256x256 reference bank in {table}")
table.write_text(text.replace(bank, "u_ref0_tile0_even.u_macro\tfakeram_256x128\t"))
