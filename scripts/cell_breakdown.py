#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_breakdown.py
# Cells by unit, origin and hold endpoint
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
UNITS = ["u_row.u_summary", "u_row", "u_tag", "u_flow_ctx", "u_vtime", "u_ring", "u_grant", "top"]

# Instance prefixes of the layout steps, in the order that they are tried
ORIGINS = [
    ("hold", r"hold\d"),
    ("rebuffer", r"rebuffer\d"),
    ("remap", r"remap\d"),
    ("clkbuf", r"clkbuf_"),
    ("clkload", r"clkload\d"),
    ("input", r"input\d"),
    ("output", r"output\d"),
    ("load", r"load_slew\d|load\d"),
    ("eco", r"eco_"),
    ("split", r"split\d"),
    ("wire", r"wire\d"),
    ("max_length", r"max_length\d"),
    ("tie", r"tie_?\d"),
]


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
def cell_kind(master, submodules=()):
    if master in submodules:
        return "unit"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if "TAPCELL" in master:
        return "tap"
    if "ASAP7" not in master:
        return "macro"
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    if master.startswith("INV"):
        return "inverters"
    return "logic"


def is_output(master, pin):
    return pin in OUTPUT_PINS or (pin.startswith(("rd_out", "rdata_out")) and "ASAP7" not in master)


def plain(name):
    return name.replace("\\", "").strip()


def unit_of(name):
    parts = []
    for part in plain(name).split("."):
        if not re.fullmatch(r"u_\w+", part):
            break
        parts.append(part)
    if not parts:
        return "top"
    if parts[0] == "u_row" and len(parts) > 1 and parts[1] in ("u_summary", "u_store"):
        return "u_row." + parts[1]
    return parts[0]


def table_unit(name):
    unit = unit_of(name)
    if unit == "u_row.u_store":
        return "u_row"
    return unit if unit in UNITS else "top"


def family(name):
    text = re.sub(r"\$.*", "", plain(name))
    return re.sub(r"\[\d+\]", "[*]", text)


def is_synthesized_name(name):
    return name.startswith(("_", "\\")) or "." in name or "$" in name


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
class Design:
    def __init__(self):
        self.master = {}
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.defaultdict(list)

    def add(self, name, master, connections):
        self.master[name] = master
        for pin, net in connections:
            if not net:
                continue
            self.pins[name][pin] = net
            if is_output(master, pin):
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


def expand(connections):
    """Split bus connections, written most significant bit first, into bits."""
    bits = []
    for pin, net in connections:
        if net.startswith("{"):
            parts = [plain(part) for part in net.strip("{} ").split(",")]
            for index, part in enumerate(parts):
                bits.append((f"{pin}[{len(parts) - 1 - index}]", part))
        else:
            bits.append((pin, plain(net)))
    return bits


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
    for body in re.findall(r"module\s+(.*?)endmodule", text, re.S):
        module_name = re.match(r"\\?(\S+?)\s*\(", body).group(1)
        design = Design()
        for item in body.split(";")[1:]:
            match = statement.match(item)
            if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "reg"):
                continue
            master, name, connections = match.groups()
            design.add(plain(name), master, expand(connection.findall(connections)))
        modules[module_name] = design
    return modules


def read_def(path):
    design = Design()
    section = None
    net_name = None
    in_pins = False
    net_pins = []
    pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            if section == "components":
                fields = line.split()
                if fields and fields[0] == "-":
                    design.master[plain(fields[1])] = fields[2]
            elif section == "nets":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    net_name = plain(stripped.split()[1])
                    net_pins = []
                    in_pins = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if in_pins:
                    head = re.split(r"\+|;", stripped)[0]
                    net_pins.extend(pin_pattern.findall(head))
                    if "+" in stripped or ";" in stripped:
                        in_pins = False
                        for instance, pin in net_pins:
                            instance = plain(instance)
                            if instance == "PIN":
                                continue
                            master = design.master.get(instance, "")
                            design.pins[instance][pin] = net_name
                            if is_output(master, pin):
                                design.driver[net_name] = (instance, pin)
                            else:
                                design.loads[net_name].append((instance, pin))
    return design


