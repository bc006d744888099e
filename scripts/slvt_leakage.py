#!/usr/bin/env python3
"""Leakage added by SLVT cells

Counts the SLVT instances of a final netlist and compares their leakage at one corner with that of the LVT twin
of each, from the kit's Liberty (the leakage group without a condition, summed over the supply pins).

    slvt_leakage.py NETLIST [--corner TT]
"""

import argparse
import collections
import glob
import gzip
import os
import re
import sys


def fail(message):
    sys.exit(f"slvt_leakage: FAIL, {message}")


def read_leakage(paths):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1(p|n|u)W"', text)
        if not unit:
            fail(f"{path} gives no leakage unit")
        scale = {"p": 1e-12, "n": 1e-9, "u": 1e-6}[unit.group(1)]
        cells = re.split(r"\n\s*cell\s*\(", text)[1:]
        for body in cells:
            name = body.split(")", 1)[0].strip().strip('"')
            total = 0.0
            found = False
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
                if "when" in group.group(1):
                    continue
                value = re.search(r"value\s*:\s*([-0-9.eE+]+)", group.group(1))
                if not value:
                    fail(f"{name} in {path} has a leakage group without a value")
                total += float(value.group(1)) * scale
                found = True
            if found:
                leakage[name] = total
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--corner", default="TT")
    args = parser.parse_args()

    # Count instances by cell
    if not os.path.isfile(args.netlist):
        fail(f"{args.netlist} is missing")
    print(f"slvt_leakage: reading {args.netlist}")
    counts = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|SL))\s+\S+\s*\(", line)
            if match:
                counts[match.group(1)] += 1
    if not counts:
        fail(f"{args.netlist} instantiates no kit cell")

    # Read both flavours at the corner
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            files += glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_{args.corner}_nldm_*.lib.gz")
        files += glob.glob(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_{args.corner}_nldm_*.lib")
    if len(files) != 10:
        fail(f"found {len(files)} of the 10 Liberty files at {args.corner} in {lib_dir}")
    leakage = read_leakage(files)

    # Compare every SLVT instance with its LVT twin
    slvt_cells = 0
    slvt_watts = 0.0
    twin_watts = 0.0
    lvt_watts = 0.0
    for cell, count in counts.items():
        if cell not in leakage:
            fail(f"{cell} has no leakage at {args.corner}")
        if cell.endswith("_SL"):
            twin = cell[: -len("_SL")] + "_L"
            if twin not in leakage:
                fail(f"{cell} has no LVT twin {twin}")
            slvt_cells += count
            slvt_watts += count * leakage[cell]
            twin_watts += count * leakage[twin]
        else:
            lvt_watts += count * leakage[cell]
    total = sum(counts.values())
    print(f"slvt_leakage: {total} cells, {slvt_cells} SLVT ({100.0 * slvt_cells / total:.2f}%)")
    print(f"slvt_leakage: leakage at {args.corner}: LVT cells {lvt_watts * 1e6:.1f} uW, SLVT cells {slvt_watts * 1e6:.1f} uW "
          f"(as LVT {twin_watts * 1e6:.1f} uW)")
    print(f"FIGURE slvt_leakage_added_uw {(slvt_watts - twin_watts) * 1e6:.1f}")
    print(f"FIGURE cell_leakage_uw {(lvt_watts + slvt_watts) * 1e6:.1f}")


if __name__ == "__main__":
    main()
