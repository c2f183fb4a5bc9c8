#!/usr/bin/env python3
# ======================================================================
# move_spare_cluster.py   Fault: one spare cluster moved in the DEF
# ======================================================================

# Deliberate test bug. Every cell of the first spare cluster in the final
# DEF moves 60 um east, which no legal placement would do.

import os
import re
import sys
from pathlib import Path

level = os.environ.get("DESIGN", "motion_search")
DEF = Path(sys.argv[1] if len(sys.argv) > 1 else f"build/{level}/eco/{level}.def")
SHIFT = 60480

lines = DEF.read_text().splitlines(keepends=True)
pattern = re.compile(r"^\s*- (spare_\d+_\d+)_\S+ \S+ \+ PLACED \( (\d+) (\d+) \)")
cluster = None
moved = 0
for index, line in enumerate(lines):
    match = pattern.match(line)
    if not match:
        continue
    cluster = cluster or match.group(1)
    if match.group(1) != cluster:
        continue
    x = int(match.group(2)) + SHIFT
    lines[index] = line[:match.start(2)] + f"{x} {match.group(3)}" + line[match.end(3):]
    moved += 1

if moved == 0:
    sys.exit(f"move_spare_cluster: no spare cell placed in {DEF}")
DEF.write_text("".join(lines))
print(f"move_spare_cluster: {moved} cells of {cluster} moved")