# ----------------------------------------------------------------------------
# Table output
# ----------------------------------------------------------------------------
def print_table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    print(title)
    print(rule)
    print("  ".join(str(header[i]).ljust(widths[i]) if i == 0 else str(header[i]).rjust(widths[i])
                    for i in range(len(header))))
    print(rule)
    for row in rows:
        print("  ".join(str(row[i]).ljust(widths[i]) if i == 0 else str(row[i]).rjust(widths[i])
                        for i in range(len(row))))
    print(rule)
    print()


def unit_rows(counts, columns):
    units = [unit for unit in UNITS if unit in counts] + sorted(set(counts) - set(UNITS))
    rows = [[unit] + [counts[unit].get(column, 0) for column in columns] for unit in units]
    rows.append(["total"] + [sum(counts[unit].get(column, 0) for unit in units) for column in columns])
    return rows


# ----------------------------------------------------------------------------
# Synthesized cells by unit
# ----------------------------------------------------------------------------
def qn_inverters(design):
    found = {}
    for net, (name, pin) in design.driver.items():
        if pin != "QN" or cell_kind(design.master[name]) != "flops":
            continue
        for load, _ in design.loads[net]:
            if cell_kind(design.master[load]) == "inverters":
                found[load] = name
    return found


def nearest_unit(design, unit_of_sink):
    """Give each unnamed cell the unit of the nearest register or macro that it feeds."""
    owner = {}
    frontier = []
    for name, master in design.master.items():
        kind = cell_kind(master)
        if kind in ("flops", "clock gates", "macro") or not name.startswith("_"):
            owner[name] = unit_of_sink(name)
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for pin, net in design.pins[name].items():
                if is_output(design.master[name], pin) or pin == "CLK":
                    continue
                source = design.driver.get(net)
                if source and source[0] not in owner:
                    owner[source[0]] = owner[name]
                    following.append(source[0])
        frontier = following
    return owner


def synthesized_breakdown(flat, units_modules):
    by_unit = collections.defaultdict(collections.Counter)
    inverters = qn_inverters(flat)
    for name, master in flat.master.items():
        kind = cell_kind(master)
        if kind in ("flops", "clock gates", "macro"):
            by_unit[table_unit(name)][kind] += 1
    for inverter, flop in inverters.items():
        by_unit[table_unit(flop)]["QN inverters"] += 1

    owner = nearest_unit(flat, table_unit)
    for name, master in flat.master.items():
        kind = cell_kind(master)
        if kind in ("logic", "buffers", "inverters"):
            by_unit[owner.get(name, "top")]["flat " + kind] += 1

    if units_modules:
        top = next(name for name, design in units_modules.items()
                   if not any(name in other.master.values() for other in units_modules.values()))
        paths = {top: "top"}
        pending = [top]
        while pending:
            module = pending.pop()
            for name, master in units_modules[module].master.items():
                if master in units_modules and master not in paths:
                    prefix = "" if paths[module] == "top" else paths[module] + "."
                    paths[master] = prefix + name
                    pending.append(master)
        for module, design in units_modules.items():
            unit = paths.get(module, module)
            unit = "u_row" if unit == "u_row.u_store" else unit if unit in UNITS else "top"
            module_inverters = qn_inverters(design)
            for name, master in design.master.items():
                kind = cell_kind(master, units_modules)
                if kind in ("logic", "buffers", "inverters"):
                    by_unit[unit]["kept " + kind] += 1
                if kind in ("flops", "clock gates", "macro"):
                    by_unit[unit]["kept " + kind] += 1
            by_unit[unit]["kept QN inverters"] += len(module_inverters)
    return by_unit


