#!/usr/bin/env python3
"""Deliberate test bug: stretch the die of a DEF to 3:1."""
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1])
text = layout.read_text()
pattern = r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;"
match = re.search(pattern, text)
if not match:
    sys.exit(f"stretch_die: {layout} has no DIEAREA")
x0, y0, x1, y1 = (int(value) for value in match.groups())
text = text[:match.start()] + f"DIEAREA ( {x0} {y0} ) ( {x0 + 3 * (y1 - y0)} {y1} ) ;" + text[match.end():]
layout.write_text(text)
print(f"stretch_die: die of {layout} stretched from {x1 - x0} to {3 * (y1 - y0)} units wide, three times its height")
