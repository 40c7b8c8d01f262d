#!/usr/bin/env python3
"""Deliberate test bug: take one name off a list file, or add one."""
import sys
from pathlib import Path

path, action, name = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
names = path.read_text().splitlines()
if action == "drop" and name in names:
    names.remove(name)
elif action == "add" and name not in names:
    names.append(name)
else:
    sys.exit(f"edit_list: cannot {action} {name} in {path}")
path.write_text("".join(item + "\n" for item in names))
print(f"edit_list: {name} {'taken off' if action == 'drop' else 'added to'} {path}")