def enable_multiplexers(flat):
    """Registers with an enable: the cell ahead of D that takes the register's own output back."""
    inverters = qn_inverters(flat)
    inverter_of = collections.defaultdict(list)
    for inverter, flop in inverters.items():
        inverter_of[flop].append(inverter)
    result = collections.Counter()
    feedback_only = 0
    for name, master in flat.master.items():
        if cell_kind(master) != "flops" or not re.search(r"\$_S?DFF\w*E_", name):
            continue
        result["enabled bits"] += 1
        own = {flat.pins[name].get("QN")} | {flat.pins[inverter].get("Y") for inverter in inverter_of[name]}
        d_net = flat.pins[name].get("D")
        source = flat.driver.get(d_net)
        if not source:
            continue
        mux_inputs = {net for pin, net in flat.pins[source[0]].items() if not is_output(flat.master[source[0]], pin)}
        result["QN inverters of enabled bits"] += len(inverter_of[name])
        if mux_inputs & own:
            result["enable multiplexers"] += 1
            result["  as " + re.sub(r"_ASAP7_75t_\w+", "", flat.master[source[0]])] += 1
            for inverter in inverter_of[name]:
                loads = flat.loads.get(flat.pins[inverter].get("Y"), [])
                if loads and all(load == source[0] for load, _ in loads):
                    feedback_only += 1
    result["QN inverters used only by the multiplexer"] = feedback_only
    return result


# ----------------------------------------------------------------------------
# Layout instances by origin
# ----------------------------------------------------------------------------
def origin_of(name, master, synthesized):
    kind = cell_kind(master)
    if kind in ("fill", "tap", "macro"):
        return kind
    if synthesized is not None and name in synthesized:
        return "synthesis"
    for origin, pattern in ORIGINS:
        if re.match(pattern, name):
            return origin
    if master.startswith("TIE"):
        return "tie"
    if synthesized is None and is_synthesized_name(name):
        return "synthesis"
    return "other"


def origin_breakdown(layout, synthesized):
    counts = collections.defaultdict(collections.Counter)
    for name, master in layout.master.items():
        counts[origin_of(name, master, synthesized)][cell_kind(master)] += 1
    return counts


# ----------------------------------------------------------------------------
# Hold cells by endpoint
# ----------------------------------------------------------------------------
def pin_class(master, pin, name):
    kind = cell_kind(master)
    if kind == "macro":
        return "macro " + re.sub(r"\[\d+\]", "", pin)
    if kind == "flops":
        if "sync" in name:
            return "synchronizer " + pin
        return "scan SI" if pin == "SI" else ("functional " + pin if pin == "D" else pin)
    return kind + " " + pin


def hold_endpoints(layout, hold_prefix="hold", depth_limit=8):
    """Walk forward from each hold cell through buffers and inverters to register, macro or port pins."""
    groups = collections.defaultdict(lambda: {"cells": 0, "endpoints": set(), "via logic": 0})
    by_cell = {}
    for name, master in layout.master.items():
        if not name.startswith(hold_prefix):
            continue
        endpoints = []
        through_logic = False
        frontier = [name]
        seen = {name}
        depth = 0
        while frontier and depth < depth_limit:
            following = []
            for current in frontier:
                for pin, net in layout.pins[current].items():
                    if not is_output(layout.master[current], pin):
                        continue
                    for load, load_pin in layout.loads.get(net, []):
                        if load in seen:
                            continue
                        kind = cell_kind(layout.master[load])
                        if kind in ("buffers", "inverters"):
                            seen.add(load)
                            following.append(load)
                        elif kind == "logic":
                            seen.add(load)
                            following.append(load)
                            through_logic = True
                        else:
                            endpoints.append((load, load_pin))
            frontier = following
            depth += 1
        if not endpoints:
            endpoints = [("(none)", "-")]
        keys = collections.Counter()
        for load, load_pin in endpoints:
            master = layout.master.get(load, "")
            key = (unit_of(load), family(load) if load != "(none)" else "(no register within reach)",
                   pin_class(master, load_pin, load))
            groups[key]["endpoints"].add((load, load_pin))
            keys[key] += 1
        primary = keys.most_common(1)[0][0]
        groups[primary]["cells"] += 1
        if through_logic:
            groups[primary]["via logic"] += 1
        by_cell[name] = primary
    return groups, by_cell


def read_hold_paths(path):
    """Worst hold path through each hold cell per corner, as written by hold_paths.tcl."""
    paths = collections.defaultdict(dict)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            cell, corner, endpoint, slack, chain = line.split()
            if slack == "none":
                raise SystemExit(f"cell_breakdown.py: no hold path through {cell} at {corner}")
            paths[cell][corner] = (endpoint, float(slack), float(chain))
    return paths


