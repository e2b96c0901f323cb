#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_keepout.py
# Keep-out of the abstract LEF, opened and checked
# ----------------------------------------------------------------------------
import argparse
import re
import sys

KEEPOUT_TOLERANCE_UM = 0.1
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"lef_keepout: {message}", file=sys.stderr)
    sys.exit(1)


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


def implant_layers(tech_lef):
    text = open(tech_lef).read()
    return set(re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+IMPLANT\s*;", text, re.MULTILINE))


class Abstract:
    """One MACRO of an abstract LEF, with its OBS section split out by layer."""

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        macros = re.findall(r"^MACRO\s+(\S+)", self.text, re.MULTILINE)
        if len(macros) != 1:
            fail(f"{path}: {len(macros)} macros, not one")
        self.name = macros[0]
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", self.text, re.MULTILINE)
        if not size:
            fail(f"{path}: no SIZE")
        self.size = (float(size.group(1)), float(size.group(2)))
        section = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*\n)", self.text, re.MULTILINE | re.DOTALL)
        if not section:
            fail(f"{path}: no OBS section")
        self.span = section.span(2)
        self.obstructions = {}
        self.order = []
        layer = None
        for number, line in enumerate(section.group(2).splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
                self.order.append(layer)
                self.obstructions.setdefault(layer, [])
            elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                self.obstructions[layer].append(tuple(float(value) for value in words[1:5]))
            else:
                fail(f"{path}: OBS line {number} unparsed: '{line.strip()}'")

    def write(self, path):
        lines = []
        for layer in self.order:
            if not self.obstructions[layer]:
                continue
            lines.append(f"    LAYER {layer} ;")
            for box in self.obstructions[layer]:
                lines.append("     RECT  %s ;" % " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box))
        text = self.text[:self.span[0]] + "\n".join(lines) + "\n" + self.text[self.span[1]:]
        open(path, "w").write(text)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def subtract(box, hole):
    """The parts of box outside hole, as up to four rectangles."""
    if not overlap(box, hole):
        return [box]
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = max(x0, hole[0]), max(y0, hole[1]), min(x1, hole[2]), min(y1, hole[3])
    parts = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]
    return [part for part in parts if part[2] - part[0] > 1e-6 and part[3] - part[1] > 1e-6]


def uncovered_area(region, boxes):
    """Area of the region that no box covers, by compressed coordinates."""
    xs = sorted({region[0], region[2]} | {min(max(b[i], region[0]), region[2]) for b in boxes for i in (0, 2)})
    ys = sorted({region[1], region[3]} | {min(max(b[i], region[1]), region[3]) for b in boxes for i in (1, 3)})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cell = (xs[i], ys[j], xs[i + 1], ys[j + 1])
            if cell[2] - cell[0] <= 1e-9 or cell[3] - cell[1] <= 1e-9:
                continue
            if not any(b[0] <= cell[0] + 1e-9 and b[1] <= cell[1] + 1e-9 and b[2] >= cell[2] - 1e-9 and b[3] >= cell[3] - 1e-9
                       for b in boxes):
                area += (cell[2] - cell[0]) * (cell[3] - cell[1])
    return area


# ----------------------------------------------------------------------------
# Open: cut the keep-out out of the layers that it frees
# ----------------------------------------------------------------------------
def open_keepout(arguments):
    abstract = Abstract(arguments.lef)
    words = open(arguments.keepout).read().split()
    if len(words) != 5 or words[0] != "keepout":
        fail(f"{arguments.keepout}: expected 'keepout X0 Y0 X1 Y1' in um")
    keepout = tuple(float(value) for value in words[1:])
    layers = set(read_make_settings(arguments.config)["KEEPOUT_LAYERS"].split()) | implant_layers(arguments.tech_lef)
    opened = []
    for layer in abstract.order:
        if layer not in layers:
            continue
        before = abstract.obstructions[layer]
        abstract.obstructions[layer] = [part for box in before for part in subtract(box, keepout)]
        if abstract.obstructions[layer] != before:
            opened.append(layer)
    abstract.write(arguments.out)
    print("lef_keepout: opened %.3f %.3f %.3f %.3f um on %s" % (*keepout, " ".join(opened) or "no layer"))


# ----------------------------------------------------------------------------
# Check: nothing on M1 to M4 over the keep-out, the rest obstructed
# ----------------------------------------------------------------------------
def check(arguments):
    abstract = Abstract(arguments.lef)
    settings = read_make_settings(arguments.config)
    record = read_record(arguments.outline)
    keepout_layers = settings["KEEPOUT_LAYERS"].split()

    # Keep-out from the recorded core and the specification's shares
    margin = record["core_margin_um"]
    core = (margin, margin, margin + record["core_width_um"], margin + record["core_height_um"])
    die = (0.0, 0.0, abstract.size[0], abstract.size[1])
    keepout = (core[2] - (core[2] - core[0]) * float(settings["KEEPOUT_WIDTH_SHARE"]),
               core[3] - (core[3] - core[1]) * float(settings["KEEPOUT_HEIGHT_SHARE"]), die[2], die[3])
    # The flow snaps the keep-out to whole sites and rows, so its edges may lie
    # that far either way.
    keepout_inner = (keepout[0] + KEEPOUT_TOLERANCE_UM, keepout[1] + KEEPOUT_TOLERANCE_UM, keepout[2], keepout[3])
    keepout_outer = (keepout[0] - KEEPOUT_TOLERANCE_UM, keepout[1] - KEEPOUT_TOLERANCE_UM, keepout[2], keepout[3])
    failures = 0

    over = ["%s %s" % (layer, " ".join(f"{v:g}" for v in box))
            for layer in keepout_layers for box in abstract.obstructions.get(layer, []) if overlap(box, keepout_inner)]
    print("%s keep-out open        %s" % ("FAIL" if over else "PASS",
          f"{len(over)} obstructions on {keepout_layers[0]}-{keepout_layers[-1]} over the keep-out"
          f" ({keepout[0]:.3f}, {keepout[1]:.3f}) to ({keepout[2]:.3f}, {keepout[3]:.3f}) um"
          + (": " + ", ".join(over[:4]) if over else "")))
    failures += bool(over)

    # The rest of the die stays obstructed on every signal layer
    open_elsewhere = []
    for layer in OBSTRUCTED_LAYERS:
        boxes = abstract.obstructions.get(layer, [])
        regions = subtract(die, keepout_outer) if layer in keepout_layers else [die]
        gap = sum(uncovered_area(region, boxes) for region in regions)
        if gap > 1e-3:
            open_elsewhere.append(f"{layer} {gap:.1f} um2")
    print("%s obstructions         %s" % ("FAIL" if open_elsewhere else "PASS",
          "M1-M7 obstruct the block outside the keep-out" if not open_elsewhere
          else "open outside the keep-out: " + ", ".join(open_elsewhere)))
    failures += bool(open_elsewhere)
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    opener = commands.add_parser("open")
    opener.add_argument("--lef", required=True)
    opener.add_argument("--keepout", required=True)
    opener.add_argument("--config", required=True)
    opener.add_argument("--tech-lef", required=True)
    opener.add_argument("--out", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--lef", required=True)
    checker.add_argument("--config", required=True)
    checker.add_argument("--outline", required=True)
    arguments = parser.parse_args()
    if arguments.command == "open":
        open_keepout(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
