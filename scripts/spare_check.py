#!/usr/bin/env python3
"""Spare-cell coverage and cost"""

import argparse
import collections
import glob
import gzip
import math
import os
import re
import sys

SUPPLY_V = 0.7
UNIT_SHARE = 0.05
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
TURNED = ("E", "W", "FE", "FW")


class CheckError(Exception):
    pass


def say(message):
    print(f"spare_check: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_setup(path):
    """Spare plan, LEF views and hierarchy prefix, by sourcing the flow's setup in Tcl."""
    try:
        import tkinter
    except ImportError as error:
        raise CheckError(f"Tcl is not available to read {path}: {error}")
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    interp = tkinter.Tcl()

    # Keep tool options out of the settings
    interp.eval("unset -nocomplain ::env(LAYOUT_OPTIONS)")
    try:
        interp.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        raise CheckError(f"cannot source {path}: {error}")

    def value(name):
        if interp.eval(f"info exists {name}") != "1":
            raise CheckError(f"{path} sets no {name}")
        return interp.eval(f"set {name}")

    def words(name):
        return [str(word) for word in interp.splitlist(value(name))]

    cluster = words("spare_cluster")
    if not cluster or len(cluster) % 3:
        raise CheckError(f"spare_cluster in {path} is not a list of kind, cell and count")
    plan = [("tie_low", value("spare_tie_low"), 1), ("tie_high", value("spare_tie_high"), 1)]
    for index in range(0, len(cluster), 3):
        kind, cell, count = cluster[index:index + 3]
        if not count.isdigit() or int(count) < 1:
            raise CheckError(f"spare kind {kind} has count {count}")
        plan.append((kind, cell, int(count)))
    reach = None
    if interp.eval("info exists spare_reach") == "1":
        reach = float(value("spare_reach"))
    prefix = value("hier_prefix") if interp.eval("info exists hier_prefix") == "1" else ""
    area_limit = None
    if interp.eval("info exists spare_area_limit") == "1":
        area_limit = float(value("spare_area_limit"))
    return plan, reach, words("cell_lefs"), prefix, area_limit


def read_lef(paths):
    """Class, size and signal pins of every macro in the LEF views."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF view {path} is missing")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                key = fields[0]
                if key == "MACRO" and line.startswith("MACRO"):
                    macro = {"class": "", "size": None, "inputs": [], "outputs": [], "clocks": []}
                    masters[fields[1]] = macro
                    name = fields[1]
                    pin = None
                elif macro is None:
                    continue
                elif key == "END" and len(fields) > 1 and fields[1] == name:
                    macro = pin = None
                elif key == "CLASS" and pin is None:
                    macro["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif key == "SIZE" and pin is None:
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif key == "PIN":
                    pin = {"name": fields[1], "direction": "", "use": "SIGNAL"}
                elif key == "END" and pin is not None and len(fields) > 1 and fields[1] == pin["name"]:
                    if pin["use"] in ("POWER", "GROUND"):
                        pass
                    elif pin["use"] == "CLOCK":
                        macro["clocks"].append(pin["name"])
                    elif pin["direction"].startswith("OUTPUT"):
                        macro["outputs"].append(pin["name"])
                    elif pin["direction"] == "INPUT":
                        macro["inputs"].append(pin["name"])
                    pin = None
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = fields[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = fields[1]
    for name, macro in masters.items():
        if macro["size"] is None:
            raise CheckError(f"LEF macro {name} has no size")
    if not masters:
        raise CheckError("the LEF views hold no macro")
    return masters


def read_def(path):
    """Units, components and the pins of every net of a DEF."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    net = None
    connecting = False
    declared = {}
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                    declared["components"] = int(line.split()[1])
                elif line.startswith("NETS "):
                    section = "nets"
                    declared["nets"] = int(line.split()[1])
                continue

            # Read a component, one statement to a semicolon
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
                statement = ""
                if not match:
                    raise CheckError(f"{path}: component not understood near {line.strip()[:80]}")
                place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
                components[plain(match.group(1))] = (match.group(2), place.groups() if place else None)
                continue

            # Read a net's connections, which come ahead of its first '+'
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                parts = stripped.split(None, 2)
                net = plain(parts[1])
                nets[net] = []
                connecting = True
                stripped = parts[2] if len(parts) > 2 else ""
            if connecting:
                head = stripped.split("+", 1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[net].append((plain(instance), plain(pin)))
                if "+" in stripped or stripped.endswith(";"):
                    connecting = False
    if units is None:
        raise CheckError(f"{path} gives no distance units")
    if declared.get("components") != len(components):
        raise CheckError(f"{path} declares {declared.get('components')} components and lists {len(components)}")
    if declared.get("nets") != len(nets):
        raise CheckError(f"{path} declares {declared.get('nets')} nets and lists {len(nets)}")
    return units, components, nets


def read_liberty(paths, cells, clock_cells):
    """Leakage of the given cells, without a state condition and summed over the supply pins, and clock pin
    capacitance of the clock cells."""
    leakage = {}
    clock_pin = {}
    units = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        power_unit = re.search(r'leakage_power_unit\s*:\s*"1(p|n|u)W"', text)
        load_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", text)
        if not power_unit or not load_unit:
            raise CheckError(f"{path} gives no leakage or capacitance unit")
        units.add(power_unit.group(1))
        power_scale = {"p": 1e-12, "n": 1e-9, "u": 1e-6}[power_unit.group(1)]
        load_scale = {"ff": 1e-15, "pf": 1e-12}[load_unit.group(1)]
        for body in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = body.split(")", 1)[0].strip().strip('"')
            if name not in cells:
                continue
            total = None
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
                if "when" in group.group(1):
                    continue
                number = re.search(r"value\s*:\s*([-0-9.eE+]+)", group.group(1))
                if not number:
                    raise CheckError(f"{name} in {path} has a leakage group without a value")
                total = (total or 0.0) + float(number.group(1)) * power_scale
            if total is None:
                raise CheckError(f"{name} in {path} has no leakage without a condition")
            leakage[name] = total
            if name in clock_cells:
                pin = clock_cells[name]
                pattern = r"\n\s*pin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{(.*?)\n\s*(?:internal_power|timing|pin)\b"
                match = re.search(pattern, body, re.S)
                capacitance = re.search(r"\n\s*capacitance\s*:\s*([0-9.eE+-]+)", match.group(1)) if match else None
                if not capacitance:
                    raise CheckError(f"{name} in {path} gives no capacitance on {pin}")
                clock_pin[name] = float(capacitance.group(1)) * load_scale
    return leakage, clock_pin, units


def outline(master, place, lef, units):
    width, height = lef[master]["size"]
    if place[3] in TURNED:
        width, height = height, width
    x, y = int(place[1]) / units, int(place[2]) / units
    return x, y, x + width, y + height


def centre(master, place, lef, units):
    x0, y0, x1, y1 = outline(master, place, lef, units)
    return (x0 + x1) / 2.0, (y0 + y1) / 2.0


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))]


