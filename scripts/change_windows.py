#!/usr/bin/env python3
"""Windows of a metal change and the sign-off DRC draws that covered them."""

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb

WINDOW_UM = 10.0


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
        for column in range(int(x0 // WINDOW_UM), int(x1 // WINDOW_UM) + 1):
            for row in range(int(y0 // WINDOW_UM), int(y1 // WINDOW_UM) + 1):
                windows.add((column, row))
    return windows


# Read the windows that one DRC run drew, from its window layouts
def drawn_windows(folder):
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        sys.exit(f"change_windows: FAIL, no window layouts in {folder}/drc")
    windows = set()
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        box = layout.top_cells()[0].dbbox()
        windows.add((round(box.left / WINDOW_UM), round(box.bottom / WINDOW_UM)))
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
    names_before = {name for name in names if not name.startswith("eco_a1_")}

    # Find the windows of the old and the new wiring
    change = windows_of(net_boxes(arguments.start_def, names_before))
    change |= windows_of(net_boxes(arguments.changed_def, names))
    listing = " ".join(f"({column * 10},{row * 10})" for column, row in sorted(change))
    print(f"change_windows: the change's wiring, old and new, touches {len(change)} windows of 10 um: {listing}")

    # Compare with each draw
    covered = set()
    for folder in arguments.drc_runs:
        drawn = drawn_windows(folder)
        hit = change & drawn
        covered |= hit
        listing = " ".join(f"({column * 10},{row * 10})" for column, row in sorted(hit))
        print(f"change_windows: {folder}: {len(drawn)} windows drawn, {len(hit)} of the change's: {listing}")
    if arguments.drc_runs:
        print(f"change_windows: {len(covered)} of the change's {len(change)} windows drawn in {len(arguments.drc_runs)} runs")


if __name__ == "__main__":
    main()
