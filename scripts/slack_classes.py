#!/usr/bin/env python3
"""Slack by path class

Reads the per-endpoint slack table of one timing session (sta.tsv) and sorts the endpoints that miss, or the
worst ones, into the slice's path classes.

    slack_classes.py STA_TSV [--side max|min] [--below NS] [--worst N]
"""

import argparse
import collections
import re
import sys

CLASSES = [
    "walk recurrence",
    "macro outputs",
    "macro inputs",
    "port paths",
    "register interface",
    "crossbar",
    "dispatch and intake",
    "verdict collector",
    "engine registers",
    "scan",
    "other",
]


def unit_of(pin):
    match = re.match(r"u_slice/(u_[a-z_]+?)(?:_\d+)?/", pin)
    return match.group(1) if match else ""


def classify(endpoint, startpoint, check):
    start_macro = "/u_macro/" in startpoint
    end_macro = "/u_macro/" in endpoint
    start_port = "/" not in startpoint
    end_port = "/" not in endpoint
    if endpoint.endswith("/SI") or startpoint.startswith("scan_in") or endpoint.startswith("scan_out"):
        return "scan"
    if start_macro and end_macro:
        return "walk recurrence"
    if start_port or end_port:
        return "port paths"
    if start_macro:
        return "macro outputs"
    if end_macro:
        return "macro inputs"
    units = {unit_of(endpoint), unit_of(startpoint)}
    if "u_axil_regs" in units or "u_table_access" in units:
        return "register interface"
    if "u_line_crossbar" in units or "u_crossbar" in units:
        return "crossbar"
    if units & {"u_dispatch", "u_intake"}:
        return "dispatch and intake"
    if "u_collector" in units:
        return "verdict collector"
    if units & {"u_engine", "u_replay"}:
        return "engine registers"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--side", choices=["max", "min"], default="max")
    parser.add_argument("--below", type=float, default=0.0, help="slack bound in ns (endpoints below it count)")
    parser.add_argument("--worst", type=int, default=0, help="take the worst N endpoints instead of a bound")
    args = parser.parse_args()

    # Read the endpoint slacks of one side
    rows = []
    with open(args.table) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != args.side:
                continue
            if len(fields) < 7:
                sys.exit(f"slack_classes: FAIL, line {number} has {len(fields)} fields: {line.strip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                sys.exit(f"slack_classes: FAIL, line {number} has no slack: {line.strip()}")
            rows.append((slack, fields[5], fields[6], fields[2]))
    if not rows:
        sys.exit(f"slack_classes: FAIL, {args.table} has no {args.side} slack lines")

    # Pick and sort the endpoints
    rows.sort()
    picked = rows[: args.worst] if args.worst else [row for row in rows if row[0] < args.below]
    counts = collections.Counter()
    worst = {}
    total = collections.Counter()
    for slack, endpoint, startpoint, check in picked:
        name = classify(endpoint, startpoint, check)
        counts[name] += 1
        total[name] += slack
        if name not in worst:
            worst[name] = (slack, startpoint, endpoint)

    # Report
    print(f"slack_classes: {len(rows)} {args.side} endpoints read, {len(picked)} picked")
    print(f"{'class':22} {'endpoints':>9} {'worst ps':>9} {'total ps':>10}  worst path")
    for name in CLASSES:
        if counts[name]:
            slack, startpoint, endpoint = worst[name]
            print(f"{name:22} {counts[name]:9d} {slack * 1000:9.1f} {total[name] * 1000:10.1f}  {startpoint} -> {endpoint}")
    if rows:
        slack, endpoint, startpoint, check = rows[0]
        print(f"slack_classes: worst {args.side} endpoint {endpoint} from {startpoint}, {slack * 1000:.1f} ps")


if __name__ == "__main__":
    main()
