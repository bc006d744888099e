#!/usr/bin/env python3
"""Power and area breakdown of a signed-off database"""

import argparse
import collections
import glob
import gzip
import hashlib
import json
import math
import os
import re
import sys
import types

# Import the kinds from beside this script, without leaving a bytecode cache in the repository
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_kinds  # noqa: E402
from cell_kinds import fail, is_buffer, plain  # noqa: E402

cell_kinds.PROGRAM = "power_breakdown"

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
UNITS = ("u_engine_0", "u_engine_1", "u_engine_2", "u_engine_3", "u_engine_4", "u_engine_5", "u_engine_6",
         "u_engine_7", "u_replay", "u_intake", "u_dispatch", "u_crossbar", "u_collector", "u_table_access",
         "u_axil_regs", "u_clock_divider", "u_reset_tree")
TOLERANCE_MW = 0.001
TYPICAL_VOLTS = 0.7


def progress(message):
    print(f"power_breakdown: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path):
    with open(need(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    wanted = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "cell_area_um2", "placed_cells")
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return report


def read_instances(path):
    """Instance to (cell, internal, switching, leakage) in mW, from sign-off's power table."""
    table = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: the header is not understood: {header[:100]}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number} is not understood: {line.strip()[:100]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path} line {number}: the parts do not add up to the total")
            if fields[0] in table:
                fail(f"{path} line {number}: {fields[0]} is listed twice")
            table[fields[0]] = (fields[1], internal, switching, leakage)
    if not table:
        fail(f"{path} lists no instance")
    return table


def read_activity(path):
    """Pin activity as (toggles per second, duty), keyed as the workload names it (dots for slashes)."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number} is not understood: {line.strip()[:100]}")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def pin_activity(activity, instance, pin):
    key = f"{instance.replace('/', '.')}.{pin}"
    if key not in activity:
        fail(f"the workload gives no activity for {instance}/{pin}")
    return activity[key]


# Liberty

def liberty_tree(path):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(need(path), "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    # Some views end a simple attribute at the line's end, without the semicolon.
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)'
                       r'|(\w+)\s*\(([^)]*)\)[ \t]*;?|(\}))', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if not text[position:].strip():
                break
            fail(f"{path}: Liberty text not understood near: {text[position:position + 80].strip()}")
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip('"')
        elif match.group(5):
            stack[-1][2].setdefault(match.group(5), match.group(6))
        elif len(stack) > 1:
            stack.pop()
        else:
            fail(f"{path}: a brace closes no group")
    if len(stack) != 1 or not root[3]:
        fail(f"{path}: the Liberty groups are not closed")
    return root[3][0]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " "))]


def table_of(group):
    """Table group as (index_1, index_2, rows)."""
    attributes = group[2]
    first = numbers(attributes.get("index_1", ""))
    second = numbers(attributes.get("index_2", ""))
    values = numbers(attributes.get("values", ""))
    if not values:
        fail(f"a Liberty table {group[0]} has no values")
    if second:
        width = len(second)
        rows = [values[start:start + width] for start in range(0, len(values), width)]
    else:
        rows = [values]
    return first, second, rows


def interpolate(points, values, x):
    if len(points) < 2:
        return values[0]
    index = 0
    while index < len(points) - 2 and x > points[index + 1]:
        index += 1
    x0, x1 = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def lookup(table, x, y=None):
    first, second, rows = table
    if not second:
        return interpolate(first, rows[0], x) if first else rows[0][0]
    column = [interpolate(second, row, y) for row in rows]
    return interpolate(first, column, x)


def read_liberty(paths, timing=False):
    """Cells of the given Liberty files: pin caps in fF, clock-pin energies in J, limits and transitions."""
    cells = {}
    for path in paths:
        library = liberty_tree(path)
        attributes = library[2]
        unit = re.match(r"\s*([0-9.]+)\s*,\s*(ff|pf)\s*$", attributes.get("capacitive_load_unit", ""), re.I)
        seconds = {"1ps": 1e-12, "1ns": 1e-9}.get(attributes.get("time_unit", "1ns"))
        volts = {"1V": 1.0, "1mV": 1e-3}.get(attributes.get("voltage_unit", "1V"))
        if not unit or seconds is None or volts is None:
            fail(f"{path} gives units that are not understood")
        farads = float(unit.group(1)) * {"ff": 1e-15, "pf": 1e-12}[unit.group(2).lower()]
        templates = {group[1]: [group[2].get(key) for key in ("variable_1", "variable_2") if key in group[2]]
                     for group in library[3] if group[0] == "lu_table_template"}
        for cell in library[3]:
            if cell[0] != "cell":
                continue
            pins = {}
            groups = [group for group in cell[3] if group[0] == "pin"]
            for bus in (group for group in cell[3] if group[0] == "bus"):
                groups += [(pin[0], pin[1], {**bus[2], **pin[2]}, pin[3]) for pin in bus[3] if pin[0] == "pin"]
                groups.append(("pin", bus[1], bus[2], bus[3]))
            for group in groups:
                pin = group[2]
                caps = [float(pin[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                        if key in pin]
                entry = {"direction": pin.get("direction", ""), "cap_ff": max(caps, default=0.0) * farads / 1e-15,
                         "clock": pin.get("clock", "") == "true", "energy": [], "transition": []}
                if "max_capacitance" in pin:
                    entry["max_cap_ff"] = float(pin["max_capacitance"]) * farads / 1e-15
                for part in group[3]:
                    # OpenSTA scales energies by the capacitance unit times the voltage unit squared.
                    if part[0] == "internal_power" and "related_pin" not in part[2]:
                        tables = {sub[0]: table_of(sub) for sub in part[3] if sub[0] in ("rise_power", "fall_power")}
                        entry["energy"].append((part[2].get("when", ""), tables, farads * volts ** 2,
                                                seconds))
                    elif timing and part[0] == "timing":
                        for sub in part[3]:
                            if sub[0] in ("rise_transition", "fall_transition"):
                                entry["transition"].append((table_of(sub), templates.get(sub[1], []), seconds,
                                                            farads))
                pins[group[1]] = entry
            cells[cell[1]] = pins
    return cells


def pin_view(cells, master, pin):
    """Liberty pin of a cell, or its bus where the bus lists no pins."""
    pins = cells.get(master, {})
    view = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
    if view is None:
        fail(f"no Liberty view has the pin {master}/{pin}")
    return view


def transition_at(view, slew, load):
    """Worst output transition in seconds of a pin's arcs at an input slew (s) and load (F)."""
    worst = 0.0
    for table, variables, seconds, farads in view["transition"]:
        values = {"input_net_transition": slew / seconds, "total_output_net_capacitance": load / farads}
        if any(variable not in values for variable in variables):
            fail(f"a transition table is indexed by {variables}")
        worst = max(worst, lookup(table, *(values[variable] for variable in variables)) * seconds)
    return worst


def pin_energy(entry, slews, duty_of):
    """Energy per transition of an input pin, averaged over rise and fall and weighted by its conditions."""
    total = 0.0
    for when, tables, scale, seconds in entry["energy"]:
        values = [lookup(tables[edge], slews[edge] / seconds) for edge in ("rise_power", "fall_power")
                  if edge in tables]
        if values:
            total += sum(values) / len(values) * scale * (duty_of(when) if when else 1.0)
    return total


def parse_condition(text):
    """Liberty boolean expression as nested tuples."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", float(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&", "^") or (peek() is not None and peek() not in ("+", "|", ")")):
            operator = take() if peek() in ("*", "&", "^") else "*"
            node = ("xor" if operator == "^" else "and", node, primary())
        return node

    def expression():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def duty(tree, pin_duty):
    """Probability that a condition holds, with independent pins, as OpenSTA evaluates it."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return pin_duty(tree[1])
    if kind == "not":
        return 1.0 - duty(tree[1], pin_duty)
    left, right = duty(tree[1], pin_duty), duty(tree[2], pin_duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return 1.0 - (1.0 - left) * (1.0 - right)
    return left * (1.0 - right) + right * (1.0 - left)


# Layout and parasitics

def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(need(path)) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "MACRO":
                    macro = words[1]
                elif words and words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no cell size was found in the LEF views")
    return sizes


def read_positions(path, sizes):
    """Centre of each component and the location of each port, in microns."""
    positions = {}
    ports = {}
    section = None
    port = None
    scale = None
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith(("COMPONENTS ", "PINS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    width, height = sizes.get(match.group(2), (0.0, 0.0))
                    positions[plain(match.group(1))] = (int(match.group(3)) / scale + width / 2,
                                                         int(match.group(4)) / scale + height / 2)
            elif section == "PINS":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if match:
                    port = plain(match.group(1))
                placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if placed and port:
                    ports[port] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
    if scale is None or not positions:
        fail(f"{path} gives no placed component")
    return positions, ports


def read_spef_caps(path):
    """Total capacitance of each net in fF, streamed from a SPEF, and its design flow line."""
    names = {}
    caps = {}
    unit = None
    flow = ""
    in_map = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*D_NET"):
                words = line.split()
                try:
                    caps[plain(names.get(words[1], words[1]))] = float(words[2]) * unit
                except (IndexError, ValueError, TypeError):
                    fail(f"{path} line {number} is not understood: {line.strip()[:100]}")
            elif line.startswith("*DESIGN_FLOW"):
                flow = line.split(None, 1)[1].strip()
            elif line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"FF": 1.0, "PF": 1e3}.get(words[2].upper(), math.nan)
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith(("*PORTS", "*D_NET")):
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip()
            elif line.startswith("*PORTS"):
                in_map = False
    if not caps or unit is None or math.isnan(unit):
        fail(f"{path} gives no net capacitance")
    return caps, flow


def read_register_slews(path):
    """Rise and fall slew in seconds at each register clock pin, from sign-off's timing facts."""
    slews = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("register\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                slews[fields[1]] = {"rise_power": float(fields[6]) * 1e-9, "fall_power": float(fields[7]) * 1e-9}
            except (IndexError, ValueError):
                fail(f"{path} line {number} is not understood: {line.strip()[:100]}")
    if not slews:
        fail(f"{path} lists no register")
    return slews


def pin_lists(nets, masters, outputs):
    """Output and input nets of each instance."""
    drives = collections.defaultdict(list)
    reads = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in outputs.get(masters.get(instance), ()):
                drives[instance].append(net)
            else:
                reads[instance].append((net, pin))
    return drives, reads


def unit_of_name(name):
    parts = name.split("/")
    return parts[1] if len(parts) > 2 and parts[0] == "u_slice" else None


def read_design(options):
    """Every input, checked against sign-off's own figures."""
    signoff = options.signoff
    folder = options.flow
    design = types.SimpleNamespace(signoff=signoff, folder=folder, sdc=options.sdc)

    # Check that the flow folder holds the signed-off database
    progress(f"reading {signoff}/report.json")
    report = read_report(os.path.join(signoff, "report.json"))
    design.figures = report["figures"]
    for name in ("6_final.def", "1_synth.v"):
        inputs = report.get("inputs", {})
        recorded = [digest for key, digest in inputs.items()
                    if os.path.normpath(key) == os.path.normpath(os.path.join(folder, name))]
        if not recorded:
            recorded = [digest for key, digest in inputs.items() if key.endswith("/" + name)]
            if len(recorded) > 1:
                fail(f"sign-off's report records {len(recorded)} files named {name}, none in {folder}")
        if not recorded:
            fail(f"sign-off's report records no {name}")
        if sha256(os.path.join(folder, name)) != recorded[0]:
            fail(f"{folder}/{name} is not the database that sign-off read")
    progress(f"{folder}/6_final.def and 1_synth.v are the ones sign-off read")

    # Read the power table and check it against sign-off's figures
    progress(f"reading {signoff}/power/instances.tsv")
    table = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    design.table = table
    design.parts = [sum(row[index] for row in table.values()) for index in (1, 2, 3)]
    design.table_total = sum(design.parts)
    for label, mine in zip(("internal", "switching", "leakage"), design.parts):
        theirs = design.figures[f"{label}_power_mw"]
        if abs(mine - theirs) > TOLERANCE_MW:
            fail(f"the table's {label} power is {mine:.4f} mW, sign-off's {theirs:.4f} mW")
    design.stated_each = {}
    for item in options.macro_mw.split(","):
        name, _, value = item.partition("=")
        try:
            design.stated_each[name] = float(value)
        except ValueError:
            fail(f"the stated macro power {item} is not understood")
    macro_count = collections.Counter(row[0] for row in table.values() if row[0].startswith("fakeram"))
    if set(macro_count) - set(design.stated_each):
        fail(f"no stated power is given for {sorted(set(macro_count) - set(design.stated_each))[0]}")
    design.stated = sum(design.stated_each[cell] * count for cell, count in macro_count.items())
    design.grand = design.table_total + design.stated
    if abs(design.grand - design.figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the table's {design.table_total:.3f} mW and the macros' stated {design.stated:.3f} mW do not make "
             f"sign-off's {design.figures['power_mw']:.3f} mW")
    progress(f"{len(table)} instances, {design.table_total:.3f} mW; with the macros' stated "
             + " + ".join(f"{count} x {design.stated_each[cell]} mW" for cell, count in sorted(macro_count.items()))
             + f" = {design.stated:.1f} mW this is sign-off's {design.figures['power_mw']:.3f} mW")

    # Sort the final instances by kind
    progress(f"sorting the cells of {folder} by kind")
    sorted_cells = cell_kinds.sort_cells(folder)
    design.final = final = sorted_cells["final"]
    design.kind_of = sorted_cells["kind_of"]
    design.stages = sorted_cells["stages"]
    if set(final) != set(table):
        odd = sorted(set(final) ^ set(table))
        fail(f"{len(odd)} instances are in only one of 6_final.def and the power table, such as {odd[0]}")
    for name, (cell, *_) in table.items():
        if final[name] != cell:
            fail(f"{name} is {final[name]} in 6_final.def and {cell} in the power table")

    # Read the final netlist
    progress("reading the nets of 6_final.def")
    lef_files = cell_kinds.default_lefs()
    design.outputs = cell_kinds.read_directions(lef_files)
    design.sizes = read_sizes(lef_files)
    design.nets = cell_kinds.read_nets(os.path.join(folder, "6_final.def"))
    design.driver, design.input_net, design.output_net = cell_kinds.connect(design.nets, final, design.outputs)
    design.drives, _ = pin_lists(design.nets, final, design.outputs)

    # Read the typical Liberty views that sign-off's power run read
    power_script = os.path.join(signoff, "power", "power.tcl")
    with open(need(power_script)) as handle:
        listed = re.search(r"set ::so::libs \[list (.*?)\]\n", handle.read())
    if not listed:
        fail(f"{power_script} names no Liberty files")
    libraries = []
    for path in re.findall(r'"([^"]+)"', listed.group(1)):
        # Sign-off wrote the macro views into its run folder, which has since moved.
        libraries.append(os.path.join(signoff, "power", os.path.basename(path)) if "/power/" in path else path)
    progress(f"reading {len(libraries)} Liberty files of the typical corner")
    design.typical = read_liberty(libraries)
    for master in set(final.values()):
        if master not in design.typical and not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            fail(f"no typical Liberty view has {master}")

    # Read the activity, the clock slews and the parasitics
    progress(f"reading {signoff}/activity/activity.tcl")
    design.activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))
    progress(f"reading {signoff}/timing/func/TT/sta.tsv")
    design.clock_slews = read_register_slews(os.path.join(signoff, "timing", "func", "TT", "sta.tsv"))
    progress(f"reading {signoff}/parasitics/TT.spef")
    design.spef_caps, flow = read_spef_caps(os.path.join(signoff, "parasitics", "TT.spef"))
    progress(f"{len(design.spef_caps)} nets in the SPEF (design flow {flow}); pin capacitance is taken from Liberty")

    # Name the clock network's cells, the registers and the macros
    kind_of = design.kind_of
    design.tree = {name for name, kind in kind_of.items() if kind == "clock tree"}
    design.gates = {name for name, master in final.items() if master.startswith("ICG")}
    design.divider = {name for name in design.gates if unit_of_name(name) == "u_clock_divider"}
    design.flops = {name for name, master in final.items() if master.startswith(("SDF", "DFF"))}
    design.macros = {name for name, master in final.items() if master.startswith("fakeram")}
    return design


def clock_pin_power(design):
    """Internal power of each register and macro clock pin from Liberty, in mW."""
    table, typical, activity = design.table, design.typical, design.activity
    conditions = {}
    internal_of = {}
    checked = []
    for name in sorted(design.flops | design.macros):
        cell = table[name][0]
        pin = "clk" if name in design.macros else "CLK"
        slews = design.clock_slews.get(f"{name}/{pin}")
        if slews is None:
            fail(f"sign-off's timing facts give no slew at {name}/{pin}")

        def duty_of(when, name=name):
            if when not in conditions:
                try:
                    conditions[when] = parse_condition(when)
                except (ValueError, IndexError):
                    fail(f"the Liberty condition {when} is not understood")
            return duty(conditions[when], lambda each: pin_activity(activity, name, each)[1])

        energy = pin_energy(typical[cell][pin], slews, duty_of)
        internal_of[name] = energy * pin_activity(activity, name, pin)[0] * 1e3
        if internal_of[name] > table[name][1] * (1 + 1e-6) + 1e-9:
            fail(f"the clock-pin power of {name} exceeds its internal power in the table "
                 f"({internal_of[name]:.6g} against {table[name][1]:.6g} mW)")

        # Where no other pin toggles, the table's internal power is the clock pin's alone
        others = [pin_activity(activity, name, each)[0] for each in typical[cell] if each != pin
                  and f"{name.replace('/', '.')}.{each}" in activity]
        if name in design.flops and not any(others):
            checked.append((table[name][1], internal_of[name]))
    worst = max((abs(estimate - internal) / internal for internal, estimate in checked if internal), default=0.0)
    progress(f"register clock pins: Liberty's CLK energy at each pin's slew and conditions; on the "
             f"{len(checked)} flops whose other pins never toggle it matches the table within {100 * worst:.3f}%, "
             f"and on the other {len(design.flops) - len(checked)} it is an estimate")
    return internal_of


def power_by_group(design):
    """Workload power by group, with the clock network split into its parts."""
    table, final, nets = design.table, design.final, design.nets
    tree, gates, divider = design.tree, design.gates, design.divider
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    members = collections.Counter()

    def clock_role(instance, pin):
        if instance in tree or instance in divider:
            return "tree cells"
        if instance in gates and pin == "CLK":
            return "clock gates"
        if instance in design.flops and pin == "CLK":
            return "register clock pins"
        if instance in design.macros and pin == "clk":
            return "macro clock pins"
        fail(f"a clock net reaches {instance}/{pin} ({final[instance]}), which has no part in the clock network")

    # Split each clock net's switching power into its wire and its pins by capacitance
    checked = []
    for instance in sorted(tree | gates):
        cell, internal, switching, leakage = table[instance]
        home = "tree cells" if instance in tree or instance in divider else "clock gates"
        groups[home][0] += internal
        groups[home][2] += leakage
        members[home] += 1
        net = design.output_net.get(instance)
        if net is None:
            groups[home][1] += switching
            continue
        if net not in design.spef_caps:
            fail(f"the SPEF has no clock net {net}")
        members["tree wires"] += 1
        loads = [(load, pin) for load, pin in nets[net] if load not in ("PIN", instance)]
        pin_caps = [(clock_role(load, pin), pin_view(design.typical, final[load], pin)["cap_ff"])
                    for load, pin in loads]
        wire = design.spef_caps[net]
        total = wire + sum(cap for _, cap in pin_caps)
        groups["tree wires"][1] += switching * wire / total
        for role, cap in pin_caps:
            groups[role][1] += switching * cap / total
        driving_pin = next(pin for load, pin in nets[net] if load == instance)
        rate = pin_activity(design.activity, instance, driving_pin)[0]
        checked.append((switching, 0.5 * total * 1e-15 * TYPICAL_VOLTS ** 2 * rate * 1e3))
    booked = sum(actual for actual, _ in checked)
    modelled = sum(model for _, model in checked)
    apart = max(abs(model - actual) / actual for actual, model in checked if actual)
    progress(f"{members['tree wires']} clock nets; their switching power is {booked:.4f} mW in the table and "
             f"{modelled:.4f} mW as C V^2 f / 2 with the SPEF's wire and Liberty's pin capacitance "
             f"(each net within {100 * apart:.3f}%)")

    # Take the clock pins' internal power out of the registers and the macros
    clock_internal = clock_pin_power(design)
    kind_rows = {
        "synthesis": "combinational cells of synthesis",
        "hold": "hold cells",
        "hold, within setup repair": "hold cells",
        "port buffer": "port buffers",
        "scan input delay": "scan input delays",
        "spare": "spare cells (not flops)",
        "tie, split by repair": "tie cells split by repair",
        "physical: filler and decap": "fill, decap and taps",
        "tap": "fill, decap and taps",
    }
    spare_flops = [name for name in design.flops if design.kind_of[name] == "spare"]
    for name, (cell, internal, switching, leakage) in table.items():
        if name in tree or name in gates:
            continue
        if name in design.flops or name in design.macros:
            pins = "register clock pins" if name in design.flops else "macro clock pins"
            rest = "registers' own" if name in design.flops else "macros, rest of Liberty power"
            groups[pins][0] += clock_internal[name]
            groups[rest][0] += internal - clock_internal[name]
            groups[rest][1] += switching
            groups[rest][2] += leakage
            members[rest] += 1
            continue
        row = kind_rows.get(design.kind_of[name], design.kind_of[name])
        for index, value in enumerate((internal, switching, leakage)):
            groups[row][index] += value
        members[row] += 1
    members["register clock pins"] = members["registers' own"]
    members["macro clock pins"] = members["macros, rest of Liberty power"]

    # Print the power by group
    basis = {
        "tree cells": "exact; switching at their inputs split by capacitance",
        "clock gates": "exact; switching at their inputs split by capacitance",
        "tree wires": "clock nets' switching split by capacitance",
        "register clock pins": "internal estimated from Liberty; switching split by capacitance",
        "macro clock pins": "internal from Liberty (1.345 pJ an edge); switching split by capacitance",
        "registers' own": "table less the clock-pin estimate",
        "macros, rest of Liberty power": "table less the clock-pin energy",
    }
    order = ["tree cells", "clock gates", "tree wires", "register clock pins", "macro clock pins",
             "registers' own", "combinational cells of synthesis", "placer repair", "slew and load repair",
             "timing repair, buffers", "timing repair, rebuilt logic", "hold cells", "port buffers",
             "scan input delays", "spare cells (not flops)", "tie cells split by repair", "fill, decap and taps",
             "macros, rest of Liberty power"]
    unknown = [name for name in groups if name not in order]
    if unknown:
        fail(f"no row for the group {unknown[0]}")
    grand = design.grand
    print(f"\nWorkload power at TT by group (mW; share of {grand:.3f} mW)")
    print(f"{'group':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} "
          f"{'share':>7s}  basis")
    added = [0.0, 0.0, 0.0]
    for name in order:
        values = groups.get(name, (0.0, 0.0, 0.0))
        added = [a + b for a, b in zip(added, values)]
        label = ("clock: " if name in order[:5] else "") + name
        print(f"{label:34s} {members[name]:7d} {values[0]:9.3f} {values[1]:9.3f} {values[2]:8.3f} "
              f"{sum(values):8.3f} {100 * sum(values) / grand:6.2f}%  {basis.get(name, 'exact')}")
    print(f"{'macros, stated power':34s} {members['macro clock pins']:7d} {'':9s} {'':9s} {'':8s} "
          f"{design.stated:8.3f} {100 * design.stated / grand:6.2f}%  specification, not in the table")
    print(f"{'all':34s} {'':7s} {added[0]:9.3f} {added[1]:9.3f} {added[2]:8.3f} {sum(added) + design.stated:8.3f} "
          f"{100 * (sum(added) + design.stated) / grand:6.2f}%")
    if any(abs(mine - theirs) > TOLERANCE_MW for mine, theirs in zip(added, design.parts)):
        fail(f"the groups add up to {sum(added):.4f} mW, the table to {design.table_total:.4f} mW")
    clock_cells = sum(sum(table[name][1:]) for name in tree | gates)
    network = sum(sum(groups[name]) for name in order[:3])
    clocked = sum(sum(groups[name]) for name in order[:5])
    print(f"clock network in all: {clocked:.3f} mW ({100 * clocked / grand:.2f}%); tree cells, gates and wires "
          f"{network:.3f} mW ({100 * network / grand:.2f}%); sign-off's clock group ({len(tree | gates)} tree cells "
          f"and gates with their nets) is {clock_cells:.3f} mW (report: {design.figures['clock_power_mw']:.3f} mW)")
    sequential = groups["registers' own"][0] + groups["register clock pins"][0] + sum(
        groups["registers' own"][1:])
    macro_table = groups["macro clock pins"][0] + sum(groups["macros, rest of Liberty power"])
    print(f"sign-off's sequential group is {design.figures['sequential_power_mw']:.3f} mW, here the registers' own "
          f"power and their clock pins' internal power make {sequential:.3f} mW; its macro group less the stated "
          f"power is {design.figures['macro_power_mw'] - design.stated:.3f} mW, here the macros' clock pins' "
          f"internal power and the rest make {macro_table:.3f} mW")
    print(f"the {len(spare_flops)} spare flops are counted with the registers; their clock pins take "
          f"{sum(clock_internal[name] for name in spare_flops):.3f} mW of internal power")
    print("the clk port's own net is not in the table, which books a net's switching power on its driving cell")
    return groups


def power_by_unit(design):
    """Workload power by unit, cells without hierarchy booked to the unit of their loads."""
    progress("booking the cells to units by the loads they drive")
    final, kind_of, nets, driver = design.final, design.kind_of, design.nets, design.driver
    unit = {}
    for name in final:
        if kind_of[name] in ("physical: filler and decap", "tap"):
            continue
        if name in design.tree:
            unit[name] = "clock network"
        elif kind_of[name] == "spare":
            unit[name] = "spare cells"
        elif unit_of_name(name):
            unit[name] = unit_of_name(name)
    flat_buffers = {name for name, master in final.items() if is_buffer(master) and not unit_of_name(name)
                    and name not in design.tree and kind_of[name] != "spare"}

    def votes(net, seen):
        """Units of a net's real loads, through buffers without hierarchy, and the loads not yet booked."""
        found = collections.Counter()
        waiting_loads = 0
        for load, pin in nets[net]:
            if load == "PIN":
                found["top-level ports"] += 1
            elif load == driver.get(net):
                continue
            elif load in flat_buffers and load in design.output_net:
                following = design.output_net[load]
                if following not in seen:
                    seen.add(following)
                    more, waiting_more = votes(following, seen)
                    found.update(more)
                    waiting_loads += waiting_more
            elif load in unit:
                found[unit[load]] += 1
            else:
                waiting_loads += 1
        return found, waiting_loads

    # Book a cell once all its loads are booked, and settle the rest by the loads already booked
    waiting = [name for name in final if name not in unit and kind_of[name] not in ("physical: filler and decap",
                                                                                    "tap")]
    strict = True
    while waiting:
        left = []
        for name in waiting:
            found = collections.Counter()
            waiting_loads = 0
            for net in design.drives.get(name, []):
                more, waiting_more = votes(net, {net})
                found.update(more)
                waiting_loads += waiting_more
            found.pop("clock network", None)
            if found and (waiting_loads == 0 or not strict):
                best = max(found.values())
                leaders = [item for item, count in found.items() if count == best]
                unit[name] = leaders[0] if len(leaders) == 1 else "several units, no majority"
            else:
                left.append(name)
        if len(left) == len(waiting):
            if not strict:
                for name in left:
                    unit[name] = "drives no real load"
                break
            strict = False
        else:
            strict = True
        waiting = left

    # Name the cells that no unit took
    for label in ("several units, no majority", "drives no real load"):
        kinds = collections.Counter(kind_of[name] for name, each in unit.items() if each == label)
        progress(f"{label}: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    unloaded = collections.Counter(kind_of[name] for name in final if design.drives.get(name) and all(
        load == name for net in design.drives[name] for load, _ in nets[net]))
    progress("cells whose outputs reach no pin at all: " + ", ".join(f"{kind} {count}" for kind, count in
                                                                     unloaded.most_common()))

    # Print the power by unit
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, row_unit in unit.items():
        row = by_unit[row_unit]
        master = final[name]
        if master.startswith("fakeram"):
            row[5] += design.stated_each[master]
        else:
            width, height = design.sizes[master]
            row[0] += 1
            row[1] += width * height
        for index in range(3):
            row[2 + index] += design.table[name][1 + index]
    print("\nPower by unit (mW; cells without hierarchy go to the unit that most of their real loads are in; "
          "placed cells and their area in um2, macros counted in power alone; stated = the macros' stated power)")
    print(f"{'unit':26s} {'cells':>7s} {'area':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} "
          f"{'stated':>7s} {'total':>8s} {'share':>7s}")
    names = [name for name in UNITS if name in by_unit] + sorted(name for name in by_unit if name not in UNITS)
    sums = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for name in names:
        sums = [a + b for a, b in zip(sums, by_unit[name])]
    for name in names + ["all"]:
        row = sums if name == "all" else by_unit[name]
        print(f"{name:26s} {row[0]:7d} {row[1]:9.2f} {row[2]:9.3f} {row[3]:9.3f} {row[4]:8.3f} {row[5]:7.1f} "
              f"{sum(row[2:6]):8.3f} {100 * sum(row[2:6]) / design.grand:6.2f}%")
    if abs(sum(sums[2:5]) - design.table_total) > TOLERANCE_MW:
        fail(f"the units add up to {sum(sums[2:5]):.4f} mW, the table to {design.table_total:.4f} mW")


def area_by_kind(design):
    """Cell area by kind, checked against sign-off's cell area."""
    final, sizes, figures = design.final, design.sizes, design.figures
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in design.kind_of.items():
        width, height = sizes[final[name]]
        by_kind[kind][0] += 1
        by_kind[kind][1] += width * height
    physical = ("physical: filler and decap", "tap", "macro")
    logic_cells = sum(count for kind, (count, _) in by_kind.items() if kind not in physical)
    logic_area = sum(area for kind, (_, area) in by_kind.items() if kind not in physical)
    print("\nCell area by kind (um2, LEF sizes of the final masters)")
    print(f"{'kind':34s} {'cells':>7s} {'area':>10s} {'share':>7s}")
    for kind, (count, area) in sorted(by_kind.items(), key=lambda item: -item[1][1]):
        if kind not in physical:
            print(f"{kind:34s} {count:7d} {area:10.2f} {100 * area / logic_area:6.2f}%")
    print(f"{'placed cells':34s} {logic_cells:7d} {logic_area:10.2f}")
    for kind in physical:
        count, area = by_kind[kind]
        print(f"{'not counted: ' + kind:34s} {count:7d} {area:10.2f}")
    if abs(logic_area - figures["cell_area_um2"]) > 0.01 or logic_cells != figures["placed_cells"]:
        fail(f"the placed cells are {logic_cells} with {logic_area:.2f} um2, sign-off's {figures['placed_cells']} "
             f"with {figures['cell_area_um2']:.2f} um2")
    print(f"sign-off's cell_area_um2 {figures['cell_area_um2']:.2f} and placed_cells {figures['placed_cells']} count "
          f"the placed cells without fill, decap, taps and macros")


def placer_netlist(design):
    """The placer's buffers on 3_1_global.def, each with the root net of its chain."""
    floorplan = design.stages["2_floorplan"]
    placed = design.stages["3_1_global"]
    added = {name for name in placed if name not in floorplan and not name.startswith("spare_")}
    odd = [name for name in added if not is_buffer(placed[name])]
    if odd:
        fail(f"{len(odd)} cells of the placer's repair are not buffers, such as {odd[0]}")
    kept = sum(1 for name in added if name in design.final)
    progress(f"placer's repair: {len(added)} cells first in 3_1_global besides the spares, {kept} of them in "
             f"6_final and {len(added) - kept} removed by later steps")

    # Trace every buffer back to its root net on the placer's netlist
    progress("reading the nets and places of 3_1_global.def")
    path = os.path.join(design.folder, "3_1_global.def")
    nets = cell_kinds.read_nets(path)
    driver, input_net, output_net = cell_kinds.connect(nets, placed, design.outputs)
    drives, reads = pin_lists(nets, placed, design.outputs)
    positions, ports = read_positions(path, design.sizes)
    kind = {name: "placer repair" for name in added}
    root_of = {}
    for name in sorted(added):
        root_of[name] = cell_kinds.chain_root(name, kind, placed, driver, input_net, added=("placer repair",))
        if root_of[name] is None:
            fail(f"placer buffer {name} has no input net")
    return types.SimpleNamespace(floorplan=floorplan, placed=placed, added=added, nets=nets, driver=driver,
                                 output_net=output_net, drives=drives, reads=reads, positions=positions, ports=ports,
                                 root_of=root_of, roots=collections.Counter(root_of.values()))


def placer_reasons(design, placer):
    """Limit that each root net broke before the repair, by Liberty and placement alone."""
    nets, driver, added = placer.nets, placer.driver, placer.added

    def real_loads(net):
        """Loads behind the placer's buffers; the scan inputs were stitched after the repair."""
        found = []
        waiting = [net]
        while waiting:
            current = waiting.pop()
            for load, pin in nets[current]:
                if load == "PIN":
                    if driver.get(current) is not None:
                        found.append(("PIN", pin))
                elif load == driver.get(current):
                    continue
                elif load in added and placer.output_net.get(load):
                    waiting.append(placer.output_net[load])
                elif pin != "SI":
                    found.append((load, pin))
        return found

    # Read the slow corner, the slew limit and the input driver that placement worked to
    progress("reading the slow-corner Liberty files that placement read")
    slow_files = sorted(path for vt in ("LVT", "SLVT") for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
                        for path in glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
    slow_files += [os.path.join(LIB_DIR, "fakeram_256x128.lib"), os.path.join(LIB_DIR, "fakeram7_256x32.lib")]
    slow = read_liberty(slow_files, timing=True)
    with open(need(design.sdc)) as handle:
        text = handle.read()
    limit = re.search(r"set_max_transition\s+([0-9.]+)\s+\[current_design\]", text)
    drive = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)", text)
    if not limit or not drive:
        fail(f"{design.sdc} sets no slew limit or input driver")
    slew_limit = float(limit.group(1)) * 1e-12
    fanout_limit = re.search(r"set_max_fanout\s+(\d+)", text)
    rc_script = os.path.join(FLOW_HOME, "platforms", "asap7", "setRC.tcl")
    with open(need(rc_script)) as handle:
        wire = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", handle.read())
    if not wire:
        fail(f"{rc_script} sets no signal wire RC")
    ohms_per_um = float(wire.group(1)) * 1e3
    farads_per_um = float(wire.group(2)) * 1e-15

    # Classify each root net by its loads, its span and its driver as placed before the repair
    reasons = {}
    details = {}
    for root in sorted(placer.roots):
        source = driver.get(root)
        if source is None:
            master, pin = drive.group(1), drive.group(2)
            points = [placer.ports[name] for load, name in nets[root] if load == "PIN" and name in placer.ports]
        else:
            master = placer.floorplan.get(source, placer.placed[source])
            pin = next(name for load, name in nets[root] if load == source)
            points = [placer.positions[source]]
        loads = real_loads(root)
        pins_ff = 0.0
        for load, name in loads:
            if (load == "PIN" and name not in placer.ports) or (load != "PIN" and load not in placer.positions):
                fail(f"3_1_global.def gives no place for {name if load == 'PIN' else load}")
            if load == "PIN":
                points.append(placer.ports[name])
            else:
                points.append(placer.positions[load])
                pins_ff += pin_view(slow, placer.floorplan.get(load, placer.placed[load]), name)["cap_ff"]
        length = max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(
            y for _, y in points)
        load_ff = pins_ff + length * farads_per_um / 1e-15
        view = pin_view(slow, master, pin)
        if "max_cap_ff" not in view or not view["transition"]:
            fail(f"the slow corner has no limit or transition for {master}/{pin}")
        driven = transition_at(view, 50e-12, load_ff * 1e-15)
        wire_slew = math.log(9) * ohms_per_um * length * (farads_per_um * length / 2 + pins_ff * 1e-15)
        if fanout_limit and len(loads) > int(fanout_limit.group(1)):
            reasons[root] = "fanout"
        elif load_ff > view["max_cap_ff"]:
            reasons[root] = "capacitance"
        elif driven > slew_limit:
            reasons[root] = "slew"
        elif math.hypot(driven, wire_slew) > slew_limit:
            reasons[root] = "wire length"
        else:
            reasons[root] = "within the limits by this estimate"
        details[root] = (len(loads), length, load_ff, view["max_cap_ff"], master)
    note = (f"The reason is a classification of each root net on 3_1_global.def, not the repair's own. It takes the "
            f"loads behind the placer's buffers (scan inputs left out, as they were stitched later), the box of the "
            f"pins as wire at {farads_per_um / 1e-15:.4f} fF/um and {ohms_per_um:.1f} ohm/um, slow-corner pin "
            f"capacitance, and the driver as it was before the repair (ports: {drive.group(1)}) with its "
            f"max_capacitance and its slow-corner transition at a 50 ps input slew against the "
            f"{slew_limit * 1e12:.0f} ps limit. ")
    if not fanout_limit:
        note += "Neither the constraints nor the Liberty views set a fanout limit, so no net counts as fanout. "
    note += ("Wire length means that the driver meets both limits but the wire's RC slew would take the far end "
             "over the slew limit.")
    return reasons, details, note


def placer_groups(placer):
    """Net group of each root net, by its driver and the registers around it."""
    progress("sorting the root nets into groups")
    nets, driver = placer.nets, placer.driver

    def family(instance, pin=None):
        if instance == "PIN":
            return "port " + re.sub(r"\[.*", "", pin)
        unit = unit_of_name(instance)
        if not unit:
            return None
        name = f"{unit}/{'/'.join(instance.split('/')[2:])}"
        if pin and placer.placed[instance].startswith("fakeram"):
            return name + ":" + re.sub(r"\[.*", "", pin)
        return name

    def endpoints(net, limit=4000):
        """Registers, macros and ports that a net feeds through logic without hierarchy."""
        found = collections.Counter()
        seen = {net}
        waiting = [net]
        steps = 0
        while waiting and steps < limit:
            current = waiting.pop()
            for load, pin in nets[current]:
                if load == driver.get(current) or pin == "SI" or (load == "PIN" and driver.get(current) is None):
                    continue
                name = family(load, pin)
                if name:
                    found[name] += 1
                    continue
                steps += 1
                for following in placer.drives.get(load, []):
                    if following not in seen:
                        seen.add(following)
                        waiting.append(following)
        return found

    def sources(net, limit=4000):
        """Registers, macros and ports that feed a net through logic without hierarchy."""
        found = collections.Counter()
        seen = {net}
        waiting = [net]
        steps = 0
        while waiting and steps < limit:
            current = waiting.pop()
            source = driver.get(current)
            if source is None:
                found.update(family("PIN", pin) for load, pin in nets[current] if load == "PIN")
                continue
            name = family(source)
            if name:
                found[name] += 1
                continue
            steps += 1
            for previous, _ in placer.reads.get(source, []):
                if previous not in seen:
                    seen.add(previous)
                    waiting.append(previous)
        return found

    def share(found, test):
        total = sum(found.values())
        return total and sum(count for name, count in found.items() if test(name)) / total

    def write_bus(name):
        return name.startswith("u_replay/g_slice[") or re.match(r"u_replay/u_bank_\d+/u_macro:wd_in$", name)

    def hit_logic(name):
        return name.startswith(("port s_hit", "u_dispatch/", "u_collector/"))

    def hit_end(name):
        return name.startswith(("u_dispatch/", "u_collector/", "port m_vrd"))

    groups = {}
    other_unit = {}
    for root in placer.roots:
        source = driver.get(root)
        origin = (family(source) if source else family("PIN", root)) or ""
        ends = endpoints(root)
        if root == "scan_en":
            groups[root] = "scan enable"
        elif root in ("rst_n", "s_axil_aresetn") or origin.startswith("u_reset_tree/"):
            groups[root] = "resets"
        elif origin.startswith("u_replay/g_slice[") or share(ends, write_bus) > 0.5:
            groups[root] = "replay write bus"
        elif origin.startswith(("u_crossbar/", "u_replay/g_read[")):
            groups[root] = "crossbar line outputs"
        elif hit_logic(origin) or share(sources(root), hit_logic) > 0 or share(ends, hit_end) > 0.5:
            groups[root] = "hit and verdict paths"
        else:
            groups[root] = "other"
            units = collections.Counter(name.split("/")[0] for name in ends.elements())
            other_unit[root] = units.most_common(1)[0][0] if units else "no register"
    return groups, other_unit


def placer_report(design):
    """The placer's repair by the reason its nets needed it and by net group."""
    placer = placer_netlist(design)

    # Show what the global placement log says of the repair
    log = os.path.join(design.folder, "3_1_global.log")
    with open(need(log)) as handle:
        lines = [line.strip() for line in handle if "delta area" in line]
    if not lines:
        fail(f"{log} reports no repair area")
    print("\nPlacer's repair: the global placement log gives only the area that each call added, no count by reason")
    for line in lines:
        print(f"  {line}")
    reasons, details, note = placer_reasons(design, placer)
    groups, other_unit = placer_groups(placer)

    def tally(key_of):
        rows = collections.defaultdict(lambda: [set(), 0, 0.0, 0, 0.0, 0.0, 0.0, 0.0])
        for name in placer.added:
            root = placer.root_of[name]
            row = rows[key_of(root)]
            row[0].add(root)
            row[1] += 1
            width, height = design.sizes[placer.placed[name]]
            row[2] += width * height
            if name in design.final:
                row[3] += 1
                width, height = design.sizes[design.final[name]]
                row[4] += width * height
                for index in range(3):
                    row[5 + index] += design.table[name][1 + index]
        return rows

    def show(title, rows, order=None):
        print(f"\n{title}")
        print(f"{'':34s} {'root':>6s} {'in 3_1_global':>20s} {'in 6_final':>20s} {'workload power, mW':>28s}")
        print(f"{'':34s} {'nets':>6s} {'cells':>8s} {'area':>11s} {'cells':>8s} {'area':>11s} "
              f"{'internal':>9s} {'switching':>9s} {'total':>8s}")
        totals = [0, 0, 0.0, 0, 0.0, 0.0, 0.0, 0.0]
        for key in order or sorted(rows, key=lambda item: -rows[item][1]):
            if key not in rows:
                continue
            values = [len(rows[key][0])] + rows[key][1:]
            totals = [a + b for a, b in zip(totals, values)]
            print(f"{key:34s} {values[0]:6d} {values[1]:8d} {values[2]:11.2f} {values[3]:8d} {values[4]:11.2f} "
                  f"{values[5]:9.3f} {values[6]:9.3f} {sum(values[5:8]):8.3f}")
        print(f"{'all':34s} {totals[0]:6d} {totals[1]:8d} {totals[2]:11.2f} {totals[3]:8d} {totals[4]:11.2f} "
              f"{totals[5]:9.3f} {totals[6]:9.3f} {sum(totals[5:8]):8.3f}")

    # Print the repair by reason and by group
    print(f"\n{note}")
    show("Placer's repair by reason", tally(lambda root: reasons[root]),
         ["fanout", "capacitance", "slew", "wire length", "within the limits by this estimate"])
    bands = collections.Counter()
    for count, *_ in details.values():
        bands["1-8" if count <= 8 else "9-32" if count <= 32 else "33-128" if count <= 128 else "over 128"] += 1
    print("root nets by fanout: " + ", ".join(f"{band} {bands[band]}" for band in ("1-8", "9-32", "33-128",
                                                                                    "over 128")))
    show("Placer's repair by net group", tally(lambda root: groups[root]),
         ["replay write bus", "crossbar line outputs", "hit and verdict paths", "scan enable", "resets", "other"])
    rows = tally(lambda root: other_unit.get(root, ""))
    rows.pop("", None)
    show("The group 'other' by the unit that most of the registers its nets feed are in", rows)
    print("\nRoot nets that take the most placer buffers")
    for root, count in placer.roots.most_common(12):
        loads, length, load_ff, limit_ff, master = details[root]
        print(f"  {count:5d}  {root:12s} {groups[root]:22s} {reasons[root]:12s} {loads:6d} loads, "
              f"{length:6.1f} um, {load_ff:7.1f} fF against {limit_ff:.1f} fF of {master}")


def main():
    parser = argparse.ArgumentParser(description="Split a signed-off database's workload power and cell area.")
    parser.add_argument("--signoff", default="/var/cache/heron-rsv/a0_signoff", help="sign-off run folder")
    parser.add_argument("--flow", default="build/flow8", help="flow build folder of the same database")
    parser.add_argument("--sdc", default="constraints/rsv_slice8.func.sdc", help="functional constraints")
    parser.add_argument("--macro-mw", default="fakeram_256x128=4.0,fakeram7_256x32=1.5",
                        help="stated power of each macro, which sign-off adds to the table's total")
    design = read_design(parser.parse_args())
    power_by_group(design)
    power_by_unit(design)
    area_by_kind(design)
    placer_report(design)
    print(f"\npower_breakdown: PASS, the groups and the units add up to the table's {design.table_total:.3f} mW, "
          f"and the area to sign-off's {design.figures['cell_area_um2']:.2f} um2")


if __name__ == "__main__":
    main()
