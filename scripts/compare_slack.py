#!/usr/bin/env python3
"""Flow slack against sign-off slack"""

import argparse
import os
import statistics
import sys

CLASSES = ("scan_input", "port_input", "port_output", "macro", "register")


def fail(message):
    print(f"compare_slack: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        fail(f"{path} is empty")
    return lines


def read_flow(paths):
    """Slack, class, reference and latencies of one or more flow files of a session set."""
    run = {"setup": {}, "hold": {}, "class": {}, "reference": {}, "sink": {}}
    for path in paths:
        corners = []
        for number, line in enumerate(read_lines(path), 1):
            fields = line.split("\t")
            kind = fields[0]
            try:
                if kind == "setting" and len(fields) == 3:
                    if fields[1] == "corners":
                        corners = fields[2].split(",")
                    continue
                if kind == "reference" and len(fields) == 3 and corners:
                    for corner in corners:
                        run["reference"][(fields[1], corner)] = plain(fields[2])
                    continue
                if kind == "sink" and len(fields) == 5:
                    run["sink"][(fields[2], plain(fields[4]))] = float(fields[3])
                    continue
                if kind == "slack" and len(fields) == 7 and fields[6] in CLASSES:
                    check, corner, slack, end, start, path_class = fields[1:]
                    if (check, corner) not in (("setup", "SS"), ("hold", "FF")):
                        raise ValueError(check)
                    end = plain(end)
                    value = float(slack)
                    if end not in run[check] or value < run[check][end][0]:
                        run[check][end] = (value, plain(start))
                    run["class"][(check, end)] = path_class
                    continue
            except ValueError:
                pass
            fail(f"{path} line {number} is not understood: {line[:120]}")
    return run


def read_signoff(path, check, corner):
    """Slack in ps and start of each endpoint, latencies and the chosen reference, from one session's facts."""
    side = "max" if check == "setup" else "min"
    slacks, sinks, nearest = {}, {}, {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        kind = fields[0]
        if not kind or not kind.replace("_", "").isalpha():
            fail(f"{path} line {number} is not understood: {line[:120]}")
        try:
            if kind == "slack":
                if len(fields) != 7:
                    raise ValueError(kind)
                if fields[1] != side:
                    continue
                end = plain(fields[5])
                value = 1000.0 * float(fields[4])
                if end not in slacks or value < slacks[end][0]:
                    slacks[end] = (value, plain(fields[6]))
            elif kind == "sink":
                if len(fields) != 4:
                    raise ValueError(kind)
                sinks[(corner, plain(fields[2]))] = 1000.0 * float(fields[3])
            elif kind == "nearest":
                clock, _, pin = fields[1].partition(",")
                if not pin:
                    raise ValueError(kind)
                nearest[clock] = plain(pin)
        except ValueError:
            fail(f"{path} line {number} is not understood: {line[:120]}")
    if not slacks:
        fail(f"{path} holds no {check} slack")
    if not sinks:
        fail(f"{path} holds no register latency")
    return slacks, sinks, nearest


def spread(values):
    if not values:
        return "-"
    ordered = sorted(values)
    return (f"{len(ordered):4d}  {ordered[0]:+7.1f} {statistics.median(ordered):+7.1f} "
            f"{statistics.mean(ordered):+7.1f} {ordered[-1]:+7.1f}")


def print_table(title, rows):
    print(title)
    print(f"  {'class':12s} {'n':>4s}  {'min':>7s} {'median':>7s} {'mean':>7s} {'max':>7s}")
    for label, values in rows:
        print(f"  {label:12s} {spread(values)}")


def main():
    parser = argparse.ArgumentParser(description="Join the flow's endpoint slacks with sign-off's.")
    parser.add_argument("signoff", help="sign-off output folder of a slack run")
    parser.add_argument("runs", nargs="+", help="LABEL=FILE[,FILE] of flow slack; the first is the flow as it runs")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints of sign-off per check")
    parser.add_argument("--hold-margin", type=float, default=0.0,
                        help="repair margin in ps, shown on top of the SDC's hold uncertainty")
    options = parser.parse_args()

    # Read sign-off's two sessions
    timing = os.path.join(options.signoff, "timing", options.mode)
    signoff = {}
    sinks = {}
    nearest = {}
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        path = os.path.join(timing, corner, "sta.tsv")
        signoff[check], corner_sinks, nearest[corner] = read_signoff(path, check, corner)
        sinks.update(corner_sinks)
        print(f"compare_slack: sign-off {check} at {corner}, {len(signoff[check])} endpoints from {path}")

    # Read the flow's sessions
    runs = []
    against = {}
    for item in options.runs:
        label, _, files = item.partition("=")
        label, _, reference = label.partition(":")
        if not files or not label:
            fail(f"'{item}' is not LABEL[:REFERENCE]=FILE[,FILE]")
        if runs:
            against[label] = reference or runs[0][0]
            if against[label] not in [name for name, _ in runs]:
                fail(f"{label} is set against {against[label]}, which is not an earlier run")
        runs.append((label, read_flow(files.split(","))))
        print(f"compare_slack: {label}, {len(runs[-1][1]['setup'])} setup and "
              f"{len(runs[-1][1]['hold'])} hold endpoints")
    base_label, base = runs[0]
    if options.hold_margin:
        margin_run = dict(base)
        margin_run["hold"] = {end: (value - options.hold_margin, start)
                              for end, (value, start) in base["hold"].items()}
        runs.append((f"{base_label}-margin", margin_run))
        against[f"{base_label}-margin"] = base_label

    # Pick sign-off's worst endpoints and check that every run has them
    chosen = {}
    for check in ("setup", "hold"):
        ranked = sorted(signoff[check].items(), key=lambda item: (item[1][0], item[0]))
        chosen[check] = [end for end, _ in ranked[:options.count]]
        if len(chosen[check]) < options.count:
            fail(f"sign-off has {len(chosen[check])} {check} endpoints, fewer than {options.count}")
        for label, run in runs:
            missing = [end for end in chosen[check] if end not in run[check]]
            if missing:
                fail(f"{label} lacks {len(missing)} of sign-off's worst {check} endpoints, first {missing[0]}")

    # Name the reference registers and their latencies
    # Latencies are sign-off's at each corner, so that only the choice of register differs.
    print()
    clocks = sorted({clock for _, run in runs for clock, _ in run["reference"]})
    if not clocks:
        fail("no run names a reference register")
    for clock in clocks:
        for corner in ("SS", "FF"):
            theirs = nearest[corner].get(clock)
            if theirs is None or (corner, theirs) not in sinks:
                fail(f"sign-off names no reference register of {clock} at {corner}, or not its latency")
            theirs_latency = sinks[(corner, theirs)]
            print(f"reference {clock} {corner}: sign-off {theirs} at {theirs_latency:.1f} ps")
            for label, run in runs:
                ours = run["reference"].get((clock, corner))
                if ours is None:
                    continue
                if (corner, ours) not in sinks:
                    fail(f"sign-off gives no {corner} latency of {ours}")
                ours_latency = sinks[(corner, ours)]
                print(f"  {label}: {ours} at {ours_latency:.1f} ps, {ours_latency - theirs_latency:+.1f} ps")

    # Print the differences per run and per class
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        worst = signoff[check][chosen[check][0]]
        print(f"\n{check} at {corner}: sign-off's worst {options.count} endpoints, worst {worst[0]:+.1f} ps at "
              f"{chosen[check][0]} from {worst[1]}")
        for label, run in runs:
            by_class = {name: [] for name in CLASSES}
            for end in chosen[check]:
                by_class[base["class"][(check, end)]].append(run[check][end][0] - signoff[check][end][0])
            rows = [(name, by_class[name]) for name in CLASSES] + \
                   [("all", [value for name in CLASSES for value in by_class[name]])]
            print_table(f"{label} minus sign-off, ps", rows)
        for label, run in runs[1:]:
            other = dict(runs)[against[label]]
            by_class = {name: [] for name in CLASSES}
            for end in chosen[check]:
                by_class[base["class"][(check, end)]].append(run[check][end][0] - other[check][end][0])
            rows = [(name, by_class[name]) for name in CLASSES] + \
                   [("all", [value for name in CLASSES for value in by_class[name]])]
            print_table(f"{label} minus {against[label]}, ps", rows)
    print("\ncompare_slack: PASS, every run holds sign-off's worst endpoints")


if __name__ == "__main__":
    main()
