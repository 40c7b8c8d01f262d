#!/usr/bin/env python3
"""Deliberate test bug: replace the first occurrence of a text in a file."""
import sys
from pathlib import Path

path, old, new = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
text = path.read_text()
if old not in text:
    sys.exit(f"edit_text: '{old}' is not in {path}")
path.write_text(text.replace(old, new, 1))
print(f"edit_text: '{old}' replaced by '{new}' in {path}")
