#!/usr/bin/env python3
# ======================================================================
# eco_nets_def.py   DEF of a change's routed nets alone, for a picture
# ======================================================================

"""Usage: eco_nets_def.py FULL.def NETS.txt OUT.def

Copies the DEF with its NETS section cut to the nets listed (one a line)
and its SPECIALNETS section empty, so that a picture shows the cells and
the wires of the change only. Exits 1 when a listed net is missing."""

import re
import sys

full, listed, out = sys.argv[1:4]
names = {line.strip() for line in open(listed) if line.strip()}
found = set()
lines = []
section = None
keep = False
for line in open(full):
    if re.match(r"^(SPECIALNETS|NETS) \d+ ;", line):
        section = line.split()[0]
        lines.append(f"{section} {{count}} ;\n" if section == "NETS" else "SPECIALNETS 0 ;\n")
        continue
    if section and line.startswith("END " + section):
        section = None
        lines.append(line)
        continue
    if section == "SPECIALNETS":
        continue
    if section == "NETS":
        start = re.match(r"^\s*- (\S+)", line)
        if start:
            name = start.group(1)
            keep = name in names or name.replace("\\", "") in names
            if keep:
                found.add(name.replace("\\", ""))
        if keep:
            lines.append(line)
        continue
    lines.append(line)

missing = {name.replace("\\", "") for name in names} - found
if missing:
    sys.exit(f"eco_nets_def: {len(missing)} listed nets missing, first {sorted(missing)[0]}")
text = "".join(lines).replace("NETS {count} ;", f"NETS {len(found)} ;")
open(out, "w").write(text)
print(f"eco_nets_def: {len(found)} nets kept")
