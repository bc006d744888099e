#!/usr/bin/env python3
"""Hold and splice net wiring in DEF for a metal-only change."""

import os
import re
import sys


# Split a DEF into the text before NETS, the net entries and the text after
def split_nets(path):
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"def_wiring: FAIL, no NETS section in {path}")
    body = text[start.end():end.start()]
    entries = re.findall(r"^\s*- .*?;\s*$\n?", body, re.S | re.M)
    if sum(len(entry) for entry in entries) != len(body):
        sys.exit(f"def_wiring: FAIL, unparsed text in the NETS section of {path}")
    if len(entries) != int(start.group(1)):
        sys.exit(f"def_wiring: FAIL, {len(entries)} nets in {path} against the {start.group(1)} that it declares")
    return text[:start.start()], entries, text[end.end():]


def net_name(entry):
    return entry.split(None, 2)[1].replace("\\", "")


# Read the default wire widths of the routing layers, in DEF units
def layer_widths(tech_lef, units):
    widths = {}
    layer = None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                widths[layer] = round(float(words[1]) * units)
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


# Turn one net's regular wiring into special wiring with the same shapes
# Regular wire ends extend by half the width unless a point gives its own extension, and special wire ends
# take the extension that each point gives, so every point is written with its extension.
def special_wiring(entry, widths):
    header, _, wiring = entry.partition("+ ROUTED")
    header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header).rstrip()
    header = header.rstrip(";").rstrip()
    if not wiring:
        return header + " ;\n"
    statements = re.split(r"\s+NEW\s+", wiring.strip().rstrip(";").strip())
    parts = []
    for statement in statements:
        tokens = statement.replace("TAPER ", "").split()
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        width = widths[layer]
        rect = re.fullmatch(r"\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        if rect:
            x, y, x0, y0, x1, y1 = map(int, rect.groups())
            parts.append(f"+ RECT {layer} ( {x + x0} {y + y0} ) ( {x + x1} {y + y1} )")
            continue
        via = re.fullmatch(r"\( (-?\d+) (-?\d+) \) (\S+)", rest)
        if via:
            parts.append(f"{layer} {width} ( {via.group(1)} {via.group(2)} ) {via.group(3)}")
            continue
        path = re.fullmatch(r"\( (-?\d+) (-?\d+)(?: (-?\d+))? \) \( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)( \S+)?", rest)
        if not path:
            sys.exit(f"def_wiring: FAIL, unparsed wiring of {net_name(entry)}: {statement}")
        x0, y0, e0, x1, y1, e1, end_via = path.groups()
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        e0 = e0 if e0 is not None else width // 2
        e1 = e1 if e1 is not None else width // 2
        part = f"{layer} {width} ( {x0} {y0} {e0} ) ( {x1} {y1} {e1} )"
        if end_via:
            part += end_via
        parts.append(part)
    routed = [part for part in parts if not part.startswith("+ RECT")]
    rects = [part for part in parts if part.startswith("+ RECT")]
    lines = [header]
    if routed:
        lines.append("      + ROUTED " + "\n      NEW ".join(routed))
    lines += ["      " + rect for rect in rects]
    return "\n".join(lines) + " ;\n"


# Make every net but the changed ones special, so that the router holds their wires
def hold(patch_def, changed_list, tech_lef, out_def):
    changed = read_names(changed_list)
    before, entries, after = split_nets(patch_def)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", before, re.M).group(1))
    widths = layer_widths(tech_lef, units)
    kept = [entry for entry in entries if net_name(entry) in changed]
    held = [special_wiring(entry, widths) for entry in entries if net_name(entry) not in changed]
    if len(kept) != len(changed):
        missing = sorted(changed - {net_name(entry) for entry in kept})
        sys.exit(f"def_wiring: FAIL, changed nets missing from {patch_def}: {missing[:5]}")
    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", before + after, re.M | re.S)
    if not special:
        sys.exit(f"def_wiring: FAIL, no SPECIALNETS section in {patch_def}")
    count = int(special.group(1)) + len(held)
    text = before + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + after
    text = text.replace(special.group(0), f"SPECIALNETS {count} ;\n{special.group(2)}" + "".join(held)
                        + "END SPECIALNETS\n", 1)
    with open(out_def, "w") as stream:
        stream.write(text)
    print(f"def_wiring: {len(held)} nets held as special wiring and {len(kept)} left to route in {out_def}")


# Put the routed changed nets into the patched DEF, and list the layers that they change
def splice(patch_def, routed_def, changed_list, start_def, out_def, held_layers):
    changed = read_names(changed_list)
    before, entries, after = split_nets(patch_def)
    _, routed, _ = split_nets(routed_def)
    routed = {net_name(entry): entry for entry in routed if net_name(entry) in changed}
    if set(routed) != changed:
        sys.exit(f"def_wiring: FAIL, the routed DEF lacks {sorted(changed - set(routed))[:5]}")
    unrouted = [name for name, entry in routed.items() if "+ ROUTED" not in entry]
    if unrouted:
        sys.exit(f"def_wiring: FAIL, nets left unrouted: {unrouted[:5]}")
    spliced = [routed.get(net_name(entry), entry) for entry in entries]
    vias_patch = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", before, re.M | re.S)
    vias_routed = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", open(routed_def).read(), re.M | re.S)
    names_patch = set(re.findall(r"^\s*- (\S+)", vias_patch.group(1), re.M)) if vias_patch else set()
    names_routed = set(re.findall(r"^\s*- (\S+)", vias_routed.group(1), re.M)) if vias_routed else set()
    used = set(re.findall(r"\) (\S+)(?= |$)", "".join(routed.values()), re.M))
    new_vias = sorted((used & names_routed) - names_patch)
    if new_vias:
        sys.exit(f"def_wiring: FAIL, the changed nets use vias that the patched DEF does not define: {new_vias}")
    with open(out_def, "w") as stream:
        stream.write(before + f"NETS {len(spliced)} ;\n" + "".join(spliced) + "END NETS\n" + after)
    _, start_entries, _ = split_nets(start_def)
    start = {net_name(entry): entry for entry in start_entries if net_name(entry) in changed}
    layers_before = set()
    layers_after = set()
    for entry in start.values():
        layers_before |= wiring_layers(entry)
    for entry in routed.values():
        layers_after |= wiring_layers(entry)
    print(f"def_wiring: {len(routed)} changed nets spliced into {out_def}")
    print(f"def_wiring: layers of the changed nets in the start DEF: {' '.join(sorted(layers_before))}")
    print(f"def_wiring: layers of the changed nets after the change: {' '.join(sorted(layers_after))}")
    changed_layers = layers_before | layers_after
    print(f"def_wiring: layers changed: {' '.join(sorted(changed_layers))}")
    touched = changed_layers & set(held_layers.split())
    if touched:
        sys.exit(f"def_wiring: FAIL, the change touches held layers {' '.join(sorted(touched))}")
    print(f"def_wiring: held layers unchanged: {held_layers}")


# List the metal and via layers that a net's wiring uses
def wiring_layers(entry):
    layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    for lower, upper in re.findall(r"\bVIA(\d)(\d)\b", entry):
        layers.add(f"V{lower}")
    for via in re.findall(r"\bvia(\d)_\d", entry):
        layers.add(f"V{via}")
    return layers


def read_names(path):
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip()}


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 8 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit("usage: def_wiring.py hold PATCH_DEF CHANGED_LIST TECH_LEF OUT_DEF\n"
                 "       def_wiring.py splice PATCH_DEF ROUTED_DEF CHANGED_LIST START_DEF OUT_DEF HELD_LAYERS")


if __name__ == "__main__":
    main()
