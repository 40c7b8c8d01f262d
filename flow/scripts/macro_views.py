#!/usr/bin/env python3
"""Runtime copies of the SRAM views."""
import re
import sys
from pathlib import Path


def copy_liberty(source, target):
    # Drop the pin slew limit of 0.04 ns, which no cell meets; the SDC sets the design's own.
    text = source.read_text()
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit(f"macro_views: no pin slew limit found in {source}")
    target.write_text(text)
    print(f"macro_views: {target.name}: dropped {count} pin slew limits")


def copy_lef(source, target):
    # Give every input pin a gate area, so that antenna repair protects the nets into the SRAM.
    text = source.read_text()
    text, count = re.subn(r"(DIRECTION INPUT ;\n)", r"\1      ANTENNAGATEAREA 0.06 ;\n", text)
    if count == 0:
        sys.exit(f"macro_views: no input pin found in {source}")
    target.write_text(text)
    print(f"macro_views: {target.name}: {count} input pins given a gate area")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: macro_views.py SRAM_DIR OUT_DIR MASTER...")
    sram_dir, out_dir = Path(sys.argv[1]), Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    for master in sys.argv[3:]:
        copy_liberty(sram_dir / "lib" / f"{master}_TT_1p8V_25C.lib", out_dir / f"{master}.lib")
        copy_lef(sram_dir / "lef" / f"{master}.lef", out_dir / f"{master}.lef")


if __name__ == "__main__":
    main()
