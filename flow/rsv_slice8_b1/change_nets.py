#!/usr/bin/env python3
"""Find the nets that stepping B1's change connects to, in the routed netlist of stepping B0."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rsv_slice8_a1"))
from word_decode import read_functions, read_netlist  # noqa: E402

WORD_BITS = 14
WORD_ID = 0x00
WORD_STATUS = 0x02
ERROR_EVENT = 4
CORE_RESET_LEAF = 13
CODE_BITS = (19, 20, 21)
READ_DATA_BITS = (0, 1, 28, 29, 30)


def master_of(instances, net):
    for master, name, pins in instances:
        if pins.get("Y") == net:
            return master
    return ""


def fail(message):
    sys.exit(f"change_nets: FAIL, {message}")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: change_nets.py NETLIST DEF HELD_LAYERS OUT_TCL")
    netlist, def_path, held_layers, out_path = sys.argv[1:]
    functions = read_functions(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM"))
    instances = read_netlist(netlist)
    print(f"change_nets: {len(instances)} instances read from {netlist}")

    # Find the registers by name
    # Every register holds its RTL value and gives it inverted on QN.
    sequential = ("SDF", "DFF", "ICG", "DHL", "DLL")
    flops = {}
    drivers = {}
    for master, name, pins in instances:
        if master.startswith(sequential):
            flops[name] = pins
            continue
        if master not in functions:
            continue
        for pin, function in functions[master].items():
            if pin in pins:
                drivers[pins[pin]] = (function, pins)

    def flop(pattern):
        found = [name for name in flops if re.fullmatch(pattern + r"\$\S*", name)]
        if len(found) != 1:
            fail(f"found {len(found)} registers for {pattern}")
        return found[0], flops[found[0]]

    word_nets = {bit: flop(rf"u_slice/u_axil_regs/read_word\[{bit}\]")[1]["QN"] for bit in range(WORD_BITS)}
    lite_reset = flop(r"u_slice/u_axil_regs/lite_reset_n")[1]["QN"]
    read_data = {bit: flop(rf"u_slice/u_axil_regs/s_axil_rdata\[{bit}\]")[0] for bit in READ_DATA_BITS}
    codes = {bit: flop(rf"u_slice/u_collector/out_data_q\[{bit}\]")[1]["QN"] for bit in CODE_BITS}

    # Follow each code bit from its register's QN through the buffers and inverters toward the port
    # A net that carries the bit itself, from a driver of x2 or more, can take a branch without a spare inverter.
    with open(netlist) as stream:
        ports = set()
        for names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?([^;]+);", stream.read(), re.M):
            ports |= {name.strip() for name in names.split(",")}
        ports |= {f"{name}[{index}]" for name in list(ports) for index in range(1024)}
    chain_loads = {}
    for master, name, pins in instances:
        if re.match(r"(BUF|INV)", master) and "A" in pins and "Y" in pins:
            chain_loads.setdefault(pins["A"], []).append((master, pins["Y"]))
    code_true = {}
    for bit, net in codes.items():
        inverted = True
        code_true[bit] = []
        for _ in range(8):
            following = chain_loads.get(net, [])
            if len(following) != 1:
                break
            master, net = following[0]
            inverted ^= master.startswith("INV")
            drive = re.search(r"x(\d+)", master.split("_")[0])
            if not inverted and drive and int(drive.group(1)) >= 2 and net not in ports:
                code_true[bit].append(net)
        if not code_true[bit]:
            fail(f"no buffered net carries code bit {bit}")
    core_reset = flop(rf"u_slice/u_reset_tree/leaf_q\[{CORE_RESET_LEAF}\]")[1]["QN"]

    # Follow the error event from its counter's register back through buffers
    # The register's data input is the event out of reset, and each net of the chain with that polarity serves.
    buffers = {}
    for master, name, pins in instances:
        if re.match(r"(BUF|HB|INV)", master) and "A" in pins and "Y" in pins:
            buffers[pins["Y"]] = (master, pins["A"])
    error_event = []
    net = flop(rf"u_slice/u_axil_regs/event_q\[{ERROR_EVENT}\]")[1]["D"]
    inverted = False
    while True:
        if not inverted:
            error_event.append(net)
        if net not in buffers:
            break
        master, net = buffers[net]
        inverted ^= master.startswith("INV")

    # Find the inputs of the gates that drive the read data flops through buffers
    read_terms = set()
    for bit, name in read_data.items():
        net = flops[name]["D"]
        while net in drivers and re.match(r"(BUF|HB)", master_of(instances, net)):
            net = drivers[net][1]["A"]
        if net in drivers:
            read_terms |= {value for pin, value in drivers[net][1].items() if pin != "Y"}

    # List the nets whose wiring stays off the held layers
    # A read data term that the change reroutes must be one of them, because its wiring is removed.
    held = set(held_layers.split())
    low_nets = set()
    high_ties = []
    with open(def_path) as stream:
        text = stream.read()
    start = text.index("\nNETS ")
    for entry in re.findall(r"^\s*- .*?;\s*$", text[start:text.index("\nEND NETS", start)], re.S | re.M):
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
        layers |= {f"V{lower}" for lower in re.findall(r"\bVIA(\d)\d\b", entry)}
        name = entry.split(None, 2)[1].replace("\\", "")
        if layers and not layers & held:
            low_nets.add(name)
        elif re.fullmatch(r"spare_\d+_low", name):
            high_ties.append(name)
    print(f"change_nets: {len(low_nets)} routed nets stay off the held layers")

    # Evaluate nets over the word register and the register interface's reset, as truth tables
    variables = {net: bit for bit, net in word_nets.items()}
    variables[lite_reset] = WORD_BITS
    count = 1 << (WORD_BITS + 1)
    full = (1 << count) - 1
    patterns = {}
    for net, bit in variables.items():
        pattern = 0
        for value in range(count):
            if not (value >> bit) & 1:
                pattern |= 1 << value
        patterns[net] = pattern
    values = {}

    def evaluate(net, depth=0):
        if net in values:
            return values[net]
        if net in patterns:
            return patterns[net]
        driver = drivers.get(net)
        if driver is None or depth > 60:
            values[net] = None
            return None
        function, pins = driver
        if function.strip() in ("0", "1"):
            values[net] = full if function.strip() == "1" else 0
            return values[net]
        inputs = {}
        for pin in set(re.findall(r"[A-Za-z_]\w*", function)):
            value = evaluate(pins.get(pin, ""), depth + 1)
            if value is None:
                values[net] = None
                return None
            inputs[pin] = value
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"([A-Za-z_]\w*)", r'inputs["\1"]', expression)
        values[net] = eval(expression) & full
        return values[net]

    # Find the decodes of the ID and STATUS words out of reset
    def decode(word):
        pattern = 0
        for value in range(count):
            if value & ((1 << WORD_BITS) - 1) == word and (value >> WORD_BITS) & 1:
                pattern |= 1 << value
        return pattern

    sys.setrecursionlimit(20000)
    id_decode = decode(WORD_ID)
    status_decode_inverted = full & ~decode(WORD_STATUS)
    word_id = sorted(net for net in drivers if evaluate(net) == id_decode)
    word_status_inverted = sorted(net for net in drivers if evaluate(net) == status_decode_inverted)
    print(f"change_nets: {len(word_id)} nets decode the ID word, {len(word_status_inverted)} the STATUS word "
          f"inverted, both out of reset")
    if not word_id or not word_status_inverted:
        fail("a word decode is missing")

    # Write the names for the change
    with open(out_path, "w") as stream:
        stream.write("# Nets of stepping B1's change, found by change_nets.py\n")
        stream.write(f"set word_id {{{' '.join(word_id)}}}\n")
        stream.write(f"set word_status_inverted {{{' '.join(word_status_inverted)}}}\n")
        stream.write(f"set core_reset_inverted {{{core_reset}}}\n")
        stream.write(f"set error_event {{{' '.join(error_event)}}}\n")
        stream.write("set code_true {\n")
        for bit in CODE_BITS:
            stream.write(f"    {bit} {{{' '.join(code_true[bit])}}}\n")
        stream.write("}\n")
        stream.write("set code_inverted {\n")
        for bit in CODE_BITS:
            stream.write(f"    {bit} {{{codes[bit]}}}\n")
        stream.write("}\n")
        terms = sorted(net for net in drivers if net in low_nets and net in read_terms)
        stream.write(f"set low_terms {{{' '.join(terms)}}}\n")
        stream.write(f"set high_ties {{{' '.join(sorted(high_ties))}}}\n")
        stream.write("set read_data {\n")
        for bit in READ_DATA_BITS:
            stream.write(f"    {bit} {{{read_data[bit]}}}\n")
        stream.write("}\n")
    print(f"change_nets: wrote {out_path}")


if __name__ == "__main__":
    main()
