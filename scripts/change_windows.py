#!/usr/bin/env python3
"""Windows of a metal change and the sign-off DRC draws that covered them."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as kdb

WINDOW_UM = 10.0

# The deck's windows divide the die into equal columns and rows of at most 10 um
GRID = {}


def set_grid(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"change_windows: FAIL, no DIEAREA in {path}")
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    columns = math.ceil((x1 - x0) / WINDOW_UM)
    rows = math.ceil((y1 - y0) / WINDOW_UM)
    GRID.update(x0=x0, y0=y0, width=(x1 - x0) / columns, height=(y1 - y0) / rows, columns=columns, rows=rows)


def window_at(x, y):
    return (int((x - GRID["x0"]) // GRID["width"]), int((y - GRID["y0"]) // GRID["height"]))


# Read the wiring of the named nets from a DEF, as segment boxes in microns
def net_boxes(path, names):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"change_windows: FAIL, no NETS section in {path}")
    boxes = []
    found = set()
    for entry in re.findall(r"^\s*- .*?;\s*$", section.group(1), re.M | re.S):
        name = entry.split(None, 2)[1].replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        wiring = entry.partition("+ ROUTED")[2]
        for statement in re.split(r"\s+NEW\s+", wiring.strip().rstrip(";")):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement)
            x = y = None
            coordinates = []
            for px, py in points:
                x = int(px) if px != "*" else x
                y = int(py) if py != "*" else y
                coordinates.append((x, y))
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", statement)
            if rect and coordinates:
                x0, y0, x1, y1 = map(int, rect.groups())
                cx, cy = coordinates[0]
                coordinates = [(cx + x0, cy + y0), (cx + x1, cy + y1)]
            if not coordinates:
                sys.exit(f"change_windows: FAIL, unparsed wiring of {name}: {statement[:80]}")
            xs = [point[0] / units for point in coordinates]
            ys = [point[1] / units for point in coordinates]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    missing = names - found
    if missing:
        sys.exit(f"change_windows: FAIL, nets missing from {path}: {sorted(missing)[:5]}")
    return boxes


# List the windows that a set of boxes touches
def windows_of(boxes):
    windows = set()
    for x0, y0, x1, y1 in boxes:
        first = window_at(x0, y0)
        last = window_at(x1, y1)
        for column in range(first[0], last[0] + 1):
            for row in range(first[1], last[1] + 1):
                windows.add((column, row))
    return windows


# Read the windows that one DRC run drew, from its window layouts
# A window layout keeps whole every shape that reaches into it, so its place is taken from the centres of its
# small shapes, such as vias, which lie inside it.
def drawn_windows(folder):
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        sys.exit(f"change_windows: FAIL, no window layouts in {folder}/drc")
    windows = set()
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cells()[0]
        xs = []
        ys = []
        for index in layout.layer_indexes():
            for item in top.begin_shapes_rec(index).each():
                box = item.shape().bbox().transformed(item.trans()).to_dtype(layout.dbu)
                if box.width() < 1.0 and box.height() < 1.0:
                    xs.append(box.center().x)
                    ys.append(box.center().y)
        if not xs:
            sys.exit(f"change_windows: FAIL, no small shape places the window of {path}")
        xs.sort()
        ys.sort()
        windows.add(window_at(xs[len(xs) // 2], ys[len(ys) // 2]))
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("changed_def")
    parser.add_argument("changed_nets")
    parser.add_argument("drc_runs", nargs="*")
    arguments = parser.parse_args()
    with open(arguments.changed_nets) as stream:
        names = {line.strip() for line in stream if line.strip()}
    names_before = {name for name in names if not name.startswith(("eco_a1_", "eco_b1_"))}
    set_grid(arguments.changed_def)

    # Find the windows of the old and the new wiring
    change = windows_of(net_boxes(arguments.start_def, names_before))
    change |= windows_of(net_boxes(arguments.changed_def, names))
    listing = " ".join(f"({column},{row})" for column, row in sorted(change))
    print(f"change_windows: the die is {GRID['columns']} by {GRID['rows']} windows of "
          f"{GRID['width']:.3f} by {GRID['height']:.3f} um (column, row from the south-west corner)")
    print(f"change_windows: the change's wiring, old and new, touches {len(change)} windows: {listing}")

    # Compare with each draw
    covered = set()
    for folder in arguments.drc_runs:
        drawn = drawn_windows(folder)
        hit = change & drawn
        covered |= hit
        listing = " ".join(f"({column},{row})" for column, row in sorted(hit))
        print(f"change_windows: {folder}: {len(drawn)} windows drawn, {len(hit)} of the change's: {listing}")
    if arguments.drc_runs:
        print(f"change_windows: {len(covered)} of the change's {len(change)} windows drawn in {len(arguments.drc_runs)} runs")


if __name__ == "__main__":
    main()
