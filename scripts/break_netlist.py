#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_netlist.py
# Copy of a netlist with one gate changed
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
REGISTER = re.compile(r"(SDF|DFF|ASYNC_DFF|ICG|DHL|DLL)")
DUAL_PREFIXES = [("AND", "OR"), ("NAND", "NOR"), ("AOI", "OAI"), ("AO", "OA"), ("XOR", "XNOR")]


def dual_cell(cell, cells_in_use):
    # A gate of the opposite function with the same pins, if the netlist uses one
    for first, second in DUAL_PREFIXES:
        for source, target in ((first, second), (second, first)):
            if cell.startswith(source) and not cell.startswith(target):
                candidate = target + cell[len(source) :]
                if candidate in cells_in_use:
                    return candidate
    return None


def inverse_cell(cell):
    # An inverter becomes a buffer of the same threshold voltage; both have pins A and Y
    match = re.match(r"INVx\w+_ASAP7_75t_(\w+)$", cell)
    return f"BUFx2_ASAP7_75t_{match.group(1)}" if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--port", default="qm_enq_ready", help="output whose register's data cone is changed")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    instances = []
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(match.group(3)))
        instances.append((cell, name, pins, match))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = len(instances) - 1
    cells_in_use = {cell for cell, _, _, _ in instances}

    # Back from the port through buffers and inverters to its register
    net = args.port
    while True:
        if net not in driver:
            sys.exit(f"break_netlist.py: nothing drives {net}")
        cell, name, pins, _ = instances[driver[net]]
        if REGISTER.match(cell):
            break
        if not re.match(r"(BUF|INV|HB)", cell):
            sys.exit(f"break_netlist.py: {args.port} is not registered ({name} is {cell})")
        net = pins["A"]

    # Nearest gate in the register's data cone that has a dual
    queue = [pins["D"]]
    seen = set(queue)
    fallback = None
    while queue:
        net = queue.pop(0)
        if net not in driver:
            continue
        index = driver[net]
        cell, name, pins, match = instances[index]
        if REGISTER.match(cell):
            continue
        into = dual_cell(cell, cells_in_use)
        if into:
            break
        if fallback is None and inverse_cell(cell):
            fallback = (cell, name, match, inverse_cell(cell))
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS and input_net not in seen:
                seen.add(input_net)
                queue.append(input_net)
    else:
        if fallback is None:
            sys.exit(f"break_netlist.py: no gate with a dual or an inverter in the data cone of {args.port}")
        cell, name, match, into = fallback

    start = match.start(1)
    text = text[:start] + into + text[start + len(cell) :]
    with open(args.broken, "w") as broken:
        broken.write(text)
    print(f"{name}: {cell} changed to {into}, in the data cone of the register behind {args.port}")


if __name__ == "__main__":
    main()
