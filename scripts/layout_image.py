#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_image.py
# Layout picture with cells coloured by unit
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Units by instance prefix, longest prefix first
UNITS = [
    ("Tag unit",          ("u_tag.",),                          "#1f77b4"),
    ("Flow context",      ("u_flow_ctx.",),                     "#17becf"),
    ("Summary array",     ("u_row.u_summary.",),                "#ff7f0e"),
    ("Sublist store",     ("u_row.u_store.",),                  "#8c564b"),
    ("Row unit",          ("u_row.",),                          "#d62728"),
    ("Virtual-time unit", ("u_vtime.",),                        "#9467bd"),
    ("Grant unit",        ("u_grant.",),                        "#2ca02c"),
    ("Ring unit",         ("u_ring.", "u_ring_reset_sync."),    "#e377c2"),
    ("Slot and reset",    ("slot_phase", "u_core_reset_sync."), "#bcbd22"),
]
CLOCK = ("Clock tree", "#202020")
MACRO_FILL = "#c8c8c8"
MACRO_FRAME = "#505050"
PHYSICAL_MASTERS = ("FILLER", "DECAP", "TAPCELL")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=680)
parser.add_argument("--title", default="")
parser.add_argument("--max-pins", type=int, default=16)
parser.add_argument("--min-share", type=float, default=0.90)
args = parser.parse_args()


def fail(message):
    sys.exit("layout_image: " + message)


# ----------------------------------------------------------------------------
# Cell sizes
# ----------------------------------------------------------------------------
sizes = {}
for lef in args.lef:
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                master = None
if not sizes:
    fail("no SIZE found in " + " ".join(args.lef))

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
component_line = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
units_per_micron = None
die = None
keepout = None
cells = {}
nets = []
clock_nets = set()
declared = {}
section = None
in_connections = False

with open(args.def_path) as handle:
    for line in handle:
        if section == "NETS":
            if line.startswith("    - "):
                nets.append([])
                in_connections = True
                line = " ".join(line.split()[2:])
            if in_connections:
                text = line
                end = min((i for i in (line.find("+"), line.find(";")) if i >= 0), default=-1)
                if end >= 0:
                    text = line[:end]
                    in_connections = False
                    if "USE CLOCK" in line:
                        clock_nets.add(len(nets) - 1)
                for instance, pin in connection.findall(text):
                    if instance != "PIN":
                        nets[-1].append((instance, pin))
            elif line.startswith("END NETS"):
                section = None
        elif section == "COMPONENTS":
            match = component_line.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.strip().startswith("-"):
                fail("unparsed component: " + line.strip())
        elif section == "BLOCKAGES":
            match = re.match(r"\s*-\s+PLACEMENT\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
            if match:
                keepout = tuple(int(value) for value in match.groups())
            elif line.startswith("END BLOCKAGES"):
                section = None
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = tuple(numbers[:4])
        elif line.startswith(("COMPONENTS", "BLOCKAGES", "NETS")):
            section = line.split()[0]
            declared[section] = int(line.split()[1])

if units_per_micron is None or die is None:
    fail("no UNITS or DIEAREA line in " + args.def_path)
for kind, found in (("COMPONENTS", len(cells)), ("NETS", len(nets))):
    if declared.get(kind) != found:
        fail("%s declares %s %s, %d read" % (args.def_path, declared.get(kind), kind, found))
if keepout is None:
    fail("no placement blockage (keep-out) in " + args.def_path)
missing = sorted({master for master, _, _, _ in cells.values() if master not in sizes})
if missing:
    fail("no LEF size for %d masters, such as %s" % (len(missing), " ".join(missing[:3])))
strangers = sorted({instance for pins in nets for instance, _ in pins if instance not in cells})
if strangers:
    fail("%d net members are no placed component, such as %s" % (len(strangers), strangers[0]))

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


macros = [name for name, (master, _, _, _) in cells.items() if master.startswith("fake")]
physical = {name for name, (master, _, _, _) in cells.items() if master.startswith(PHYSICAL_MASTERS)}

# Clock buffers have two pins on clock nets, flops one
clock_pins = defaultdict(int)
for index in clock_nets:
    for instance, _ in nets[index]:
        clock_pins[instance] += 1
clock_cells = {name for name, count in clock_pins.items() if count >= 2 and name not in macros}
clock_cells |= {name for name, (master, _, _, _) in cells.items() if master.startswith("ICG")}

logic = [name for name in cells if name not in physical and name not in macros and name not in clock_cells]
logic_set = set(logic)
label = {}
for name in logic:
    unit = unit_of(name)
    if unit is not None:
        label[name] = unit
named_count = len(label)

# ----------------------------------------------------------------------------
# Attribution by connectivity
# ----------------------------------------------------------------------------
# Labels spread in waves from the named flops over signal nets of few pins.
# Scan and clock pins are left out, since the chains cross the units.
def neighbours_by_net(max_pins, skip_pins):
    adjacency = defaultdict(list)
    for index, pins in enumerate(nets):
        if index in clock_nets:
            continue
        members = [instance for instance, pin in pins if pin not in skip_pins and instance in logic_set]
        members = list(dict.fromkeys(members))
        if len(members) < 2 or len(members) > max_pins:
            continue
        weight = 1.0 / (len(members) - 1)
        for member in members:
            adjacency[member].append((members, weight))
    return adjacency


def spread(adjacency):
    frontier = set(label)
    assigned = 0
    while frontier:
        candidates = set()
        for name in frontier:
            for members, _ in adjacency.get(name, ()):
                candidates.update(member for member in members if member not in label)
        chosen = {}
        for name in candidates:
            votes = defaultdict(float)
            for members, weight in adjacency[name]:
                for member in members:
                    if member in label:
                        votes[label[member]] += weight
            if votes:
                chosen[name] = max(sorted(votes), key=votes.get)
        label.update(chosen)
        assigned += len(chosen)
        frontier = set(chosen)
    return assigned


strict_count = spread(neighbours_by_net(args.max_pins, {"SI", "SE", "CLK"}))

# Buffer trees of scan enable and reset take the unit of most of their loads
relaxed_count = spread(neighbours_by_net(len(cells), set()))

# ----------------------------------------------------------------------------
# Unit report
# ----------------------------------------------------------------------------
def area(name):
    width, height = sizes[cells[name][0]]
    return width * height


logic_area = sum(area(name) for name in logic) + sum(area(name) for name in clock_cells)
print("%-18s %8s %10s %7s" % ("unit", "cells", "area um2", "share"))
for index, (unit_name, _, _) in enumerate(UNITS):
    members = [name for name in logic if label.get(name) == index]
    unit_area = sum(area(name) for name in members)
    print("%-18s %8d %10.1f %6.1f%%" % (unit_name, len(members), unit_area, 100 * unit_area / logic_area))
clock_area = sum(area(name) for name in clock_cells)
print("%-18s %8d %10.1f %6.1f%%" % (CLOCK[0], len(clock_cells), clock_area, 100 * clock_area / logic_area))
unassigned = [name for name in logic if name not in label]
unassigned_area = sum(area(name) for name in unassigned)
print("%-18s %8d %10.1f %6.1f%%" % ("no unit", len(unassigned), unassigned_area, 100 * unassigned_area / logic_area))
print("by name %d, by signal nets of up to %d pins %d, by any net %d, of %d logic cells"
      % (named_count, args.max_pins, strict_count, relaxed_count, len(logic)))

# The loose pass would reach nearly every cell, so only names and the first pass count here
share = (named_count + strict_count) / len(logic)
if share < args.min_share:
    fail("only %.1f%% of the logic cells have a unit by name or by nets of few pins, below %.0f%%"
         % (100 * share, 100 * args.min_share))

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("layout")


def box_of(name):
    master, x, y, orient = cells[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units_per_micron), y + round(height * units_per_micron))


unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
clock_layer = layout.layer(20, 0)
macro_layer = layout.layer(30, 0)
keepout_layer = layout.layer(31, 0)
die_layer = layout.layer(32, 0)
text_layer = layout.layer(33, 0)

for name in logic:
    if name in label:
        top.shapes(unit_layers[label[name]]).insert(box_of(name))
for name in clock_cells:
    top.shapes(clock_layer).insert(box_of(name))
for name in macros:
    top.shapes(macro_layer).insert(box_of(name))
top.shapes(keepout_layer).insert(db.Box(*keepout))
top.shapes(die_layer).insert(db.Box(*die))

# Legend east of the die, sized in pixels for the fixed-size font
legend_pixels = 170
margin = 3 * units_per_micron
scale = (args.width - legend_pixels) / (die[2] - die[0] + 2 * margin)
swatch = round(11 / scale)
line_pitch = round(19 / scale)
legend_x = die[2] + margin
legend_y = die[3] - margin
entries = [(unit_name, layer) for (unit_name, _, _), layer in zip(UNITS, unit_layers)]
entries += [(CLOCK[0], clock_layer), ("Macros", macro_layer), ("Keep-out", keepout_layer)]
for position, (text, layer) in enumerate(entries):
    y = legend_y - position * line_pitch
    top.shapes(layer).insert(db.Box(legend_x, y - swatch, legend_x + swatch, y))
    entry = db.Text(text, legend_x + round(1.6 * swatch), y - swatch // 2)
    entry.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(entry)

bottom = die[1] - margin
if args.title:
    bottom -= line_pitch
    title = db.Text(args.title, die[0], bottom + line_pitch // 2)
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


view.clear_layers()
add_layer(macro_layer, MACRO_FILL, MACRO_FRAME, 0, 1)
for (_, _, colour), layer in zip(UNITS, unit_layers):
    add_layer(layer, colour, colour)
add_layer(clock_layer, CLOCK[1], CLOCK[1])
add_layer(keepout_layer, "#808080", "#404040", 5, 1)
add_layer(die_layer, "#000000", "#000000", 1, 1)
add_layer(text_layer, "#000000", "#000000")

frame = db.Box(die[0] - margin, bottom, round(die[2] + margin + legend_pixels / scale), die[3] + margin)
height = round(frame.height() * scale)
view.save_image_with_options(args.out, args.width, height, 1, 1, 0, frame.to_dtype(layout.dbu), False)
if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
    fail("no picture written to " + args.out)
print("layout_image: wrote %s, %d x %d pixels" % (args.out, args.width, height))
