#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py
# Scan chains of a layout netlist, traced and shifted
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
SCAN_FLOP    = re.compile(r"^SDFH(x\d+)?_")
BUFFER       = re.compile(r"^(BUF|HB|assign$)")
INVERTER     = re.compile(r"^(INV|CKINV)")
CLOCK_GATE   = re.compile(r"^ICG")
OUTPUT_PINS  = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}

MODEL_KINDS  = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
MODEL_SUFFIX = "_ASAP7_75t_R"
SHIFT_MARGIN = 64


def fail(message):
    print(f"check_scan: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\d+)\s+flops\s+(\S+)\s*$")


def read_chain_list(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line '{line}'")
        index, length, clock = int(match[1]), int(match[2]), match[3]
        if index in chains:
            fail(f"{path}:{number}: chain {index} listed twice")
        if length < 1:
            fail(f"{path}:{number}: chain {index} has no flops")
        chains[index] = {"length": length, "clock": clock}
    if not chains:
        fail(f"{path}: no chains")
    missing = sorted(set(range(max(chains) + 1)) - set(chains))
    if missing:
        fail(f"{path}: chains {missing} missing from the list")
    return chains


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE   = re.compile(r"^[ \t]*(" + IDENTIFIER + r")[ \t]+(" + IDENTIFIER + r")[ \t]*\((.*?)\);",
                        re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)
ASSIGN     = re.compile(r"^[ \t]*assign[ \t]+(" + IDENTIFIER + r"(?:\[\d+\])?)\s*=\s*(.*?)\s*;", re.MULTILINE)
KEYWORDS   = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def net_name(expression):
    name = expression.strip()
    if name.startswith("\\"):
        return name.rstrip()
    return name.replace(" ", "")


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        if len(re.findall(r"^\s*module\b", self.text, re.MULTILINE)) != 1:
            fail(f"{path}: not one flat module")
        self.instances = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match[1], match[2], match[3]
            if cell in KEYWORDS:
                continue
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                pins[pin] = net_name(expression)
            self.instances[name] = {"cell": cell, "pins": pins, "span": match.span(3)}
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers.setdefault(net, []).append((name, pin))
        if not self.instances:
            fail(f"{path}: no instances")

        # A net joined to another by assign is driven as through a buffer
        for number, match in enumerate(ASSIGN.finditer(self.text)):
            name = f"assign {number}"
            pins = {"A": net_name(match[2]), "Y": net_name(match[1])}
            self.instances[name] = {"cell": "assign", "pins": pins, "span": match.span()}
            self.drivers.setdefault(pins["Y"], []).append((name, "Y"))
        self.ports = set(re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", self.text, re.MULTILINE))
        self.roots = {}

    def scan_flops(self):
        return [name for name, instance in self.instances.items() if SCAN_FLOP.match(instance["cell"])]

    def clock_root(self, net):
        """The port behind a clock net, through buffers, inverters and clock gates."""
        seen = []
        while net not in self.ports:
            if net in self.roots:
                break
            seen.append(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1 or len(seen) > 64:
                net = ""
                break
            name, pin = drivers[0]
            cell = self.instances[name]["cell"]
            if CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.instances[name]["pins"].get("CLK", "")
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
                net = self.instances[name]["pins"].get("A", "")
            else:
                net = ""
                break
        root = self.roots.get(net, net)
        for visited in seen:
            self.roots[visited] = root
        return root

    def trace(self, index):
        """Walks back from scan_out[index]; returns flops from scan input to scan output."""
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        visited = set()
        while True:
            if net == f"scan_in[{index}]":
                flops.reverse()
                return {"flops": flops, "inversions": inversions}
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return {"error": f"reaches {net} instead of scan_in[{index}]"}
            if net in visited:
                return {"error": f"loops at net {net}"}
            visited.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                where = f"after {len(flops)} flops" if flops else "at the scan output"
                return {"error": f"net {net} {where} has {len(drivers)} drivers"}
            name, pin = drivers[0]
            cell = self.instances[name]["cell"]
            pins = self.instances[name]["pins"]
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins.get("SI", "")
            elif BUFFER.match(cell) and pin == "Y":
                net = pins.get("A", "")
            elif INVERTER.match(cell) and pin == "Y":
                inversions += 1
                net = pins.get("A", "")
            else:
                return {"error": f"net {net} after {len(flops)} flops is driven by {cell} {name}"}
            if not net:
                return {"error": f"{name} has an open input after {len(flops)} flops"}


# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------
def write_cell_models(netlist, model_dir, output):
    """Copies of the kit's models, one for each threshold voltage of the netlist."""
    suffixes = sorted({re.sub(r"^.*(_ASAP7_75t_\w+)$", r"\1", instance["cell"])
                       for instance in netlist.instances.values() if "_ASAP7_75t_" in instance["cell"]})
    if not suffixes:
        fail(f"{netlist.path}: no cells of the kit")
    sources = []
    for kind in MODEL_KINDS:
        found = sorted(Path(model_dir).glob(f"asap7sc7p5t_{kind}_RVT_TT_*.v"))
        if len(found) != 1:
            fail(f"{model_dir}: {len(found)} models of kind {kind}")
        sources.append(found[0])
    sources.append(Path(model_dir) / "empty.v")
    with open(output, "w") as out:
        for suffix in suffixes:
            for source in sources:
                out.write(re.sub(re.escape(MODEL_SUFFIX) + r"\b", suffix, source.read_text()))
                out.write("\n")
    return suffixes


def prepare(arguments):
    chains = read_chain_list(arguments.chains)
    netlist = Netlist(arguments.netlist)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    structure = {"netlist": str(netlist.path), "chains": {}}
    on_chains = set()
    for index, listed in sorted(chains.items()):
        traced = netlist.trace(index)
        entry = {"listed_length": listed["length"], "clock": listed["clock"]}
        if "error" in traced:
            entry["error"] = traced["error"]
        else:
            entry["traced_length"] = len(traced["flops"])
            entry["inversions"] = traced["inversions"]
            roots = {netlist.clock_root(netlist.instances[flop]["pins"].get("CLK", "")) for flop in traced["flops"]}
            entry["clock_roots"] = sorted(root or "none" for root in roots)
            on_chains.update(traced["flops"])
        structure["chains"][str(index)] = entry
    scan_flops = netlist.scan_flops()
    structure["scan_flops"] = len(scan_flops)
    structure["off_chain"] = sorted(set(scan_flops) - on_chains)[:10]
    structure["off_chain_count"] = len(set(scan_flops) - on_chains)
    ports = len(re.findall(r"^\s*output\s*\[(\d+):0\]\s*scan_out\s*;", netlist.text, re.MULTILINE))
    if ports != 1:
        fail(f"{netlist.path}: no scan_out port vector")
    structure["scan_out_width"] = int(re.search(r"^\s*output\s*\[(\d+):0\]\s*scan_out\s*;",
                                                netlist.text, re.MULTILINE)[1]) + 1

    longest = max(chain["length"] for chain in chains.values())
    structure["cycles"] = 2 * longest + SHIFT_MARGIN
    structure["suffixes"] = write_cell_models(netlist, arguments.cell_models, out / "cells.v")
    (out / "structure.json").write_text(json.dumps(structure, indent=1) + "\n")

    sources = [out / "cells.v"] + [Path(model) for model in arguments.macro_models] + [netlist.path, Path(arguments.bench)]
    for source in sources:
        if not source.is_file():
            fail(f"{source}: missing")
    (out / "sources.f").write_text("".join(f"{source.resolve()}\n" for source in sources))
    (out / "plusargs").write_text(f"+cycles={structure['cycles']} +seed={arguments.seed}\n")
    print(f"check_scan: {len(chains)} chains listed, {len(scan_flops)} scan flops in the netlist, "
          f"{structure['cycles']} shift cycles")


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
SHIFT_LINE = re.compile(r"^SCAN (\d+) ([01xzXZ]+) ([01xzXZ]+)\s*$")


def read_shift_log(path, width):
    inputs, outputs = [], []
    started = done = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("SCAN START"):
            started = True
        elif line.startswith("SCAN DONE"):
            done = True
        elif line.startswith("SCAN ERROR"):
            fail(f"{path}: {line}")
        match = SHIFT_LINE.match(line)
        if match:
            if int(match[1]) != len(inputs) + 1 or len(match[2]) != width or len(match[3]) != width:
                fail(f"{path}: unparsed shift line '{line}'")
            # Vectors print most significant bit first
            inputs.append(match[2][::-1])
            outputs.append(match[3][::-1].lower())
    if not started or not done:
        fail(f"{path}: the shift did not run to its end")
    return inputs, outputs


def shift_mismatches(inputs, outputs, bit, length, inverted):
    """Cycles at which scan_out differs from scan_in of length - 1 cycles before."""
    wrong = []
    for cycle in range(length - 1, len(outputs)):
        expected = str(int(inputs[cycle - length + 1][bit]) ^ inverted)
        if outputs[cycle][bit] != expected:
            wrong.append(cycle + 1)
    return wrong


def observed_shift(inputs, outputs, bit, longest):
    for length in range(1, longest + 1):
        for inverted in (0, 1):
            if not shift_mismatches(inputs, outputs, bit, length, inverted):
                return length, inverted
    return None


def judge(arguments):
    structure = json.loads(Path(arguments.structure).read_text())
    width = structure["scan_out_width"]
    inputs, outputs = read_shift_log(arguments.log, width)
    cycles = structure["cycles"]
    if len(inputs) != cycles:
        fail(f"{arguments.log}: {len(inputs)} shift cycles, {cycles} expected")

    chains = structure["chains"]
    failed = 0
    if width != len(chains):
        print(f"FAIL chain count: the netlist has {width} scan outputs, the chain list {len(chains)}")
        failed += 1
    for index in sorted(chains, key=int):
        chain = chains[index]
        bit = int(index)
        length = chain["listed_length"]
        faults = []
        if "error" in chain:
            faults.append(f"trace: {chain['error']}")
            inverted = length % 2
        else:
            inverted = chain["inversions"] % 2
            if chain["traced_length"] != length:
                faults.append(f"trace: {chain['traced_length']} flops in the netlist")
            if chain["clock_roots"] != [chain["clock"]]:
                faults.append(f"trace: flops clocked from {', '.join(chain['clock_roots'])}")
        if bit >= width:
            faults.append("no scan output")
        else:
            compared = cycles - length + 1
            wrong = shift_mismatches(inputs, outputs, bit, length, inverted)
            if compared <= max(c["listed_length"] for c in chains.values()):
                faults.append(f"shift: only {compared} bits compared")
            if wrong:
                unknown = sum(1 for cycle in wrong if outputs[cycle - 1][bit] not in "01")
                seen = observed_shift(inputs, outputs, bit, cycles // 2)
                shifted = (f"shifts as {seen[0]} flops{', inverted' if seen[1] else ''}" if seen
                           else "matches no shift")
                faults.append(f"shift: {len(wrong)} of {compared} bits wrong ({unknown} unknown), "
                              f"first at cycle {wrong[0]}, {shifted}")
        sense = "inverted" if inverted else "not inverted"
        if faults:
            failed += 1
            print(f"FAIL chain {bit}: {length} flops on {chain['clock']}, {sense}; " + "; ".join(faults))
        else:
            print(f"PASS chain {bit}: {length} flops on {chain['clock']}, {sense}, "
                  f"{cycles - length + 1} bits shifted through")

    if structure["off_chain_count"]:
        failed += 1
        print(f"FAIL off-chain flops: {structure['off_chain_count']} scan flops on no traced chain, "
              f"for example {', '.join(structure['off_chain'][:3])}")
    total = sum(chain["listed_length"] for chain in chains.values())
    if total != structure["scan_flops"]:
        failed += 1
        print(f"FAIL flop count: the chain list holds {total} flops, the netlist {structure['scan_flops']}")

    verdict = "all pass" if not failed else f"{failed} failures"
    print(f"check_scan: {len(chains)} chains, {verdict}")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan chains of a layout netlist, traced and shifted")
    commands = parser.add_subparsers(dest="command", required=True)

    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--netlist", required=True)
    prepare_parser.add_argument("--chains", required=True)
    prepare_parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    prepare_parser.add_argument("--macro-models", nargs="+", required=True)
    prepare_parser.add_argument("--bench", required=True)
    prepare_parser.add_argument("--seed", type=int, default=1)
    prepare_parser.add_argument("--out", required=True)

    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--structure", required=True)
    judge_parser.add_argument("--log", required=True)

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
