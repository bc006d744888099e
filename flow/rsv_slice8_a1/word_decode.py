#!/usr/bin/env python3
"""Find the nets that the ID change connects to, in the routed netlist of stepping A0."""

import glob
import gzip
import os
import re
import sys

WORD_BITS = 14
LOW_BITS = 4


# Read the output functions of the combinational cells
def read_functions(lib_dir):
    functions = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not paths:
        sys.exit(f"word_decode: FAIL, no Liberty files in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                if re.search(r"direction\s*:\s*output", pin.group(2)):
                    function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                    if function:
                        functions.setdefault(match.group(1), {})[pin.group(1)] = function.group(1)
    return functions


# Read the instances of the netlist with their pin nets
def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    instances = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances.append((master, name.lstrip("\\"), pins))
    return instances


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: word_decode.py NETLIST OUT_TCL")
    netlist, out_path = sys.argv[1:]
    functions = read_functions(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM"))
    instances = read_netlist(netlist)
    print(f"word_decode: {len(instances)} instances read from {netlist}")

    # Find the word register, the read data flops and the combinational drivers
    sequential = ("SDF", "DFF", "ICG", "DHL", "DLL")
    full = (1 << (1 << WORD_BITS)) - 1
    variables = {}
    word_nets = {}
    read_data = {}
    reset_inverted = []
    drivers = {}
    for master, name, pins in instances:
        if master.startswith(sequential):
            word = re.fullmatch(r"u_slice/u_axil_regs/read_word\[(\d+)\]\S*", name)
            if word and "QN" in pins:
                bit = int(word.group(1))
                pattern = 0
                for value in range(1 << WORD_BITS):
                    if not (value >> bit) & 1:
                        pattern |= 1 << value
                variables[pins["QN"]] = pattern
                word_nets[bit] = pins["QN"]
            if re.fullmatch(r"u_slice/u_axil_regs/lite_reset_n\S*", name) and "QN" in pins:
                reset_inverted.append(pins["QN"])
            data = re.fullmatch(r"u_slice/u_axil_regs/s_axil_rdata\[(\d+)\]\S*", name)
            if data:
                read_data[int(data.group(1))] = (name, pins["D"])
            continue
        if master not in functions:
            continue
        for pin, function in functions[master].items():
            if pin in pins:
                drivers[pins[pin]] = (function, pins)
    if len(reset_inverted) != 1:
        sys.exit(f"word_decode: FAIL, found {len(reset_inverted)} register-interface reset flops")
    if sorted(word_nets) != list(range(WORD_BITS)) or sorted(read_data) != list(range(32)):
        sys.exit(f"word_decode: FAIL, found word bits {sorted(word_nets)} and read data bits {sorted(read_data)}")

    # Evaluate every net over the word register, as a truth table of all its values
    values = {}

    def evaluate(net, depth=0):
        if net in values:
            return values[net]
        if net in variables:
            return variables[net]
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

    # Find nets that hold the upper word bits at zero and leave the low bits free
    low_values = (1 << (1 << LOW_BITS)) - 1
    wanted = low_values
    sys.setrecursionlimit(20000)
    upper_zero = sorted(net for net in drivers if evaluate(net) == wanted)
    print(f"word_decode: {len(upper_zero)} nets decode word bits {WORD_BITS - 1} to {LOW_BITS} as zero")
    if not upper_zero:
        sys.exit("word_decode: FAIL, no net decodes the upper word bits")

    # Write the names for the change
    with open(out_path, "w") as stream:
        stream.write("# Nets of the ID change, found by word_decode.py\n")
        stream.write(f"set word_upper_zero {{{' '.join(upper_zero)}}}\n")
        stream.write(f"set word_low_inverted {{{' '.join(word_nets[bit] for bit in range(LOW_BITS))}}}\n")
        stream.write(f"set reset_inverted {{{reset_inverted[0]}}}\n")
        stream.write("set read_data {\n")
        for bit in range(32):
            stream.write(f"    {bit} {{{read_data[bit][0]}}}\n")
        stream.write("}\n")
    print(f"word_decode: wrote {out_path}")


if __name__ == "__main__":
    main()
