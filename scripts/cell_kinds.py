#!/usr/bin/env python3
"""Placed cells by kind"""

import argparse
import collections
import glob
import os
import re
import sys

STAGES = ("2_floorplan", "3_1_global", "3_2_repair", "3_place", "4_cts", "5_route", "5_2_hold", "5_3_hold", "6_final")
OPTIONAL_STAGES = ("5_2_hold", "5_3_hold")
REPAIR_DESIGN_NAMES = ("load_slew", "max_length", "fanout", "wire", "max_cap")
CLOCK_NAMES = ("clkbuf", "trunk_pad", "macro_clock_", "clkload", "clone_clk")
ADDED_KINDS = ("placer repair", "slew and load repair", "timing repair, buffers", "port buffer", "hold",
               "hold, within setup repair", "scan input delay")

# Scripts that import this module set their own name for the failure message
PROGRAM = "cell_kinds"


def fail(message):
    print(f"{PROGRAM}: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    return open(path)


def read_components(path):
    """Instance name to master, from the COMPONENTS section of a DEF."""
    components = {}
    declared = None
    inside = False
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[plain(match.group(1))] = match.group(2)
                elif not re.match(r"\s*(\+|;|$)", line):
                    fail(f"{path}: a component line is not understood: {line.strip()[:100]}")
    if declared is None or declared != len(components):
        fail(f"{path} declares {declared} components and lists {len(components)}")
    return components


def read_synthesis(path):
    """Instance name to cell, from the synthesized netlist."""
    cells = {}
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[plain(match.group(2))] = match.group(1)
    if not cells:
        fail(f"no instance was found in {path}")
    return cells


def read_names(path):
    with open_text(path) as handle:
        return {plain(line.strip()) for line in handle if line.strip()}


def read_directions(lef_files):
    """Output pins of each master, from the LEF views."""
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    if not outputs:
        fail("no output pin was found in the LEF views")
    return outputs


def read_nets(path):
    """Net name to its list of (instance, pin) connections; ports as ('PIN', name)."""
    nets = {}
    inside = False
    current = None
    connecting = False
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = plain(stripped.split()[1])
                nets[current] = []
                connecting = True
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            if connecting and current is not None:
                head = stripped.split("+", 1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    nets[current].append((plain(instance), plain(pin)))
                if "+" in stripped or stripped.endswith(";"):
                    connecting = False
    if not nets:
        fail(f"no net was found in {path}")
    return nets


def is_buffer(master):
    return re.match(r"(BUF|HB\d|INV|CKINV)", master) is not None


def sort_cells(folder):
    """Kind and first stage of every instance of the final DEF, with the stages as read."""
    # Read the synthesis, each stage and the hold listings
    synthesis = read_synthesis(os.path.join(folder, "1_synth.v"))
    # The hold stages after detailed routing run in the eight-engine flows only
    present = [stage for stage in STAGES if stage not in OPTIONAL_STAGES
               or os.path.exists(os.path.join(folder, f"{stage}.def"))]
    stages = {stage: read_components(os.path.join(folder, f"{stage}.def")) for stage in present}
    final = stages["6_final"]
    hold_listed = set()
    for listing in ("hold_cells.cts.txt", "hold_cells.route.txt", "hold_cells.5_2_hold.txt", "hold_cells.5_3_hold.txt"):
        if listing.startswith("hold_cells.5_") and not os.path.exists(os.path.join(folder, listing)):
            continue
        hold_listed |= read_names(os.path.join(folder, listing))

    # Sort every final instance into one kind
    kind_of = {}
    first_stage = {}
    for name, master in final.items():
        first_stage[name] = next(stage for stage in present if name in stages[stage])
        stage = first_stage[name]
        if master.startswith(("FILLER", "DECAP")):
            kind = "physical: filler and decap"
        elif master.startswith("TAPCELL"):
            kind = "tap"
        elif master.startswith("fakeram"):
            kind = "macro"
        elif name in synthesis:
            kind = "synthesis"
        elif name.startswith("spare_"):
            kind = "spare"
        elif master.startswith("TIE"):
            kind = "tie, split by repair"
        elif name.startswith("scan_in_pad"):
            kind = "scan input delay"
        elif name.startswith("port_buffer"):
            kind = "port buffer"
        elif name.startswith(CLOCK_NAMES):
            kind = "clock tree"
        elif name in hold_listed or re.match(r"hold\d+$", name):
            kind = "hold" if name in hold_listed else "hold, within setup repair"
        elif stage == "3_1_global":
            kind = "placer repair"
        elif name.startswith(REPAIR_DESIGN_NAMES):
            kind = "slew and load repair"
        elif name.startswith(("rebuffer", "split")):
            kind = "timing repair, buffers"
        elif name.startswith("remap"):
            kind = "timing repair, rebuilt logic"
        else:
            kind = "other"
        kind_of[name] = kind
    return {"synthesis": synthesis, "present": present, "stages": stages, "final": final,
            "hold_listed": hold_listed, "kind_of": kind_of, "first_stage": first_stage}


def connect(nets, masters, outputs):
    """Driver of each net, and the input and output nets of each buffer."""
    driver = {}
    input_net = {}
    output_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            master = masters.get(instance)
            if master is None:
                fail(f"net {net} reaches {instance}, which is not placed")
            if pin in outputs.get(master, ()):
                driver[net] = instance
                output_net[instance] = net
            elif is_buffer(master) and pin == "A":
                input_net[instance] = net
    return driver, input_net, output_net


def chain_root(name, kind_of, masters, driver, input_net, added=ADDED_KINDS):
    """Net that the chain of added buffers ending in this buffer starts from."""
    seen = set()
    net = input_net.get(name)
    while net is not None and net not in seen:
        seen.add(net)
        source = driver.get(net)
        if source is None or kind_of.get(source) not in added or not is_buffer(masters[source]):
            break
        net = input_net.get(source)
    return net


def default_lefs():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")) +
                  glob.glob(os.path.join(lef_dir, "fakeram*.lef")))


def main():
    parser = argparse.ArgumentParser(description="Count a routed database's placed cells by kind.")
    parser.add_argument("folder", help="flow build folder, such as build/flow8")
    parser.add_argument("--lef", nargs="*", help="LEF views; default the platform's standard cells and macros")
    parser.add_argument("--top", type=int, default=10, help="nets to name by buffers taken")
    options = parser.parse_args()
    folder = options.folder
    print(f"cell_kinds: reading {folder}")

    # Read the synthesis, each stage and the hold listings
    sorted_cells = sort_cells(folder)
    synthesis = sorted_cells["synthesis"]
    present = sorted_cells["present"]
    stages = sorted_cells["stages"]
    final = sorted_cells["final"]
    hold_listed = sorted_cells["hold_listed"]
    unplaced = len(hold_listed - set(final))
    print(f"cell_kinds: {len(synthesis)} synthesized instances, {len(final)} final components, "
          f"{len(hold_listed)} listed hold cells ({unplaced} of them not placed)")

    # Sort every final instance into one kind
    kind_of = sorted_cells["kind_of"]
    first_stage = sorted_cells["first_stage"]
    kinds = collections.Counter(kind_of.values())

    # Count the synthesis cells that repair removed, resized or swapped for scan
    macros_synthesized = sum(1 for cell in synthesis.values() if cell.startswith("fakeram"))
    synthesized_cells = len(synthesis) - macros_synthesized
    removed = sum(1 for name in synthesis if name not in final)
    scan_swaps = sum(1 for name, cell in synthesis.items()
                     if name in final and cell.startswith("DFF") and final[name].startswith("SDF"))
    resized = sum(1 for name, cell in synthesis.items()
                  if name in final and final[name] != cell and not (cell.startswith("DFF")
                                                                      and final[name].startswith("SDF")))

    # Print the kinds by the stage that added them
    placed = len(final) - kinds["physical: filler and decap"] - kinds["tap"] - kinds["macro"]
    print(f"\nsynthesis cells without macros: {synthesized_cells}; {removed} removed by repair, "
          f"{scan_swaps} flops swapped for scan flops (not new cells), {resized} other cells resized")
    by_stage = collections.Counter((kind_of[name], first_stage[name]) for name in final)
    print(f"\n{'kind':34s} {'cells':>7s}  added at")
    for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
        where = ", ".join(f"{stage} {number}" for (each, stage), number in sorted(by_stage.items())
                          if each == kind)
        print(f"{kind:34s} {count:7d}  {where}")
    print(f"{'all components':34s} {len(final):7d}")
    print(f"{'placed cells without fill, taps and macros':34s} {placed:7d}")
    clock_parts = collections.Counter(re.match(r"[a-z]+(_[a-z]+)?", name).group(0) for name, kind in kind_of.items()
                                      if kind == "clock tree")
    print("clock tree by name: " + ", ".join(f"{part} {count}" for part, count in sorted(clock_parts.items())))
    for kind in sorted(kinds):
        shapes = collections.Counter("inverter" if final[name].startswith(("INV", "CKINV")) else
                                     "buffer" if is_buffer(final[name]) else "other cell"
                                     for name in final if kind_of[name] == kind)
        if kind not in ("synthesis", "physical: filler and decap", "tap", "macro") and len(shapes) > 1:
            print(f"{kind} by function: " + ", ".join(f"{shape} {count}" for shape, count in sorted(shapes.items())))
    ties = sum(1 for master in final.values() if master.startswith("TIE"))
    print(f"tie cells in all: {ties}, of which {ties - kinds['tie, split by repair']} from synthesis")

    # Count the cells that a stage added and a later one removed
    for stage in present[1:]:
        earlier = present[present.index(stage) - 1]
        new = [name for name in stages[stage] if name not in stages[earlier]]
        gone = [name for name in stages[earlier] if name not in stages[stage]]
        kept = sum(1 for name in new if name in final)
        print(f"{stage}: {len(new)} cells added, {kept} of them kept to the end; {len(gone)} earlier cells removed")

    if kinds["other"]:
        others = [name for name in final if kind_of[name] == "other"]
        fail(f"{kinds['other']} cells fit no kind, such as {others[0]}")
    logic = sum(count for kind, count in kinds.items()
                if kind not in ("physical: filler and decap", "tap", "macro"))
    if logic != placed:
        fail(f"the kinds add up to {logic}, not {placed}")

    # Follow every added buffer back to the net that its chain starts from
    outputs = read_directions(options.lef or default_lefs())
    nets = read_nets(os.path.join(folder, "6_final.def"))
    driver, input_net, output_net = connect(nets, final, outputs)
    added = set(ADDED_KINDS)
    taken = collections.defaultdict(collections.Counter)
    for name, kind in kind_of.items():
        if kind not in added or not is_buffer(final[name]):
            continue
        net = chain_root(name, kind_of, final, driver, input_net)
        if net is None:
            fail(f"buffer {name} has no input net")
        taken[net][kind] += 1
    print(f"\nnets that take the most added buffers (of {sum(sum(c.values()) for c in taken.values())}):")
    ranked = sorted(taken.items(), key=lambda item: (-sum(item[1].values()), item[0]))
    for net, counts in ranked[:options.top]:
        detail = ", ".join(f"{kind} {count}" for kind, count in counts.most_common())
        source = driver.get(net)
        origin = f"driven by {source} ({final[source]})" if source else "from the port"
        units = collections.Counter()
        waiting = [net]
        visited = {net}
        while waiting:
            current = waiting.pop()
            for instance, pin in nets[current]:
                if instance == "PIN" or driver.get(current) == instance:
                    continue
                if kind_of.get(instance) in added and is_buffer(final[instance]) and instance in output_net:
                    if output_net[instance] not in visited:
                        visited.add(output_net[instance])
                        waiting.append(output_net[instance])
                else:
                    units["/".join(instance.split("/")[:2]) if "/" in instance else "flat logic"] += 1
        loads = ", ".join(f"{unit} {count}" for unit, count in units.most_common(3))
        print(f"  {sum(counts.values()):5d}  {net}  {origin}: {detail}; "
              f"{sum(units.values())} loads, most in {loads}")
    print(f"\ncell_kinds: PASS, the kinds add up to {placed} placed cells")


if __name__ == "__main__":
    main()
