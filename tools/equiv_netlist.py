# ----------------------------------------------------------------------
# equiv_netlist.py   Candidate netlist for eqcheck, ports removed
# ----------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
removed = sys.argv[3:]

with open(source) as handle:
    text = handle.read()

# Tap, fill and decap cells have no function and no Liberty view.
physical = r"(TAPCELL|FILLER|FILLCELL|DECAP)\w*"
text = re.sub(r"^\s*" + physical + r"\s+\S+\s*\(.*?\);\s*$\n?", "", text,
              flags=re.M | re.S)

# Each removed output becomes a wire, so its drivers stay legal.
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, flags=re.S)
ports = [word.strip() for word in header.group(1).split(",")]
kept = [port for port in ports if port not in removed]
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

for port in removed:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)"
                             + re.escape(port) + r"\s*;", flags=re.M)
    if re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;",
                 text, flags=re.M):
        text = declaration.sub("", text)
    else:
        text = declaration.sub(r"\1wire\2" + port + ";", text)

with open(target, "w") as handle:
    handle.write(text)