# ----------------------------------------------------------------------------
# Repair buffers by root driver
# ----------------------------------------------------------------------------
def buffer_roots(layout, prefixes):
    def repair(name):
        return name.startswith(prefixes) and cell_kind(layout.master[name]) in ("buffers", "inverters")

    def root(net):
        for _ in range(200):
            source = layout.driver.get(net)
            if not source or not repair(source[0]):
                return net
            inputs = [value for pin, value in layout.pins[source[0]].items()
                      if not is_output(layout.master[source[0]], pin)]
            if not inputs:
                return net
            net = inputs[0]
        return net

    counts = collections.Counter()
    for name in layout.master:
        if repair(name):
            inputs = [value for pin, value in layout.pins[name].items() if not is_output(layout.master[name], pin)]
            if inputs:
                counts[root(inputs[0])] += 1
    by_family = collections.Counter()
    for net, count in counts.items():
        source = layout.driver.get(net)
        label = family(source[0]) + "/" + source[1] if source else "port " + family(net)
        if source and source[0].startswith("_"):
            label = "unnamed " + cell_kind(layout.master[source[0]]) + " (" + \
                re.sub(r"_ASAP7_75t_\w+", "", layout.master[source[0]]) + ")"
        by_family[label] += count
    return counts, by_family


def sinks_of_family(layout, net, pattern, limit=6):
    """Registers of a family reached from a net through any logic, up to a depth."""
    reached = set()
    frontier = [net]
    seen = set()
    for _ in range(limit):
        following = []
        for current in frontier:
            for load, pin in layout.loads.get(current, []):
                if load in seen:
                    continue
                seen.add(load)
                if re.search(pattern, load) and cell_kind(layout.master[load]) == "flops":
                    if pin == "D":
                        reached.add(load)
                elif cell_kind(layout.master[load]) not in ("flops", "macro", "clock gates"):
                    following.extend(value for out_pin, value in layout.pins[load].items()
                                     if is_output(layout.master[load], out_pin))
        frontier = following
    return reached


# ----------------------------------------------------------------------------
# Fan-in cones of register families
# ----------------------------------------------------------------------------
def cone(flat, pattern):
    registers = [name for name, master in flat.master.items()
                 if cell_kind(master) == "flops" and re.search(pattern, name)]
    cells = set()
    frontier = []
    for register in registers:
        for pin, net in flat.pins[register].items():
            if pin not in ("CLK", "QN", "SI", "SE"):
                frontier.append(net)
    while frontier:
        net = frontier.pop()
        source = flat.driver.get(net)
        if not source or source[0] in cells:
            continue
        if cell_kind(flat.master[source[0]]) in ("flops", "macro", "clock gates"):
            continue
        cells.add(source[0])
        frontier.extend(value for pin, value in flat.pins[source[0]].items()
                        if not is_output(flat.master[source[0]], pin))

    # Cells whose every load lies in the cone or on its registers
    targets = set(registers)
    exclusive = set(cells)
    changed = True
    while changed:
        changed = False
        for name in list(exclusive):
            loads = [load for pin, net in flat.pins[name].items() if is_output(flat.master[name], pin)
                     for load, _ in flat.loads.get(net, [])]
            if not loads or any(load not in exclusive and load not in targets for load in loads):
                exclusive.discard(name)
                changed = True
    return registers, cells, exclusive


# ----------------------------------------------------------------------------
# Logic by the register family that it feeds
# ----------------------------------------------------------------------------
def family_owners(flat):
    """Each unnamed cell goes to the one register family that all its paths reach, else to shared."""
    sink = {}
    for name, master in flat.master.items():
        if cell_kind(master) in ("flops", "clock gates", "macro"):
            sink[name] = family(name)
    owner = {}
    for start in flat.master:
        if start in sink or start in owner:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in owner:
                continue
            loads = [load for pin, net in flat.pins[name].items() if is_output(flat.master[name], pin)
                     for load, _ in flat.loads.get(net, [])]
            pending = [load for load in loads if load not in sink and load not in owner]
            if pending and not done:
                stack.append((name, True))
                stack.extend((load, False) for load in pending)
                continue
            families = {sink[load] if load in sink else owner.get(load, "(shared)") for load in loads}
            if not loads:
                families = {"(port)"}
            if len(families) == 1:
                owner[name] = families.pop()
            else:
                units = {family_unit(item) for item in families}
                owner[name] = f"(shared in {units.pop()})" if len(units) == 1 else "(shared)"
    return owner


