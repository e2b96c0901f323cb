#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py
# Map of global-route overflow over the floorplan
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Macro outlines in microns, as in the kit's LEF
MACRO_SIZES = {
    "fakeregfile_128x64": (8.36, 33.6),
    "fakeram7_256x32":    (8.36, 42.0),
}
MACRO_FILL = "#e4e4e4"
MACRO_FRAME = "#808080"

# Overflow classes by direction, lightest first
DIRECTIONS = ("Horizontal", "Vertical")
OVERFLOW_CLASSES = ("1 track", "2 tracks", "3+ tracks")
COLOURS = {
    "Horizontal": ("#fdae61", "#f46d43", "#a50026"),
    "Vertical":   ("#92c5de", "#4393c3", "#053061"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--title", required=True)
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--square", type=int, default=5)
args = parser.parse_args()


def fail(message):
    sys.exit("congestion_map: " + message)


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
component_line = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
blockage_line = re.compile(r"\s*-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units_per_micron = None
die = None
keepouts = []
macros = []
components_declared = None
components_read = 0
section = None

if not os.path.isfile(args.def_path):
    fail("no DEF at " + args.def_path)
with open(args.def_path) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue

        if section == "COMPONENTS":
            if words[0] == "END":
                section = None
            elif words[0] == "-":
                match = component_line.match(line)
                if not match:
                    fail("unparsed component: " + line.strip())
                components_read += 1
                name, master, x, y, orient = match.groups()
                if master.startswith("fake"):
                    macros.append((name, master, int(x), int(y), orient))
        elif section == "BLOCKAGES":
            if words[0] == "END":
                section = None
            else:
                match = blockage_line.match(line)
                if match:
                    keepouts.append(tuple(int(value) for value in match.groups()))
        elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units_per_micron = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                fail("DIEAREA is not one rectangle: " + line.strip())
            die = tuple(numbers)
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
            components_declared = int(words[1])
        elif words[0] == "BLOCKAGES":
            section = "BLOCKAGES"

        # Wiring follows, which the map does not need
        elif words[0] in ("SPECIALNETS", "NETS"):
            break

if units_per_micron is None or die is None:
    fail("no UNITS or DIEAREA line in " + args.def_path)
if components_declared is None or components_declared != components_read:
    fail("%s declares %s components, %d read" % (args.def_path, components_declared, components_read))
if not macros:
    fail("no macro in " + args.def_path)
unknown = sorted({master for _, master, _, _, _ in macros if master not in MACRO_SIZES})
if unknown:
    fail("no size for macro master " + " ".join(unknown))
if not keepouts:
    fail("no placement blockage (keep-out) in " + args.def_path)

# ----------------------------------------------------------------------------
# Congestion report
# ----------------------------------------------------------------------------
type_line = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
sources_line = re.compile(r"srcs:")
comment_line = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
bbox_line = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s+on Layer\s+\S+$")
edges = []
entry = None

if not os.path.isfile(args.report):
    fail("no congestion report at " + args.report)
with open(args.report) as handle:
    for number, line in enumerate(handle, 1):
        text = line.strip()
        where = "%s:%d" % (args.report, number)
        if not text:
            continue

        match = type_line.match(text)
        if match:
            if entry is not None:
                fail("%s: entry before this one has no bbox" % where)
            entry = {"direction": match.group(1)}
            continue
        if entry is None:
            fail("%s: line outside an entry: %s" % (where, text))

        if sources_line.match(text):
            continue

        # The router's overflow figure is kept as written, since it can differ
        # from usage minus capacity on the same line.
        match = comment_line.match(text)
        if match:
            overflow = int(match.group(3))
            if overflow < 1:
                fail("%s: entry without overflow: %s" % (where, text))
            entry["overflow"] = overflow
            continue
        match = bbox_line.match(text)
        if match:
            if "overflow" not in entry:
                fail("%s: bbox without a capacity comment" % where)
            x1, y1, x2, y2 = (round(float(value) * units_per_micron) for value in match.groups())
            if not (die[0] <= x1 < x2 <= die[2] and die[1] <= y1 < y2 <= die[3]):
                fail("%s: gcell outside the die of %s" % (where, args.def_path))
            entry["box"] = (x1, y1, x2, y2)
            edges.append(entry)
            entry = None
            continue
        fail("%s: unparsed line: %s" % (where, text))

if entry is not None:
    fail("%s ends inside an entry" % args.report)
tracks = sum(edge["overflow"] for edge in edges)
counts = {(direction, level): 0 for direction in DIRECTIONS for level in range(3)}
for edge in edges:
    counts[(edge["direction"], min(edge["overflow"], 3) - 1)] += 1
print("congestion_map: %d macros, %d overflowing edges, %d tracks over capacity" % (len(macros), len(edges), tracks))
for direction in DIRECTIONS:
    print("  %-10s %s" % (direction, "  ".join("%s: %d" % (OVERFLOW_CLASSES[level], counts[(direction, level)])
                                                for level in range(3))))

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("congestion")

macro_layer = layout.layer(1, 0)
keepout_layer = layout.layer(2, 0)
die_layer = layout.layer(3, 0)
text_layer = layout.layer(4, 0)
overflow_layers = {}
for index, key in enumerate(counts):
    overflow_layers[key] = layout.layer(10 + index, 0)

# Legend east of the die, sized in pixels for the fixed-size font
legend_pixels = 150
margin = 3 * units_per_micron
scale = (args.width - legend_pixels) / (die[2] - die[0] + 2 * margin)
swatch = round(11 / scale)
line_pitch = round(19 / scale)
half_square = round(args.square / scale / 2)

for name, master, x, y, orient in macros:
    width, height = MACRO_SIZES[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    top.shapes(macro_layer).insert(db.Box(x, y, x + round(width * units_per_micron), y + round(height * units_per_micron)))
for keepout in keepouts:
    top.shapes(keepout_layer).insert(db.Box(*keepout))
top.shapes(die_layer).insert(db.Box(*die))

# Each gcell grows to a square of a few pixels about its centre
for edge in edges:
    x1, y1, x2, y2 = edge["box"]
    centre_x = (x1 + x2) // 2
    centre_y = (y1 + y2) // 2
    key = (edge["direction"], min(edge["overflow"], 3) - 1)
    square = db.Box(centre_x - half_square, centre_y - half_square, centre_x + half_square, centre_y + half_square)
    top.shapes(overflow_layers[key]).insert(square)

legend_x = die[2] + margin
legend_y = die[3] - margin
entries = []
for direction in DIRECTIONS:
    entries.append(("%s edges" % direction, None))
    for level in range(3):
        text = "%s: %d" % (OVERFLOW_CLASSES[level], counts[(direction, level)])
        entries.append((text, overflow_layers[(direction, level)]))
entries += [("Macros", macro_layer), ("Keep-out", keepout_layer)]
for position, (text, layer) in enumerate(entries):
    y = legend_y - position * line_pitch
    text_x = legend_x
    if layer is not None:
        top.shapes(layer).insert(db.Box(legend_x, y - swatch, legend_x + swatch, y))
        text_x += round(1.6 * swatch)
    label = db.Text(text, text_x, y - swatch // 2)
    label.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)

bottom = die[1] - margin - line_pitch
title = db.Text("%s: %d edges, %d tracks over capacity" % (args.title, len(edges), tracks), die[0], bottom + line_pitch // 2)
title.valign = db.VAlign.VAlignCenter
top.shapes(text_layer).insert(title)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.max_hier()


def add_layer(layer, fill, frame, dither=0, width=0):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(layer).layer
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Layers listed later are drawn on top, so the worst overflow is added last
view.clear_layers()
add_layer(macro_layer, MACRO_FILL, MACRO_FRAME, 0, 1)
add_layer(keepout_layer, "#808080", "#404040", 5, 1)
add_layer(die_layer, "#000000", "#000000", 1, 1)
for level in range(3):
    for direction in DIRECTIONS:
        colour = COLOURS[direction][level]
        add_layer(overflow_layers[(direction, level)], colour, colour)
add_layer(text_layer, "#000000", "#000000")

frame = db.Box(die[0] - margin, bottom, round(die[2] + margin + legend_pixels / scale), die[3] + margin)
height = round(frame.height() * scale)
view.save_image_with_options(args.out, args.width, height, 1, 1, 0, frame.to_dtype(layout.dbu), False)
if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
    fail("no picture written to " + args.out)
print("congestion_map: wrote %s, %d x %d pixels" % (args.out, args.width, height))
