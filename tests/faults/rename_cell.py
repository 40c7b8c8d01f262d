#!/usr/bin/env python3
"""Deliberate test bug: move one register of a netlist into a unit that the design does not have."""
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1])
text = netlist.read_text()
match = re.search(r"^(\s+sky130_fd_sc_hd__\S+\s+)\\u_input\.", text, re.M)
if not match:
    sys.exit(f"rename_cell: no u_input cell in {netlist}")
text = text[:match.start()] + match.group(1) + "\\u_spare." + text[match.end():]
netlist.write_text(text)
print(f"rename_cell: one u_input cell of {netlist} renamed into u_spare")