def family_unit(name):
    match = re.fullmatch(r"\(shared in (\S+)\)", name)
    if match:
        return match.group(1)
    return "(none)" if name.startswith("(") else table_unit(name)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Cells by unit, origin and hold endpoint")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--units", help="synthesized netlist with the units kept")
    parser.add_argument("--def", dest="layouts", action="append", default=[],
                        help="placed or final DEF, may be given more than once")
    parser.add_argument("--hold-paths", help="worst hold path per hold cell and corner (hold_paths.tcl)")
    parser.add_argument("--roots", default="u_row\\.image[12]",
                        help="register pattern whose select nets the buffer-root table follows")
    parser.add_argument("--wide", type=int, default=64,
                        help="registers reached from a root net for it to count as a select")
    parser.add_argument("--cone", action="append", default=[],
                        help="LABEL=PATTERN of registers whose fan-in cone is counted")
    parser.add_argument("--families", help="pattern of register families whose own logic is listed")
    parser.add_argument("--top", type=int, default=25, help="rows in the longer tables")
    args = parser.parse_args()

    flat = next(iter(read_verilog(args.netlist).values()))
    units_modules = read_verilog(args.units) if args.units else None

    # Synthesized cells by unit
    by_unit = synthesized_breakdown(flat, units_modules)
    columns = ["flops", "clock gates", "QN inverters", "flat logic", "flat buffers", "flat inverters", "macro"]
    print_table(f"1. Synthesized cells by unit, flat netlist ({len(flat.master)} cells); "
                "unnamed cells go to the unit of the nearest register that they feed",
                ["unit"] + columns + ["total"],
                [row + [sum(v for v in row[1:] if isinstance(v, int)) - row[3]]
                 for row in unit_rows(by_unit, columns)])
    if units_modules:
        columns = ["kept flops", "kept clock gates", "kept logic", "kept buffers", "kept inverters",
                   "kept QN inverters", "kept macro"]
        rows = unit_rows(by_unit, columns)
        print_table("2. Synthesized cells by unit, unit-kept netlist (QN inverters are among the inverters)",
                    ["unit", "flops", "clock gates", "logic", "buffers", "inverters", "of which on QN", "macros",
                     "total"],
                    [row + [sum(row[1:6]) + row[7]] for row in rows])

    enable = enable_multiplexers(flat)
    print_table("3. Registers with an enable, flat netlist", ["figure", "count"],
                [[key, value] for key, value in enable.items() if not key.startswith("  ")] +
                [[key, value] for key, value in enable.most_common() if key.startswith("  ")][:8])

    rows = []
    for label_pattern in args.cone:
        label, pattern = label_pattern.split("=", 1)
        registers, cells, exclusive = cone(flat, pattern)
        if not registers:
            raise SystemExit(f"cell_breakdown.py: no register matches {pattern}")
        rows.append([label, len(registers), len(cells), len(exclusive)])
    if args.cone:
        print_table("4. Fan-in cones of register groups (cells feeding only the group are its own)",
                    ["group", "registers", "cone cells", "own cells"], rows)

    if args.families:
        owner = family_owners(flat)
        registers = collections.Counter(family(name) for name, master in flat.master.items()
                                        if cell_kind(master) in ("flops", "clock gates"))
        own = collections.Counter(owner.values())
        rows = [[name, registers[name], own[name], registers[name] + own[name]]
                for name in set(registers) | set(own) if re.search(args.families, name)]
        rows.sort(key=lambda row: -row[3])
        print_table(f"4b. Register families matching {args.families} with the logic that feeds them alone; "
                    "logic that feeds several families of one unit is shared in it",
                    ["register family", "registers", "own logic", "total"], rows[:args.top])

    synthesized = set(flat.master)
    for path in args.layouts:
        layout = read_def(path)

        # Instances by origin
        origins = origin_breakdown(layout, synthesized)
        order = ["synthesis", "remap", "rebuffer", "input", "output", "load", "clkbuf", "clkload", "hold",
                 "eco", "tie", "other", "tap", "fill", "macro"]
        order += sorted(set(origins) - set(order))
        kinds = ["flops", "clock gates", "logic", "buffers", "inverters", "tap", "fill", "macro"]
        rows = [[origin] + [origins[origin][kind] for kind in kinds] + [sum(origins[origin].values())]
                for origin in order if origin in origins]
        rows.append(["total"] + [sum(row[i] for row in rows) for i in range(1, len(kinds) + 2)])
        print_table(f"5. Instances of {path} by origin", ["origin"] + kinds + ["total"], rows)

        # Repair buffers by root
        counts, by_family = buffer_roots(layout, ("rebuffer", "load", "split", "wire", "max_length"))
        print_table(f"6. Repair buffers of {path} by root driver ({sum(counts.values())} buffers, "
                    f"{len(counts)} root nets)", ["root driver", "buffers"],
                    [[label, count] for label, count in by_family.most_common(args.top)])
        reach = {net: len(sinks_of_family(layout, net, args.roots)) for net in counts}
        selected = {net: count for net, count in counts.items() if reach[net]}
        wide = {net: count for net, count in selected.items() if reach[net] >= args.wide}
        rows = []
        for net, count in sorted(selected.items(), key=lambda item: -item[1])[:args.top]:
            source = layout.driver.get(net, ("port", net))
            rows.append([f"{source[0]}/{source[1]}", count, reach[net]])
        print_table(f"7. Repair buffers of {path} on nets that reach the D pins of {args.roots} "
                    f"({sum(selected.values())} buffers on {len(selected)} root nets; "
                    f"{sum(wide.values())} buffers on the {len(wide)} nets that reach {args.wide} or more)",
                    ["root driver", "buffers", "registers reached"], rows)

        # Hold cells by endpoint
        if not any(name.startswith("hold") for name in layout.master):
            continue
        groups, by_cell = hold_endpoints(layout)
        corners = read_hold_paths(args.hold_paths) if args.hold_paths else None
        header = ["unit", "endpoint family", "pin", "endpoints", "hold cells", "via logic"]
        if corners:
            header += ["needed FF", "needed SS", "needed both", "neither"]
        rows = []
        for key, group in sorted(groups.items(), key=lambda item: -item[1]["cells"]):
            if group["cells"] == 0:
                continue
            row = list(key) + [len(group["endpoints"]), group["cells"], group["via logic"]]
            if corners:
                tally = collections.Counter()
                for cell, primary in by_cell.items():
                    if primary != key:
                        continue
                    if cell not in corners or set(corners[cell]) != {"slow", "fast"}:
                        raise SystemExit(f"cell_breakdown.py: {cell} is missing from {args.hold_paths}")
                    fast = corners[cell]["fast"][1] - corners[cell]["fast"][2] < 0
                    slow = corners[cell]["slow"][1] - corners[cell]["slow"][2] < 0
                    tally["both" if fast and slow else "fast" if fast else "slow" if slow else "neither"] += 1
                row += [tally["fast"], tally["slow"], tally["both"], tally["neither"]]
            rows.append(row)
        total = ["total", "", "", sum(row[3] for row in rows), sum(row[4] for row in rows),
                 sum(row[5] for row in rows)]
        if corners:
            total += [sum(row[i] for row in rows) for i in range(6, 10)]
        print_table(f"8. Hold cells of {path} by the endpoint that they protect", header,
                    rows[:args.top] + ([["others", "", "", sum(r[3] for r in rows[args.top:]),
                                         sum(r[4] for r in rows[args.top:]), sum(r[5] for r in rows[args.top:])]
                                        + ([sum(r[i] for r in rows[args.top:]) for i in range(6, 10)]
                                           if corners else [])] if len(rows) > args.top else []) + [total])
        classes = collections.Counter()
        for key, group in groups.items():
            classes[(key[0], key[2])] += group["cells"]
        print_table(f"9. Hold cells of {path} by unit and pin", ["unit", "pin", "hold cells"],
                    [[unit, pin, count] for (unit, pin), count in classes.most_common() if count])
    return 0


if __name__ == "__main__":
    sys.exit(main())
