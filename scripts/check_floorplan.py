#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Floorplan check of the placed layout and flow settings
# ----------------------------------------------------------------------------

import argparse
import re
import sys

KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
STORE_MACRO = "fakeregfile_128x64"
CONTEXT_MACRO = "fakeram7_256x32"
SCAN_CHAINS = 12
RING_CHAIN = 11
PLACED_UTILIZATION_LIMIT = 75.0
KEEPOUT_TOLERANCE_UM = 0.1
REPEATERS = ("BUF", "INV", "CKINV", "HB")
START_UTILIZATION_TOLERANCE = 0.5
SLVT_SHARE_LIMIT = 28.0
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_record(path):
    record = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            try:
                record[words[0]] = float(words[1])
            except ValueError:
                record[words[0]] = words[1]
    return record


def read_lef(paths):
    sizes = {}
    vias = {}
    for path in paths:
        text = re.sub(r"PROPERTYDEFINITIONS.*?END PROPERTYDEFINITIONS", "", open(path).read(), flags=re.S)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*VIA\s+(\S+).*?$(.*?)^\s*END\s+\1", text, re.S | re.M):
            vias[name] = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
    return sizes, vias


def statements(section):
    for chunk in section.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def read_def(path):
    text = open(path).read()
    layout = {}
    layout["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(v) for v in die.groups())

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    layout["components"] = []
    for words in statements(section("COMPONENTS")):
        name, master = words[0], words[1]
        location, orient, status = None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        layout["components"].append((name, master, status, location, orient))

    layout["pins"] = []
    for words in statements(section("PINS")):
        pin = {"name": words[0], "net": None, "layer": None, "location": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and pin["location"] is None:
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
        layout["pins"].append(pin)

    layout["blockages"] = []
    for words in statements(section("BLOCKAGES")):
        kind = words[0] if words[0] == "PLACEMENT" else words[1]
        numbers = [int(v) for v in re.findall(r"-?\d+", " ".join(words[words.index("RECT"):]))][:4]
        layout["blockages"].append((kind, tuple(numbers)))

    layout["vias"] = {}
    for words in statements(section("VIAS")):
        name = words[0]
        joined = " ".join(words)
        layers = set(re.findall(r"RECT\s+(\S+)", joined))
        match = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", joined)
        if match:
            layers |= set(match.groups())
        layout["vias"][name] = layers

    layout["special"] = parse_wiring(section("SPECIALNETS"), special=True)
    layout["nets"], layout["routed"] = parse_nets(section("NETS"))
    return layout


def parse_wiring(section, special):
    shapes = []
    for chunk in section.split(";"):
        chunk = chunk.strip()
        if not chunk.startswith("-"):
            continue
        net = chunk[1:].split()[0]
        use = re.search(r"\+\s*USE\s+(\S+)", chunk)
        use = use.group(1) if use else "SIGNAL"
        for segment in re.split(r"\+\s*ROUTED|\bNEW\b|\+\s*FIXED|\+\s*COVER", chunk)[1:]:
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            width = int(tokens[1]) if special and len(tokens) > 1 and tokens[1].lstrip("-").isdigit() else 0
            points = []
            index = 0
            via = None
            while index < len(tokens):
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (0, 0)
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    points.append((x, y))
                    index += 4
                    continue
                if points and re.match(r"^[A-Za-z]", tokens[index]) and tokens[index] not in ("SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE", "IOWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL", "STRAP", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "RECT"):
                    via = tokens[index]
                index += 1
            shapes.append({"net": net, "use": use, "layer": layer, "width": width, "points": points, "via": via})
    return shapes


def parse_nets(section):
    nets = {}
    routed = []
    for chunk in section.split(";"):
        chunk = chunk.strip()
        if not chunk.startswith("-"):
            continue
        head = chunk[1:].split("+")[0]
        name = head.split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if "ROUTED" in chunk:
            routed.extend(parse_wiring(chunk + ";", special=False))
    return nets, routed


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def component_box(location, orient, size, dbu):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + round(width * dbu), location[1] + round(height * dbu))


def wire_box(shape):
    half = shape["width"] // 2
    xs = [p[0] for p in shape["points"]]
    ys = [p[1] for p in shape["points"]]
    return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, name, text):
        print("%s %-22s %s" % ("PASS" if passed else "FAIL", name, text))
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", action="append", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="a final layout, whose routing blockages the flow has removed after routing")
    arguments = parser.parse_args()

    settings = read_make_settings(arguments.config)
    record = read_record(arguments.outline)
    sizes, tech_vias = read_lef([path for group in arguments.lef for path in group])
    layout = read_def(arguments.def_file)
    dbu = layout["dbu"]
    report = Report()

    # Outline and keep-out from the recorded core and the settings
    margin = round(record["core_margin_um"] * dbu)
    core = (margin, margin, margin + round(record["core_width_um"] * dbu), margin + round(record["core_height_um"] * dbu))
    die = layout["die"]
    core_w = core[2] - core[0]
    core_h = core[3] - core[1]
    keepout = (core[2] - round(core_w * float(settings["KEEPOUT_WIDTH_SHARE"])),
               core[3] - round(core_h * float(settings["KEEPOUT_HEIGHT_SHARE"])), die[2], die[3])
    # The flow snaps the keep-out outward to whole sites and rows and keeps the
    # rail on its lower row boundary outside; the check allows that much.
    tolerance = round(KEEPOUT_TOLERANCE_UM * dbu)
    keepout_inner = (keepout[0] + tolerance, keepout[1] + tolerance, keepout[2], keepout[3])
    aspect = core_w / core_h
    report.result(1.28 <= aspect <= 1.32 and die[2] - die[0] > die[3] - die[1], "outline",
                  "core %.2f x %.2f um, aspect %.3f" % (core_w / dbu, core_h / dbu, aspect))

    # Utilization
    core_area = core_w * core_h / dbu / dbu
    start = record["start_utilization_pct"]
    target = 100.0 * float(settings["FLOORPLAN_UTILIZATION"])
    frozen = record.get("origin") == "frozen"
    report.result(frozen or abs(start - target) <= START_UTILIZATION_TOLERANCE, "start utilization",
                  "%.2f%% of the core (target %.0f%%%s)" % (start, target, ", frozen outline" if frozen else ""))
    placed_area = 0.0
    missing = set()
    for name, master, status, location, orient in layout["components"]:
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        placed_area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * placed_area / core_area
    report.result(not missing and utilization <= PLACED_UTILIZATION_LIMIT, "placed utilization",
                  "%.1f%% of %.0f um2 (limit %.0f%%)%s" % (utilization, core_area, PLACED_UTILIZATION_LIMIT,
                                                         ", no size for " + " ".join(sorted(missing)) if missing else ""))

    # Keep-out: blockages, cells, shapes on M1 to M4, pins
    placement_blocked = any(kind == "PLACEMENT" and covers(box, keepout_inner) for kind, box in layout["blockages"])
    layers_blocked = {kind for kind, box in layout["blockages"] if kind != "PLACEMENT" and covers(box, keepout_inner)}
    routing_blocked = KEEPOUT_LAYERS <= layers_blocked or arguments.routed
    report.result(placement_blocked and routing_blocked, "keep-out blockages",
                  "placement %s, routing on %s%s" % ("yes" if placement_blocked else "no", " ".join(sorted(layers_blocked)) or "none",
                                                     " (removed after routing; shapes checked below)" if arguments.routed and not layers_blocked else ""))

    intruders = []
    for name, master, status, location, orient in layout["components"]:
        if location is None or master not in sizes:
            continue
        if overlaps(component_box(location, orient, sizes[master], dbu), keepout_inner):
            intruders.append(name)
    report.result(not intruders, "keep-out cells",
                  "%d instances inside%s" % (len(intruders), ": " + " ".join(intruders[:5]) if intruders else ""))

    shapes_inside = []
    for shape in layout["special"] + layout["routed"]:
        if shape["points"] and shape["layer"] in KEEPOUT_LAYERS and shape["width"] and overlaps(wire_box(shape), keepout_inner):
            shapes_inside.append("%s %s" % (shape["net"], shape["layer"]))
        via = shape["via"]
        if via and shape["points"]:
            layers = layout["vias"].get(via) or tech_vias.get(via) or set()
            x, y = shape["points"][-1]
            if layers & KEEPOUT_LAYERS and overlaps((x - 1, y - 1, x + 1, y + 1), keepout_inner):
                shapes_inside.append("%s via %s" % (shape["net"], via))
    for pin in layout["pins"]:
        if pin["location"] and pin["layer"] in KEEPOUT_LAYERS and overlaps(
                (pin["location"][0] - 1, pin["location"][1] - 1, pin["location"][0] + 1, pin["location"][1] + 1), keepout_inner):
            shapes_inside.append("pin %s" % pin["name"])
    report.result(not shapes_inside, "keep-out M1-M4",
                  "%d shapes inside%s" % (len(shapes_inside), ": " + ", ".join(shapes_inside[:5]) if shapes_inside else ""))

    # Pin sides
    sides = [("qm_", "west"), ("mac_", "east"), ("ring_", "south"), ("clk", "south"), ("rst_n", "south"),
             ("scan_", "north")]
    misplaced = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        if pin["location"] is None:
            misplaced.append(name + " (unplaced)")
            continue
        x, y = pin["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if distances[side] > tolerance:
            side = "inside"
        wanted = next((want for prefix, want in sides if name.startswith(prefix) or name == prefix), None)
        if wanted is None:
            misplaced.append(name + " (no side)")
        elif side != wanted:
            misplaced.append("%s on %s" % (name, side))
        elif wanted == "east" and y >= keepout[1]:
            misplaced.append(name + " beside the keep-out")
        elif wanted == "north" and x > (die[0] + die[2]) / 2:
            misplaced.append(name + " in the east half")
        if pin["layer"] not in SIGNAL_LAYERS:
            misplaced.append("%s on %s" % (name, pin["layer"]))
    report.result(not misplaced, "pin sides",
                  "%d signal pins%s" % (sum(p["use"] not in ("POWER", "GROUND") for p in layout["pins"]),
                                       ", wrong: " + ", ".join(misplaced[:6]) if misplaced else ""))

    # Macros: count, orientation, below the keep-out
    macros = [c for c in layout["components"] if c[1] in (STORE_MACRO, CONTEXT_MACRO)]
    store = [c for c in macros if c[1] == STORE_MACRO]
    context = [c for c in macros if c[1] == CONTEXT_MACRO]
    wrong = [c[0] for c in macros if c[4] not in ("N", "FN") or c[2] not in ("FIXED", "FIRM", "PLACED")]
    report.result(len(store) == 12 and len(context) == 8 and not wrong, "macro orientation",
                  "%d store, %d context, all R0 or MY%s" % (len(store), len(context), "" if not wrong else "; not: " + " ".join(wrong)))
    faces = {"N": 0, "FN": 0}
    for c in store:
        faces[c[4]] = faces.get(c[4], 0) + 1
    columns = sorted({c[3][0] for c in store})
    report.result(faces["N"] == 6 and faces["FN"] == 6 and len(columns) == 4, "store arrangement",
                  "%d columns, %d facing west, %d facing east" % (len(columns), faces["N"], faces["FN"]))

    # Scan chains
    instance_master = {c[0]: c[1] for c in layout["components"]}
    pin_nets = {}
    net_sinks = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            pin_nets[(owner, pin)] = net
            net_sinks.setdefault(net, []).append((owner, pin))

    def scan_sinks(net, depth=0):
        found = []
        for owner, pin in net_sinks.get(net, []):
            master = instance_master.get(owner, "")
            if master.startswith("SDFH") and pin == "SI":
                found.append(owner)
            elif master.startswith(REPEATERS) and pin == "A" and depth < 32:
                found.extend(scan_sinks(pin_nets.get((owner, "Y")), depth + 1))
        return found

    def reaches_port(net, port, depth=0):
        for owner, pin in net_sinks.get(net, []):
            if owner == "PIN" and pin == port:
                return True
            if instance_master.get(owner, "").startswith(REPEATERS) and pin == "A" and depth < 32:
                if reaches_port(pin_nets.get((owner, "Y")), port, depth + 1):
                    return True
        return False

    def clock_root(owner, depth=0):
        net = pin_nets.get((owner, "CLK"))
        for _ in range(64):
            drivers = [(o, p) for o, p in net_sinks.get(net, []) if o == "PIN" or p in ("Y", "GCLK")]
            if not drivers:
                return None
            o, p = drivers[0]
            if o == "PIN":
                return p
            master = instance_master.get(o, "")
            net = pin_nets.get((o, "CLK" if master.startswith("ICG") else "A"))
        return None

    lengths = []
    problems = []
    stitched = set()
    for index in range(SCAN_CHAINS):
        net = pin_nets.get(("PIN", "scan_in[%d]" % index))
        chain = []
        while True:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                if not reaches_port(net, "scan_out[%d]" % index):
                    problems.append("chain %d breaks after %d flops" % (index, len(chain)))
                break
            flop = sinks[0]
            if flop in stitched or len(chain) > 100000:
                problems.append("chain %d loops at %s" % (index, flop))
                break
            stitched.add(flop)
            chain.append(flop)
            net = pin_nets.get((flop, "QN"))
            if reaches_port(net, "scan_out[%d]" % index) and not scan_sinks(net):
                break
        lengths.append(len(chain))
        domains = {clock_root(flop) for flop in chain}
        wanted = "ring_clk" if index == RING_CHAIN else "clk"
        if domains != {wanted}:
            problems.append("chain %d clocked by %s" % (index, " ".join(sorted(str(d) for d in domains))))
        if chain and "first_stage" in chain[-1]:
            problems.append("chain %d ends on a synchronizer first stage" % index)
        if any("reset_sync" in flop for flop in chain):
            problems.append("chain %d holds a reset synchronizer" % index)
    loose = [c[0] for c in layout["components"] if c[1].startswith("SDFH") and c[0] not in stitched]
    if loose:
        problems.append("%d scan flops in no chain" % len(loose))
    core_lengths = lengths[:RING_CHAIN] + lengths[RING_CHAIN + 1:]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append("core chains unbalanced")
    report.result(not problems and len(lengths) == SCAN_CHAINS, "scan chains",
                  "%d chains, lengths %s%s" % (len(lengths), " ".join(str(n) for n in lengths),
                                              "; " + "; ".join(problems[:6]) if problems else ""))

    # Routing layers: settings, and no signal wiring above M7
    top = settings.get("MAX_ROUTING_LAYER")
    high_signal = [s["net"] for s in layout["routed"] if s["layer"] not in SIGNAL_LAYERS]
    high_signal += [s["net"] for s in layout["special"] if s["layer"] not in SIGNAL_LAYERS and s["use"] not in ("POWER", "GROUND")]
    power_layers = {s["layer"] for s in layout["special"] if s["use"] in ("POWER", "GROUND")}
    report.result(top == "M7" and not high_signal and {"M8", "M9"} <= power_layers, "routing layers",
                  "signals up to %s, power on %s%s" % (top, " ".join(sorted(power_layers)),
                                                     "; signal wires above M7: " + " ".join(high_signal[:5]) if high_signal else ""))

    # Vt mix: share of SLVT among the standard cells that carry logic
    logic = [master for name, master, status, location, orient in layout["components"]
             if master not in (STORE_MACRO, CONTEXT_MACRO) and not master.startswith(PHYSICAL_ONLY)]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100.0 * slvt / len(logic) if logic else 100.0
    report.result(bool(logic) and share <= SLVT_SHARE_LIMIT, "Vt mix",
                  "%d SLVT of %d logic cells, %.1f%% (limit %.0f%%)" % (slvt, len(logic), share, SLVT_SHARE_LIMIT))

    if report.failures:
        print("FAIL floorplan check: %d of the checks above failed" % report.failures)
        return 1
    print("PASS floorplan check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
