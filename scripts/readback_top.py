#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback_top.py
# Read-back top: the block with registered ports
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# Registered interfaces and their clocks; other ports pass straight through
REGISTERED = [("qm_", "clk"), ("mac_", "clk"), ("ring_in_", "ring_clk"), ("ring_out_", "ring_clk")]


def fail(message):
    print(f"readback_top: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(lef, block):
    """Signal pins of the block's abstract as {port: (direction, width)}."""
    text = open(lef).read()
    macro = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (block, block), text, re.MULTILINE | re.DOTALL)
    if not macro:
        fail(f"{lef}: no MACRO {block}")
    ports = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(1), re.MULTILINE | re.DOTALL):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        if not direction or direction.group(1) not in ("INPUT", "OUTPUT"):
            fail(f"{lef}: pin {name} has no input or output direction")
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        port, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        kind, indices = ports.setdefault(port, (direction.group(1).lower(), set()))
        if kind != direction.group(1).lower():
            fail(f"{lef}: bits of {port} differ in direction")
        if index is not None:
            indices.add(index)
    result = {}
    for port, (direction, indices) in ports.items():
        if indices and indices != set(range(max(indices) + 1)):
            fail(f"{lef}: {port} is not a vector from bit 0")
        result[port] = (direction, max(indices) + 1 if indices else 0)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--block", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--flop", required=True, help="register cell of the kit, with CLK, D and QN")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports = read_pins(arguments.lef, arguments.block)
    for clock in ("clk", "ring_clk"):
        if ports.get(clock, ("", 0))[0] != "input":
            fail(f"{arguments.lef}: no input {clock}")

    declarations = []
    wires = []
    flops = []
    connections = []
    for port, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        declarations.append(f"  {direction} {vector}{port}")
        clock = next((clock for prefix, clock in REGISTERED if port.startswith(prefix)), None)
        if clock is None:
            connections.append(f"    .{port}({port})")
            continue
        inner = f"block_{port}"
        wires.append(f"  wire {vector}{inner};")
        connections.append(f"    .{port}({inner})")
        for bit in range(width) if width else [None]:
            select = f"[{bit}]" if bit is not None else ""
            name = f"{'launch' if direction == 'input' else 'capture'}_{port}" + (f"_{bit}" if bit is not None else "")
            source, target = (f"{port}{select}", f"{inner}{select}") if direction == "input" else (f"{inner}{select}", f"{port}{select}")
            flops.append(f"  {arguments.flop} {name} (.CLK({clock}), .D({source}), .QN({target}));")

    lines = [f"// {Path(arguments.out).name}, written by make views-readback from the abstract of {arguments.block}",
             "// Each QM, MAC and ring port of the block is registered by a flop of the kit on",
             "// its own clock; the flops invert, which timing does not mind.",
             "",
             f"module {arguments.top} ("]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    lines += wires
    lines.append("")
    lines += flops
    lines.append("")
    lines.append(f"  {arguments.block} u_block (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"readback_top: {len(ports)} ports, {len(flops)} port flops, written to {arguments.out}")


if __name__ == "__main__":
    main()
