#!/usr/bin/env python3
"""Keep, prune, hold and splice net wiring in DEF for a metal-only change."""

import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rsv_slice8_a1"))
from def_wiring import layer_widths, net_name, read_names, special_wiring, split_nets  # noqa: E402


def fail(message):
    sys.exit(f"wiring: FAIL, {message}")


# Parse one net entry into its connections and wiring statements
STATEMENT = re.compile(r"^(M\d+)\s+\( (-?\d+) (-?\d+)(?: (-?\d+))? \)\s*(.*)$")


def parse_entry(entry):
    header, _, wiring = entry.partition("+ ROUTED")
    pins = set(re.findall(r"\( (\S+) (\S+) \)", header.split("+", 1)[0]))
    pins = {(inst.replace("\\", ""), pin) for inst, pin in pins}
    elements = []
    if wiring:
        for text in re.split(r"\s+NEW\s+", wiring.strip().rstrip(";").strip()):
            elements.append(parse_statement(text, net_name(entry)))
    return header, pins, elements


def parse_statement(text, name):
    match = STATEMENT.match(text.replace("TAPER ", "").strip())
    if not match:
        fail(f"unparsed wiring of {name}: {text}")
    layer, x, y, _, rest = match.groups()
    x, y = int(x), int(y)
    element = {"text": text.strip(), "layer": layer, "x0": x, "y0": y, "x1": x, "y1": y, "via": None, "rect": None}
    rest = rest.strip()
    rect = re.fullmatch(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
    end = re.fullmatch(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)(?:\s+(\S+))?", rest)
    if rect:
        dx0, dy0, dx1, dy1 = map(int, rect.groups())
        element["kind"] = "patch"
        element["rect"] = (x + dx0, y + dy0, x + dx1, y + dy1)
    elif re.fullmatch(r"\S+", rest):
        element["kind"] = "via"
        element["via"] = rest
    elif end:
        element["kind"] = "segment"
        element["x1"] = x if end.group(1) == "*" else int(end.group(1))
        element["y1"] = y if end.group(2) == "*" else int(end.group(2))
        element["via"] = end.group(3)
    else:
        fail(f"unparsed wiring of {name}: {text}")
    if element["via"] and not re.fullmatch(r"VIA\d\d", element["via"]):
        fail(f"via {element['via']} of {name} is not a routing via")
    return element


# Name the metal and via layers that an element occupies
def element_layers(element):
    layers = set()
    if element["kind"] != "via":
        layers.add(element["layer"])
    if element["via"]:
        lower = int(element["via"][3])
        layers.add(f"V{lower}")
        if element["kind"] == "via":
            layers.add(f"M{lower}")
            layers.add(f"M{lower + 1}")
    return layers


def via_layers(element):
    if not element["via"]:
        return set()
    lower = int(element["via"][3])
    return {f"M{lower}", f"M{lower + 1}"}


# Read the pin shapes of the cells, in microns, by master and pin
def read_pin_shapes(lef_paths):
    shapes = {}
    sizes = {}
    outputs = set()
    for path in lef_paths:
        master = pin = layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                    outputs.add((master, pin))
                elif words[0] == "RECT" and pin and layer and re.fullmatch(r"M\d+", layer):
                    shapes.setdefault((master, pin), []).append((layer, tuple(map(float, words[1:5]))))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = layer = None
    return shapes, sizes, outputs


def read_components(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components = {}
    for entry in re.findall(r"^\s*- .*?;", text[start:end], re.S | re.M):
        name = re.match(r"\s*- (\S+) (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if name and place:
            components[name.group(1).replace("\\", "")] = (name.group(2), int(place.group(1)), int(place.group(2)),
                                                          place.group(3))
    return components


# Place a pin's shapes in DEF units
def pin_rects(inst, pin, components, shapes, sizes, units):
    if inst not in components:
        fail(f"no placed component {inst}")
    master, x, y, orient = components[inst]
    if (master, pin) not in shapes:
        fail(f"no shapes for pin {pin} of {master}")
    width, height = sizes[master]
    rects = []
    for layer, (x0, y0, x1, y1) in shapes[(master, pin)]:
        if orient == "N":
            box = (x0, y0, x1, y1)
        elif orient == "S":
            box = (width - x1, height - y1, width - x0, height - y0)
        elif orient == "FN":
            box = (width - x1, y0, width - x0, y1)
        elif orient == "FS":
            box = (x0, height - y1, x1, height - y0)
        else:
            fail(f"orientation {orient} of {inst}")
        rects.append((layer, (x + round(box[0] * units), y + round(box[1] * units), x + round(box[2] * units),
                              y + round(box[3] * units))))
    return rects


# Find where two elements touch, or None
def on_segment(px, py, element, slack=0):
    x0, x1 = sorted((element["x0"], element["x1"]))
    y0, y1 = sorted((element["y0"], element["y1"]))
    return x0 - slack <= px <= x1 + slack and y0 - slack <= py <= y1 + slack


def points(element):
    if element["kind"] == "segment":
        return [(element["x0"], element["y0"]), (element["x1"], element["y1"])]
    return [(element["x0"], element["y0"])]


def end_of_via(element):
    if element["kind"] == "via":
        return element["x0"], element["y0"]
    return element["x1"], element["y1"]


# Work out which ports of each element touch what
def element_ports(elements, anchors, widths):
    ports = [dict() for _ in elements]
    for index, a in enumerate(elements):
        for other in range(index + 1, len(elements)):
            b = elements[other]
            found = touch(a, b)
            if found:
                ports[index].setdefault(port_of(a, *found), set()).add(("element", other))
                ports[other].setdefault(port_of(b, *found), set()).add(("element", index))
        for anchor, rects in anchors.items():
            for layer, (x0, y0, x1, y1) in rects:
                half = widths.get(layer, 0) // 2
                for px, py, on_layer in element_points(a):
                    if on_layer == layer and x0 - half <= px <= x1 + half and y0 - half <= py <= y1 + half:
                        ports[index].setdefault(port_of(a, layer, (px, py)), set()).add(("pin", anchor))
                if a["kind"] == "segment" and a["layer"] == layer:
                    sx0, sx1 = sorted((a["x0"], a["x1"]))
                    sy0, sy1 = sorted((a["y0"], a["y1"]))
                    if sx0 <= x1 + half and sx1 >= x0 - half and sy0 <= y1 + half and sy1 >= y0 - half:
                        px = min(max(x0, sx0), sx1)
                        py = min(max(y0, sy0), sy1)
                        ports[index].setdefault(port_of(a, layer, (px, py)), set()).add(("pin", anchor))
    return ports


def element_points(element):
    found = []
    if element["kind"] == "segment":
        found.append((element["x0"], element["y0"], element["layer"]))
        found.append((element["x1"], element["y1"], element["layer"]))
    for layer in via_layers(element):
        x, y = end_of_via(element)
        found.append((x, y, layer))
    return found


# Find where two elements touch: the layer and point, or None
def touch(a, b):
    if a["kind"] == "patch" or b["kind"] == "patch":
        return None
    for first, second in ((a, b), (b, a)):
        for px, py, layer in element_points(first):
            if second["kind"] == "segment" and second["layer"] == layer and on_segment(px, py, second):
                return layer, (px, py)
            if layer in via_layers(second) and (px, py) == end_of_via(second):
                return layer, (px, py)
    return None


# A segment's port is the point where something touches it, and a via's the layer
def port_of(element, layer, point):
    if element["kind"] == "via":
        return layer
    if element["kind"] == "segment" and element["via"] and point == end_of_via(element) and layer != element["layer"]:
        return layer
    return point


# Drop the wiring that no longer leads between two kept pins
def prune(elements, anchors, widths):
    ports = element_ports(elements, anchors, widths)
    alive = set(range(len(elements))) - {index for index, element in enumerate(elements) if element["kind"] == "patch"}
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            live_ports = [port for port, contacts in ports[index].items()
                          if any(kind == "pin" or other in alive for kind, other in contacts)]
            if len(live_ports) <= 1:
                alive.discard(index)
                changed = True
    # Keep each patch that touches a kept shape, and drop one that touches only dropped shapes
    for index, element in enumerate(elements):
        if element["kind"] != "patch":
            continue
        touching = [other for other, shape in enumerate(elements)
                    if shape["kind"] != "patch" and touches_patch(element, shape, widths)]
        if any(other in alive for other in touching) or not touching:
            alive.add(index)
    return [element for index, element in enumerate(elements) if index in alive]


# Name a branch apart from the wiring that it joins, which the session holds under the net's own name
def session_name(name, net):
    return name + "__branch" if net["join"] and net["kept"] else name


def touches_patch(patch, shape, widths):
    x0, y0, x1, y1 = patch["rect"]
    layer = patch["layer"]
    half = widths.get(layer, 0) // 2 + 1
    if shape["kind"] == "segment" and shape["layer"] == layer:
        sx0, sx1 = sorted((shape["x0"], shape["x1"]))
        sy0, sy1 = sorted((shape["y0"], shape["y1"]))
        return sx0 - half <= x1 and sx1 + half >= x0 and sy0 - half <= y1 and sy1 + half >= y0
    if layer in via_layers(shape):
        px, py = end_of_via(shape)
        return x0 - half <= px <= x1 + half and y0 - half <= py <= y1 + half
    return False


def entry_text(header, elements):
    header = header.rstrip().rstrip(";").rstrip()
    if not elements:
        return header + " ;\n"
    return header + "\n      + ROUTED " + "\n      NEW ".join(element["text"] for element in elements) + " ;\n"


def pins_text(pins):
    return " ".join(f"( {escape(inst)} {pin} )" for inst, pin in sorted(pins))


def escape(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def centre(rects):
    xs = [value for _, (x0, _, x1, _) in rects for value in (x0, x1)]
    ys = [value for _, (_, y0, _, y1) in rects for value in (y0, y1)]
    return sum(xs) / len(xs), sum(ys) / len(ys)


# Plan each changed net: the wiring kept, and the nets that the change routes
# A net that gains loads keeps its wiring and gets a branch from its driver's pin, which the branch shares with the
# kept wiring. The clusters' tie nets run across their cells' pins, so a tie net that loses a pin is routed again,
# unless it reaches a held layer.
def plan(start_def, patch_def, changed_list, held_layers, lef_paths, plan_path):
    changed = read_names(changed_list)
    held = set(held_layers.split())
    start_text = open(start_def).read()
    _, start_entries, _ = split_nets(start_def)
    _, patch_entries, _ = split_nets(patch_def)
    start = {net_name(entry): entry for entry in start_entries}
    patch = {net_name(entry): entry for entry in patch_entries}
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", start_text, re.M).group(1))
    components = read_components(start_text)
    shapes, sizes, outputs = read_pin_shapes(lef_paths)
    widths = layer_widths(lef_paths[0], units)
    for name in sorted(changed):
        if name not in patch:
            fail(f"changed net {name} is not in {patch_def}")
        if name in start and patch[name].partition("+ ROUTED")[2] != start[name].partition("+ ROUTED")[2]:
            fail(f"the wiring of {name} differs between {start_def} and {patch_def}")
    nets = {}
    for name in sorted(changed):
        _, new_pins, _ = parse_entry(patch[name])
        if name not in start:
            nets[name] = {"kind": "new", "pins": sorted(new_pins), "kept": [], "route": sorted(new_pins), "join": None}
            continue
        _, old_pins, elements = parse_entry(start[name])
        kept_pins = old_pins & new_pins
        added = new_pins - old_pins
        removed = old_pins - new_pins
        anchors = {pin: pin_rects(*pin, components, shapes, sizes, units) for pin in kept_pins}
        kept = prune(elements, anchors, widths) if removed else elements
        route = []
        join = None
        if removed and re.fullmatch(r"spare_\d+_(low|high)", name) and \
                not set().union(*map(element_layers, elements)) & held:
            kept = []
            route = sorted(new_pins)
        elif added:
            drivers = [pin for pin in kept_pins if (components[pin[0]][0], pin[1]) in outputs]
            if len(drivers) != 1:
                fail(f"{name} keeps {len(drivers)} drivers")
            join = drivers[0]
            route = sorted(added | {join})
        nets[name] = {"kind": "changed", "pins": sorted(new_pins), "removed": sorted(removed), "added": sorted(added),
                      "join": join, "kept": [element["text"] for element in kept], "route": route,
                      "dropped": [element["text"] for element in elements if element not in kept]}
        print(f"wiring: {name}: {len(kept)} of {len(elements)} shapes kept, {len(removed)} pins off, "
              f"{len(added)} on" + (f", branch from {join[0]}/{join[1]}" if join else "")
              + (", routed again" if route and not join else ""))
    with open(plan_path, "w") as stream:
        json.dump(nets, stream, indent=1)
    routed = sum(1 for net in nets.values() if net["route"])
    print(f"wiring: {len(nets)} changed nets, {routed} to route, plan in {plan_path}")


# Write the routing session's DEF: every net held as special wiring but the branches and new nets
def hold(patch_def, plan_path, tech_lef, out_def):
    nets = json.load(open(plan_path))
    before, entries, after = split_nets(patch_def)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", before, re.M).group(1))
    widths = layer_widths(tech_lef, units)
    routed = []
    held = []
    for entry in entries:
        name = net_name(entry)
        net = nets.get(name)
        if net is None:
            held.append(special_wiring(entry, widths))
            continue
        if net["route"]:
            routed.append(f"    - {escape(session_name(name, net))} {pins_text(tuple(pin) for pin in net['route'])}"
                          " + USE SIGNAL ;\n")
        if net["kind"] == "changed":
            route = {tuple(pin) for pin in net["route"]}
            pins = {tuple(pin) for pin in net["pins"]} - route
            if pins or net["kept"]:
                header = f"    - {escape(name)} {pins_text(pins)} + USE SIGNAL"
                elements = [parse_statement(text, name) for text in net["kept"]]
                held.append(special_wiring(entry_text(header, elements), widths))
    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", before + after, re.M | re.S)
    if not special:
        fail(f"no SPECIALNETS section in {patch_def}")
    text = before + f"NETS {len(routed)} ;\n" + "".join(routed) + "END NETS\n" + after
    text = text.replace(special.group(0), f"SPECIALNETS {int(special.group(1)) + len(held)} ;\n{special.group(2)}"
                        + "".join(held) + "END SPECIALNETS\n", 1)
    with open(out_def, "w") as stream:
        stream.write(text)
    print(f"wiring: {len(held)} nets held as special wiring and {len(routed)} left to route in {out_def}")


# Put the kept wiring and the routed branches into the patched DEF, and compare every layer with the start
def splice(patch_def, routed_def, plan_path, start_def, out_def, held_layers, report_path):
    nets = json.load(open(plan_path))
    before, entries, after = split_nets(patch_def)
    _, routed_entries, _ = split_nets(routed_def)
    routed = {net_name(entry): entry for entry in routed_entries}
    spliced = []
    for entry in entries:
        name = net_name(entry)
        net = nets.get(name)
        if net is None:
            spliced.append(entry)
            continue
        header = entry.partition("+ ROUTED")[0]
        elements = [parse_statement(text, name) for text in net["kept"]]
        if net["route"]:
            branch = session_name(name, net)
            if branch not in routed or "+ ROUTED" not in routed[branch]:
                fail(f"{name} was not routed")
            elements += parse_entry(routed[branch])[2]
        spliced.append(entry_text(header, elements))
    with open(out_def, "w") as stream:
        stream.write(before + f"NETS {len(spliced)} ;\n" + "".join(spliced) + "END NETS\n" + after)

    # Compare every net's shapes with the start, layer by layer
    _, start_entries, _ = split_nets(start_def)
    start = {net_name(entry): entry for entry in start_entries}
    layer_nets = {}
    for entry in spliced:
        name = net_name(entry)
        old = shapes_by_layer(start.get(name, ""), name)
        new = shapes_by_layer(entry, name)
        for layer in set(old) | set(new):
            if old.get(layer, []) != new.get(layer, []):
                layer_nets.setdefault(layer, set()).add(name)
    for name in set(start) - {net_name(entry) for entry in spliced}:
        fail(f"net {name} of the start is missing")
    held = set(held_layers.split())
    with open(report_path, "w") as stream:
        for layer in sorted(layer_nets, key=lambda layer: (layer[0], int(layer[1:]))):
            names = sorted(layer_nets[layer])
            stream.write(f"{layer} {len(names)} {' '.join(names)}\n")
            print(f"wiring: {layer} changed by {len(names)} nets: {' '.join(names[:6])}"
                  + (" ..." if len(names) > 6 else ""))
    touched = held & set(layer_nets)
    if touched:
        fail(f"held layers {' '.join(sorted(touched))} differ from {start_def}")
    print(f"wiring: {len(layer_nets)} layers changed; held layers equal to the start shape by shape: {held_layers}")


# Check the routing session's markers
# The session holds a branch apart from the wiring that it joins, so a short between the two at the driver's pin,
# and the minimum area of either piece there, are markers of the session alone. Every other marker fails.
def session(drc_report, plan_path):
    nets = json.load(open(plan_path))
    branched = {name for name, net in nets.items() if net["join"] and net["kept"]}
    text = open(drc_report).read()
    markers = re.findall(r"violation type: (.+?)\n\s*srcs: (.*?)\n", text)
    expected = 0
    unexpected = []
    for kind, sources in markers:
        names = [source.split(":", 1)[1] for source in sources.split()]
        bases = {name[:-len("__branch")] if name.endswith("__branch") else name for name in names}
        if len(bases) == 1 and bases <= branched and kind.strip() in ("Short", "Min Area"):
            expected += 1
        else:
            unexpected.append(f"{kind.strip()} {' '.join(names)}")
    if len(markers) != text.count("violation type:"):
        fail(f"unparsed markers in {drc_report}")
    print(f"wiring: {len(markers)} session markers, {expected} of them between a branch and the wiring it joins")
    if unexpected:
        fail(f"{len(unexpected)} markers of the routing session: {'; '.join(unexpected[:5])}")


def shapes_by_layer(entry, name):
    shapes = {}
    if "+ ROUTED" not in entry:
        return shapes
    for element in parse_entry(entry)[2]:
        if element["kind"] == "segment":
            ends = sorted([(element["x0"], element["y0"]), (element["x1"], element["y1"])])
            shapes.setdefault(element["layer"], []).append(("segment", tuple(ends)))
            if element["via"]:
                lower = element["via"][3]
                shapes.setdefault(f"V{lower}", []).append(("via", element["via"], end_of_via(element)))
                for layer in via_layers(element) - {element["layer"]}:
                    shapes.setdefault(layer, []).append(("via", element["via"], end_of_via(element)))
        elif element["kind"] == "via":
            lower = element["via"][3]
            shapes.setdefault(f"V{lower}", []).append(("via", element["via"], end_of_via(element)))
            for layer in via_layers(element):
                shapes.setdefault(layer, []).append(("via", element["via"], end_of_via(element)))
        else:
            shapes.setdefault(element["layer"], []).append(("patch", element["rect"]))
    return {layer: sorted(values) for layer, values in shapes.items()}


def main():
    if len(sys.argv) >= 8 and sys.argv[1] == "plan":
        plan(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[6], sys.argv[7:], sys.argv[5])
    elif len(sys.argv) == 6 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 9 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "session":
        session(*sys.argv[2:])
    else:
        sys.exit("usage: wiring.py plan START_DEF PATCH_DEF CHANGED_LIST PLAN_JSON HELD_LAYERS TECH_LEF CELL_LEF...\n"
                 "       wiring.py hold PATCH_DEF PLAN_JSON TECH_LEF OUT_DEF\n"
                 "       wiring.py splice PATCH_DEF ROUTED_DEF PLAN_JSON START_DEF OUT_DEF HELD_LAYERS REPORT\n"
                 "       wiring.py session DRC_REPORT PLAN_JSON")


if __name__ == "__main__":
    main()
