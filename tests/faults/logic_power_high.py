#!/usr/bin/env python3
# ======================================================================
# logic_power_high.py   Instance power with logic over its limit
# ======================================================================

import sys
from pathlib import Path

folder = Path(sys.argv[1] if len(sys.argv) > 1 else "tests/cases/power")
if not (folder / "instances.tsv").is_file():
    sys.exit(f"logic_power_high: no instance table in {folder}")

# The case's table is replaced by one macro view and one register, the
# register drawing 20 mW, so the logic alone is over release 2.1's limit
# whatever the macro group.
rows = [
    ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"),
    ("u_grad0.u_macro", "fakeram7_64x256", "0.003", "0", "0", "0.003"),
    ("u_cost_select.cost_q[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", "0.020", "0", "0", "0.020"),
]
(folder / "instances.tsv").write_text("".join("\t".join(row) + "\n" for row in rows))