def spare_kind(rest, kinds):
    for kind in kinds:
        if rest == kind or re.fullmatch(re.escape(kind) + r"_\d+", rest):
            return kind
    return None


def check(options):
    failures = []
    setup = os.path.abspath(options.setup)
    definition = os.path.abspath(options.definition)

    # Work from the top of the checkout, since the setups source each other by relative path
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

    # Read the plan from the flow settings
    say(f"reading {options.setup}")
    plan, planned_reach, lef_paths, prefix, area_limit = read_setup(setup)
    reach = options.reach if options.reach is not None else planned_reach
    if reach is None:
        raise CheckError("no reach is given and the setup sets no spare_reach")
    kinds = [kind for kind, cell, count in plan]
    planned_cell = {kind: cell for kind, cell, count in plan}
    planned_count = {kind: count for kind, cell, count in plan}
    cluster_size = sum(planned_count.values())
    say("planned cluster: " + ", ".join(f"{kind} {cell} x{count}" for kind, cell, count in plan)
        + f"; {cluster_size} cells, reach {reach:g} um")

    # Read the views and the layout
    say(f"reading {len(lef_paths)} LEF views")
    lef = read_lef(lef_paths)
    for kind, cell, count in plan:
        if cell not in lef:
            raise CheckError(f"planned spare cell {cell} is not in the LEF views")
    flop_kinds = [kind for kind in kinds if lef[planned_cell[kind]]["clocks"]]
    for kind in flop_kinds:
        if "D" not in lef[planned_cell[kind]]["inputs"]:
            raise CheckError(f"spare flop {planned_cell[kind]} has no D pin")
    say(f"reading {options.definition}")
    units, components, nets = read_def(definition)
    say(f"{len(components)} components, {len(nets)} nets")
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            if pin[0] != "PIN" and pin in pin_net:
                raise CheckError(f"pin {pin[0]}/{pin[1]} is on nets {pin_net[pin]} and {net}")
            pin_net[pin] = net
    for name, (master, place) in components.items():
        if master not in lef:
            raise CheckError(f"cell {master} of {name} is not in the LEF views")

    # Sort the components
    macros = []
    logic = []
    counted = []
    spares = {}
    unplaced = 0
    on_macro = 0
    for name, (master, place) in components.items():
        cell_class = lef[master]["class"]
        if cell_class.startswith("BLOCK"):
            if place is None:
                raise CheckError(f"macro {name} is not placed")
            macros.append(outline(master, place, lef, units))
            continue
        if master.startswith(PHYSICAL_PREFIXES):
            continue
        counted.append(name)
        if name.startswith("spare_"):
            spares[name] = master
        elif place is not None:
            logic.append(name)
        else:
            unplaced += 1
    if not spares:
        raise CheckError(f"no spare cell is in {options.definition}")
    logic_centres = {}
    for name in logic:
        x, y = centre(components[name][0], components[name][1], lef, units)
        if any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in macros):
            on_macro += 1
            continue
        logic_centres[name] = (x, y)
    say(f"{len(counted)} placed cells without fill, taps and macros, {len(spares)} of them spare; "
        f"{len(macros)} macros")
    if unplaced:
        say(f"{unplaced} logic cells are not placed and are left out")
    if on_macro:
        say(f"{on_macro} logic cells lie on a macro and are left out, since legalization has not yet moved them off")

    # Group the spares by cluster
    clusters = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, master in sorted(spares.items()):
        match = re.fullmatch(r"spare_(\d+)_(.+)", name)
        kind = spare_kind(match.group(2), kinds) if match else None
        if kind is None:
            failures.append(f"{name} is of no planned kind")
            continue
        if master != planned_cell[kind]:
            failures.append(f"{name} is {master}, not the planned {planned_cell[kind]}")
        if components[name][1] is None:
            failures.append(f"{name} is not placed")
            continue
        clusters[match.group(1)][kind].append(name)
    say(f"{len(clusters)} clusters")

    # Check each cluster's mix and whether each spare is free
    status = {}
    cluster_centre = {}
    complete = {}
    short_clusters = 0
    for index in sorted(clusters, key=int):
        members = clusters[index]
        tie_nets = {f"spare_{index}_low", f"spare_{index}_high"}
        missing = [f"{kind} {len(members.get(kind, []))}/{planned_count[kind]}" for kind in kinds
                   if len(members.get(kind, [])) != planned_count[kind]]
        if missing:
            short_clusters += 1
            failures.append(f"cluster {index} holds " + ", ".join(missing))
        names = [name for kind in members for name in members[kind]]
        boxes = [outline(components[name][0], components[name][1], lef, units) for name in names]
        cluster_centre[index] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0,
                                 (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2.0)
        for kind, kind_names in members.items():
            for name in kind_names:
                master = lef[components[name][0]]
                free = True
                reasons = []
                if kind in ("tie_low", "tie_high"):
                    own = f"spare_{index}_{kind[4:]}"
                    net = pin_net.get((name, master["outputs"][0])) if master["outputs"] else None
                    if net != own:
                        free = False
                        reasons.append(f"drives {net}, not {own}")
                elif kind in flop_kinds:
                    net = pin_net.get((name, "D"))
                    if net not in tie_nets:
                        free = False
                        reasons.append(f"D on {net}")
                else:
                    for pin in master["outputs"]:
                        net = pin_net.get((name, pin))
                        if net is not None and len(nets[net]) > 1:
                            free = False
                            reasons.append(f"{pin} drives {net}")
                    for pin in master["inputs"]:
                        net = pin_net.get((name, pin))
                        if net not in tie_nets:
                            free = False
                            reasons.append(f"{pin} on {net}")
                status[name] = (free, "; ".join(reasons))
        free_kinds = [kind for kind in kinds if any(status[name][0] for name in members.get(kind, []))]
        complete[index] = len(free_kinds) == len(kinds)
        used = [name for name in names if not status[name][0]]
        x, y = cluster_centre[index]
        line = f"cluster {index} at ({x:.1f}, {y:.1f}): {len(names)} cells, {len(names) - len(used)} free"
        if used:
            line += ", used: " + ", ".join(f"{name} ({status[name][1]})" for name in sorted(used))
        if not complete[index]:
            line += ", lacks a free " + ", ".join(kind for kind in kinds if kind not in free_kinds)
        say(line)
    free_count = sum(1 for free, reason in status.values() if free)
    say(f"{len(clusters) - short_clusters} of {len(clusters)} clusters hold the planned mix; "
        f"{free_count} of {len(status)} spares free, {len(status) - free_count} used")
    if options.verbose:
        for name in sorted(status):
            say(f"  {name} {'free' if status[name][0] else 'used, ' + status[name][1]}")

    # Measure the reach from every logic cell to the nearest cluster with a free cell of every kind
    ready = [(index, *cluster_centre[index]) for index in sorted(complete, key=int) if complete[index]]
    say(f"measuring {len(logic_centres)} logic cells against {len(ready)} clusters with every kind free")
    if not ready:
        raise CheckError("no cluster has a free cell of every kind")
    distance = {}
    nearest = {}
    for name, (x, y) in logic_centres.items():
        distance[name], nearest[name] = min((math.hypot(x - cx, y - cy), index) for index, cx, cy in ready)
    if not distance:
        raise CheckError("no placed logic cell was found")
    worst = max(distance, key=distance.get)
    beyond = sorted((name for name in distance if distance[name] > reach), key=distance.get, reverse=True)
    say(f"nearest cluster: worst {distance[worst]:.2f} um ({worst} at "
        f"({logic_centres[worst][0]:.1f}, {logic_centres[worst][1]:.1f})), "
        f"99th percentile {percentile(distance.values(), 0.99):.2f} um, "
        f"median {percentile(distance.values(), 0.5):.2f} um")
    if beyond:
        for name in beyond[:5]:
            say(f"  beyond reach: {name} at ({logic_centres[name][0]:.1f}, {logic_centres[name][1]:.1f}), "
                f"{distance[name]:.2f} um from cluster {nearest[name]}")
        failures.append(f"{len(beyond)} logic cells lie beyond {reach:g} um of a cluster")

    # Find the clusters among each unit's registers
    say(f"units by the registers and clock gates that keep their names below {prefix or 'the top'}; "
        f"a cluster serves a unit when it lies within {reach:g} um of at least {UNIT_SHARE:.0%} of them")
    members = collections.defaultdict(list)
    for name, point in logic_centres.items():
        if name.startswith(prefix) and "/" in name[len(prefix):]:
            members[name[len(prefix):].split("/", 1)[0]].append(point)
    if not members:
        raise CheckError(f"no logic cell is named below {prefix}")
    for unit in sorted(members):
        points = members[unit]
        serving = []
        for index in sorted(cluster_centre, key=int):
            if not complete[index]:
                continue
            cx, cy = cluster_centre[index]
            near = sum(1 for x, y in points if math.hypot(x - cx, y - cy) <= reach)
            if near >= UNIT_SHARE * len(points):
                serving.append((index, near))
        listing = ", ".join(f"{index} ({100.0 * near / len(points):.0f}%)" for index, near in serving)
        say(f"unit {unit}: {len(points)} cells, {len(serving)} clusters: {listing or 'none'}")
        if not serving:
            failures.append(f"unit {unit} has no cluster")

    # Count the cost by kind
    counts = collections.Counter()
    for index, members_by_kind in clusters.items():
        for kind, kind_names in members_by_kind.items():
            counts[kind] += len(kind_names)
    area = {name: lef[components[name][0]]["size"][0] * lef[components[name][0]]["size"][1] for name in counted}
    spare_area = sum(area[name] for name in spares)
    total_area = sum(area.values())
    say("spare cells by kind: " + ", ".join(f"{kind} {counts[kind]}" for kind in kinds)
        + f"; {len(spares)} in all, {100.0 * len(spares) / len(counted):.2f}% of {len(counted)} placed cells")
    say(f"spare area {spare_area:.1f} um2, {100.0 * spare_area / total_area:.2f}% of {total_area:.1f} um2 of "
        f"placed cells")
    if area_limit is not None:
        if 100.0 * spare_area / total_area > area_limit:
            failures.append(f"spare area is {100.0 * spare_area / total_area:.2f}% of the cell area, over "
                            f"{area_limit:g}%")
        else:
            say(f"spare area within {area_limit:g}% of the cell area")

    # Price leakage and clock load at the typical corner
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    lib_paths = sorted(path for path in glob.glob(os.path.join(lib_dir, "*_TT_nldm_*.lib*"))
                       if re.search(r"_(LVT|SLVT)_TT_", path) and "FAKE" not in path)
    if not lib_paths:
        raise CheckError(f"no TT Liberty file is in {lib_dir}")
    masters = {components[name][0] for name in counted}
    clock_cells = {planned_cell[kind]: lef[planned_cell[kind]]["clocks"][0] for kind in flop_kinds}
    say(f"reading {len(lib_paths)} TT Liberty files for {len(masters)} cells")
    leakage, clock_pin, lib_units = read_liberty(lib_paths, masters, clock_cells)
    lacking = sorted(masters - set(leakage))
    if lacking:
        raise CheckError(f"{len(lacking)} cells have no TT leakage, such as {lacking[0]}")
    spare_leakage = sum(leakage[master] for master in spares.values())
    total_leakage = sum(leakage[components[name][0]] for name in counted)
    unit_text = " and ".join(sorted(f"{power}W" for power in lib_units))
    say(f"spare leakage at TT {spare_leakage * 1e6:.2f} uW, {100.0 * spare_leakage / total_leakage:.2f}% of "
        f"{total_leakage * 1e6:.1f} uW of placed cells (leakage_power groups without a when condition, summed over "
        f"VDD and VSS, Liberty unit {unit_text})")
    flops = [name for members_by_kind in clusters.values() for kind in flop_kinds
             for name in members_by_kind.get(kind, [])]
    clock_load = sum(clock_pin[spares[name]] for name in flops)
    clock_hz = options.clock_mhz * 1e6
    clock_power = clock_load * SUPPLY_V ** 2 * clock_hz
    say(f"spare flop clock pins: {len(flops)} x "
        + ", ".join(f"{cell} {pin} {clock_pin[cell] * 1e15:.4f} fF" for cell, pin in sorted(clock_cells.items()))
        + f" = {clock_load * 1e15:.2f} fF; C V^2 f at {SUPPLY_V} V and {options.clock_mhz:g} MHz "
        f"= {clock_power * 1e6:.2f} uW (pin load alone, without the flops' internal clock power)")

    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell clusters of a placed or routed DEF.")
    parser.add_argument("definition", metavar="DEF")
    parser.add_argument("setup", metavar="SETUP_TCL")
    parser.add_argument("--reach", type=float, help="um from a logic cell to a cluster, default spare_reach")
    parser.add_argument("--clock-mhz", type=float, default=937.5, help="core clock for the spare flops' clock power")
    parser.add_argument("--verbose", action="store_true", help="list every spare")
    options = parser.parse_args()
    try:
        failures = check(options)
    except (CheckError, OSError, EOFError, ValueError, IndexError, KeyError) as error:
        failures = [str(error)]
    if failures:
        for failure in failures:
            say(f"fault: {failure}")
        summary = "; ".join(failures[:3]) + (f"; {len(failures) - 3} more" if len(failures) > 3 else "")
        print(f"spare_check: FAIL ({summary})")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
