#!/usr/bin/env python3
"""Deliberate test bug: widen the die of a DEF by one site."""
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1])
text = layout.read_text()
pattern = r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;"
match = re.search(pattern, text)
if not match:
    sys.exit(f"grow_die: {layout} has no DIEAREA")
x0, y0, x1, y1 = (int(value) for value in match.groups())
text = text[:match.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1 + 460} {y1} ) ;" + text[match.end():]
layout.write_text(text)
print(f"grow_die: die of {layout} widened by 0.46 um")
