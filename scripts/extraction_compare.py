#!/usr/bin/env python3
"""Two extractions compared by net class"""

import argparse
import math
import os
import statistics
import sys

CLASSES = ("macro_clock", "macro_input", "macro_output", "clock_tree", "long_signal", "other_signal")
MACRO_CELLS = ("fakeram",)
CLOCK_NET_PREFIXES = ("clknet_", "macro_clock_")
UNITS = {"FF": 1.0, "PF": 1000.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1000.0}


def fail(message):
    print(f"extraction_compare: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def unit(value, path, number):
    words = value.split()
    if len(words) != 2 or words[1].upper() not in UNITS:
        fail(f"{path} line {number} has a unit that is not understood: {value}")
    return float(words[0]) * UNITS[words[1].upper()]


def resolve(names, word):
    """Name of a net, port or instance pin, with the name map applied."""
    head, colon, tail = word.partition(":")
    if head.startswith("*") and head in names:
        head = names[head]
    return plain(head + colon + tail)


def read_spef(path):
    """Total capacitance (fF), coupled part, total resistance (ohm) and pins of every net."""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    names = {}
    nets = {}
    cap_unit = res_unit = None
    net = None
    section = None
    print(f"extraction_compare: reading {path}")
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if number == 1 and not line.startswith("*SPEF"):
                fail(f"{path} does not begin with *SPEF")
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if net is not None:
                    if key == "*END":
                        net = None
                    elif key in ("*CONN", "*CAP", "*RES"):
                        section = key
                    elif key in ("*P", "*I") and section == "*CONN":
                        cell = words[words.index("*D") + 1] if "*D" in words else ""
                        net["pins"].append((resolve(names, words[1]), words[2], cell))
                    elif section == "*CAP" and len(words) == 3:
                        net["ground"] += float(words[2]) * cap_unit
                    elif section == "*CAP" and len(words) == 4:
                        net["coupled"] += float(words[3]) * cap_unit
                    elif section == "*RES" and len(words) >= 4:
                        net["res"] += float(words[3]) * res_unit
                    elif section is None or key.startswith("*"):
                        raise ValueError(key)
                    continue
                if key == "*D_NET":
                    if cap_unit is None or res_unit is None:
                        fail(f"{path} line {number}: a net comes before *C_UNIT and *R_UNIT")
                    net = {"total": float(words[2]) * cap_unit, "ground": 0.0, "coupled": 0.0, "res": 0.0,
                           "pins": []}
                    nets[plain(resolve(names, words[1]))] = net
                    section = None
                elif key == "*C_UNIT":
                    cap_unit = unit(line.split(None, 1)[1], path, number)
                elif key == "*R_UNIT":
                    res_unit = unit(line.split(None, 1)[1], path, number)
                elif key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                    names[key] = words[1]
            except (ValueError, IndexError):
                fail(f"{path} line {number} is not understood: {line.strip()[:120]}")
    if net is not None:
        fail(f"{path} ends within a net, so it was cut short")
    if not nets:
        fail(f"{path} holds no net")
    print(f"extraction_compare: {len(nets)} nets in {path}")
    return nets


def read_lengths(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                lengths[plain(fields[0])] = float(fields[1])
            except (ValueError, IndexError):
                fail(f"{path} line {number} is not understood: {line.strip()[:120]}")
    if not lengths:
        fail(f"{path} holds no net length")
    return lengths


def read_slews(path, column):
    """Slew in ps and net of each cell input pin, from one session of the slew script."""
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    slews = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "setting":
                continue
            try:
                if fields[0] != "slew" or len(fields) != 6:
                    raise ValueError(fields[0])
                value = fields[4] if column == "held" else fields[5]
                if fields[3] == "input" and "/" in fields[1] and value:
                    slews[plain(fields[1])] = (plain(fields[2]), float(value))
            except ValueError:
                fail(f"{path} line {number} is not understood: {line.strip()[:120]}")
    if not slews:
        fail(f"{path} holds no slew of a load pin")
    return slews


def macro_pins(net, direction):
    return [pin for pin, way, cell in net["pins"]
            if way == direction and cell.startswith(MACRO_CELLS) and not pin.endswith(":clk")]


def is_clock_net(name, net):
    if name.startswith(CLOCK_NET_PREFIXES) or name == "clk":
        return True
    return any(pin.endswith(":GCLK") and way == "O" for pin, way, _ in net["pins"])


def net_class(name, net, lengths, long_um):
    if name.startswith("macro_clock_pin_net_"):
        return "macro_clock"
    if macro_pins(net, "O"):
        return "macro_output"
    if macro_pins(net, "I"):
        return "macro_input"
    if is_clock_net(name, net):
        return "clock_tree"
    if lengths.get(name, 0.0) > long_um:
        return "long_signal"
    return "other_signal"


def describe(values):
    if not values:
        return f"{'-':>6s} {'-':>8s} {'-':>8s}"
    return f"{statistics.mean(values):6.3f} {min(values):8.3f} {max(values):8.3f}"


def compare_slews(options, classes):
    """Slew ratio per class of net and the pins with the highest reference slew."""
    candidate = read_slews(options.slews[0], options.slew_column)
    reference = read_slews(options.slews[1], options.slew_column)
    shared = [pin for pin in reference if pin in candidate and reference[pin][1] > 0]
    if not shared:
        fail("the two slew files share no load pin")

    # Print the ratio per class, over all load pins and over those with a high reference slew
    print()
    print(f"slew at load pins, scan enable {options.slew_column}, candidate over reference")
    print(f"{'class':13s} {'pins':>7s} | {'mean':>6s} {'min':>8s} {'max':>8s} | {'pins':>5s} {'mean':>6s} "
          f"{'min':>8s} {'max':>8s}  (reference slew from {options.slew_high:.0f} ps)")
    for kind in CLASSES + ("unclassed",):
        pins = [pin for pin in shared if classes.get(reference[pin][0], "unclassed") == kind]
        ratios = [candidate[pin][1] / reference[pin][1] for pin in pins]
        high = [candidate[pin][1] / reference[pin][1] for pin in pins if reference[pin][1] >= options.slew_high]
        if ratios:
            print(f"{kind:13s} {len(ratios):7d} | {describe(ratios)} | {len(high):5d} {describe(high)}")

    # List the pins with the highest reference slew
    ranked = sorted(shared, key=lambda pin: -reference[pin][1])[:options.slew_worst]
    print(f"\n{len(ranked)} load pins with the highest reference slew, ps")
    print(f"{'reference':>9s} {'candidate':>9s} {'ratio':>6s}  {'class':13s} pin (net)")
    for pin in ranked:
        net, theirs = reference[pin]
        mine = candidate[pin][1]
        print(f"{theirs:9.1f} {mine:9.1f} {mine / theirs:6.3f}  {classes.get(net, 'unclassed'):13s} {pin} ({net})")
    ratios = [candidate[pin][1] / reference[pin][1] for pin in ranked]
    print(f"worst {len(ranked)}: ratio mean {statistics.mean(ratios):.3f}, min {min(ratios):.3f}, "
          f"max {max(ratios):.3f}; highest slew {reference[ranked[0]][1]:.1f} ps against "
          f"{max(candidate[pin][1] for pin in shared):.1f} ps in the candidate")


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF files net by net, by class of net.")
    parser.add_argument("candidate", help="SPEF under test (the flow's)")
    parser.add_argument("reference", help="reference SPEF (sign-off's)")
    parser.add_argument("--lengths", help="routed length of each net in um, tab-separated, for the long class")
    parser.add_argument("--long", type=float, default=80.0, help="length in um above which a signal net is long")
    parser.add_argument("--worst", type=int, default=3, help="nets listed per class and quantity")
    parser.add_argument("--per-net", help="write every joined net to this tab-separated file")
    parser.add_argument("--slews", nargs=2, metavar=("CANDIDATE", "REFERENCE"),
                        help="pin slews of two timing sessions, to compare by class of net")
    parser.add_argument("--slew-column", choices=("held", "free"), default="free",
                        help="scan enable held by case analysis or freed")
    parser.add_argument("--slew-high", type=float, default=50.0, help="reference slew in ps for the second columns")
    parser.add_argument("--slew-worst", type=int, default=50, help="pins listed by highest reference slew")
    options = parser.parse_args()

    # Read both files and the lengths
    candidate = read_spef(options.candidate)
    reference = read_spef(options.reference)
    lengths = read_lengths(options.lengths) if options.lengths else {}
    if not lengths:
        print("extraction_compare: no lengths given, so no net is counted as long")

    # Join the nets by name
    shared = sorted(set(candidate) & set(reference))
    if not shared:
        fail("the two files share no net name")
    print(f"extraction_compare: {len(shared)} nets in both, {len(candidate) - len(shared)} only in the candidate, "
          f"{len(reference) - len(shared)} only in the reference")

    # Sort the joined nets into classes
    rows = {name: [] for name in CLASSES}
    for name in shared:
        kind = net_class(name, reference[name], lengths, options.long)
        pins = len(macro_pins(reference[name], "I")) + len(macro_pins(reference[name], "O")) + (kind == "macro_clock")
        rows[kind].append((name, candidate[name], reference[name], pins))

    # Print the capacitance and resistance ratios per class
    # The sum column is the ratio of the class's summed values. Added C is the reference's less the candidate's,
    # per net and per macro pin.
    print()
    print(f"candidate {options.candidate}")
    print(f"reference {options.reference}")
    print("ratios are candidate over reference; C in fF, R in ohm")
    print(f"{'class':13s} {'nets':>6s} | {'C sum':>6s} {'mean':>6s} {'min':>8s} {'max':>8s} | {'R sum':>6s} "
          f"{'mean':>6s} {'min':>8s} {'max':>8s} | {'added C':>7s} {'per pin':>7s} | {'coupled':>7s}")
    for kind in CLASSES:
        if not rows[kind]:
            print(f"{kind:13s} {0:6d}")
            continue
        c_sum = sum(mine["total"] for _, mine, _, _ in rows[kind]) / \
            max(sum(theirs["total"] for _, _, theirs, _ in rows[kind]), 1e-12)
        r_sum = sum(mine["res"] for _, mine, _, _ in rows[kind]) / \
            max(sum(theirs["res"] for _, _, theirs, _ in rows[kind]), 1e-12)
        c_ratios = [mine["total"] / theirs["total"] for _, mine, theirs, _ in rows[kind] if theirs["total"] > 0]
        r_ratios = [mine["res"] / theirs["res"] for _, mine, theirs, _ in rows[kind] if theirs["res"] > 0]
        added = statistics.mean(theirs["total"] - mine["total"] for _, mine, theirs, _ in rows[kind])
        per_pin = [(theirs["total"] - mine["total"]) / pins for _, mine, theirs, pins in rows[kind] if pins]
        per_pin_text = f"{statistics.mean(per_pin):7.2f}" if per_pin else f"{'-':>7s}"
        coupled = sum(theirs["coupled"] for _, _, theirs, _ in rows[kind]) / \
            max(sum(theirs["total"] for _, _, theirs, _ in rows[kind]), 1e-12)
        print(f"{kind:13s} {len(rows[kind]):6d} | {c_sum:6.3f} {describe(c_ratios)} | {r_sum:6.3f} "
              f"{describe(r_ratios)} | {added:7.2f} {per_pin_text} | {coupled:7.1%}")

    # List the nets farthest from the reference in each class
    print()
    for kind in CLASSES:
        for quantity in ("total", "res"):
            ranked = [(abs(math.log(mine[quantity] / theirs[quantity])), name, mine[quantity], theirs[quantity])
                      for name, mine, theirs, _ in rows[kind] if mine[quantity] > 0 and theirs[quantity] > 0]
            ranked.sort(reverse=True)
            label = "C" if quantity == "total" else "R"
            for _, name, mine_value, theirs_value in ranked[:options.worst]:
                print(f"worst {kind:13s} {label} {mine_value:10.3f} {theirs_value:10.3f} "
                      f"{mine_value / theirs_value:7.3f}  {name}")

    # Write the joined nets
    if options.per_net:
        with open(options.per_net, "w") as out:
            out.write("net\tclass\tlength_um\tmacro_pins\tc_candidate_ff\tc_reference_ff\tcoupled_reference_ff\t"
                      "r_candidate_ohm\tr_reference_ohm\n")
            for kind in CLASSES:
                for name, mine, theirs, pins in rows[kind]:
                    out.write(f"{name}\t{kind}\t{lengths.get(name, 0.0):.3f}\t{pins}\t{mine['total']:.4f}\t"
                              f"{theirs['total']:.4f}\t{theirs['coupled']:.4f}\t{mine['res']:.3f}\t"
                              f"{theirs['res']:.3f}\n")
        print(f"\nextraction_compare: wrote {options.per_net}")

    # Compare the slews by class
    if options.slews:
        classes = {name: kind for kind in CLASSES for name, _, _, _ in rows[kind]}
        compare_slews(options, classes)
    print(f"extraction_compare: PASS, {len(shared)} nets compared")


if __name__ == "__main__":
    main()
