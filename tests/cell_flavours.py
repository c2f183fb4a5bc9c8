#!/usr/bin/env python3
# ======================================================================
# cell_flavours.py   LVT and SLVT cells as wrappers of the RVT models
# ======================================================================

import re
import sys
from pathlib import Path

HEADER = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def cells(text):
    for match in HEADER.finditer(text):
        end = text.index("endmodule", match.end())
        body = text[match.end():end]
        ports = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
        directions = {}
        for kind, names in DECLARATION.findall(body):
            for name in names.split(","):
                directions[name.strip()] = kind
        yield match.group(1), [(name, directions[name]) for name in ports]


def wrapper(base, flavour, ports):
    names = ", ".join(name for name, _ in ports)
    lines = [f"module {base}_ASAP7_75t_{flavour} ({names});"]
    lines += [f"  {kind} {name};" for name, kind in ports]
    if ports:
        connections = ", ".join(f".{name}({name})" for name, _ in ports)
        lines.append(f"  {base}_ASAP7_75t_R u_cell ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_flavours.py OUTPUT MODEL_FILE...")
    output = Path(sys.argv[1])
    seen = set()
    blocks = []
    for path in sys.argv[2:]:
        for base, ports in cells(Path(path).read_text()):
            if base in seen:
                continue
            seen.add(base)
            for flavour in ("L", "SL"):
                blocks.append(wrapper(base, flavour, ports))
    output.write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(blocks) + "\n")
    print(f"cell_flavours: {len(seen)} cells in two flavours written to {output}")


if __name__ == "__main__":
    main()
