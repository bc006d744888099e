#!/usr/bin/env python3
"""View cell-name check"""

import gzip
import re
import sys
from pathlib import Path


def fail(message):
    print(f"view_names: FAIL, {message}")
    sys.exit(1)


# Read the arguments
if len(sys.argv) != 3:
    print("usage: view_names.py VIEWS_DIR CELL")
    sys.exit(2)
views = Path(sys.argv[1])
cell = sys.argv[2]
print(f"view_names: every view in {views} must name its cell {cell}")


# Collect the names that one file gives, by pattern
def names_in(path, pattern):
    if not path.exists():
        fail(f"{path} is missing")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return re.findall(pattern, handle.read(), re.MULTILINE)


# Name the top structure of the GDS
def gds_top(path):
    if not path.exists():
        fail(f"{path} is missing")
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout module is missing, so the GDS cannot be read")
    layout = kdb.Layout()
    layout.read(str(path))
    return [top.name for top in layout.top_cells()]


# Check each view
checks = [
    (f"{cell}.lef", lambda p: names_in(p, r"^\s*MACRO\s+(\S+)")),
    (f"{cell}.v", lambda p: names_in(p, r"^\s*module\s+(\w+)")),
    (f"{cell}.gds", gds_top),
]
for corner in ("SS", "TT", "FF"):
    checks.append((f"{cell}.{corner}.lib", lambda p: names_in(p, r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")))
    checks.append((f"{cell}.{corner}.spef", lambda p: names_in(p, r"^\*DESIGN\s+\"?([^\"\s]+)\"?")))
misses = 0
for name, read in checks:
    found = read(views / name)
    if cell not in found:
        print(f"view_names: MISS {name} names {', '.join(found[:4]) or 'no cell'}, not {cell}")
        misses += 1
    elif name.endswith(".gds") and len(found) != 1:
        print(f"view_names: MISS {name} has {len(found)} top structures: {', '.join(found[:4])}")
        misses += 1
    else:
        print(f"view_names: {name} names {cell}")
if misses:
    fail(f"{misses} views do not name {cell}")
print(f"view_names: PASS, {len(checks)} views name {cell}")
