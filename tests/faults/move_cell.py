#!/usr/bin/env python3
"""Deliberate test bug: move the first placed logic cell of a DEF along its row."""
import re
import sys
from pathlib import Path

layout, distance = Path(sys.argv[1]), float(sys.argv[2])
text = layout.read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
width = re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \) ;", text, re.M)
cell = re.search(r"^    - (_\d+_) (\S+) \+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M)
if not (units and width and cell):
    sys.exit(f"move_cell: {layout} has no units, die or placed logic cell")

# Move towards the middle of the die, so the cell stays inside it
step = round(distance * int(units.group(1)))
x = int(cell.group(3))
x = x + step if x < int(width.group(1)) // 2 else x - step
moved = f"    - {cell.group(1)} {cell.group(2)} + PLACED ( {x} {cell.group(4)} )"
layout.write_text(text[:cell.start()] + moved + text[cell.end():])
print(f"move_cell: {cell.group(1)} moved by {distance} um in {layout}")
