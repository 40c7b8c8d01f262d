#!/usr/bin/env python3
"""Deliberate test bug: add one placed cell of a given master to a DEF."""
import re
import sys
from pathlib import Path

layout, master = Path(sys.argv[1]), sys.argv[2]
text = layout.read_text()
match = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
if not match:
    sys.exit(f"plant_cell: {layout} has no COMPONENTS")
count = int(match.group(1))
planted = f"COMPONENTS {count + 1} ;\n    - planted_fault {master} + PLACED ( 100000 100640 ) N ;"
layout.write_text(text[:match.start()] + planted + text[match.end():])
print(f"plant_cell: planted_fault {master} added to {layout}")
