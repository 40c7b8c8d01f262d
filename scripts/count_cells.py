#!/usr/bin/env python3
"""Logic cell count of a synthesised netlist."""
import re
import sys
from collections import Counter

# Buffers and ties are left out of the count, as the sign-off size check leaves them out.
SKIPPED = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|conb|tap|fill|decap)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: count_cells.py NETLIST")
    cells = Counter()
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = re.match(r"\s*(sky130_\w+)\s+\S+\s*\(", line)
            if match:
                cells[match.group(1)] += 1
    if not cells:
        sys.exit(f"count_cells: no cells found in {sys.argv[1]}")
    macros = sum(count for name, count in cells.items() if name.startswith("sky130_sram"))
    skipped = sum(count for name, count in cells.items() if SKIPPED.match(name))
    total = sum(cells.values())
    flops = sum(count for name, count in cells.items() if re.search(r"__s?e?df", name))
    print(f"logic_cells {total - skipped - macros} all_cells {total} buffers_and_ties {skipped} "
          f"flops {flops} macros {macros}")


if __name__ == "__main__":
    main()
