#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_cells.py
# Cells of the hand-off GDS that hold no layout
# ----------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"gds_cells: {arguments.gds} has no cell {arguments.top}", file=sys.stderr)
        sys.exit(1)

    # Instances of each cell that the top places, and whether it has shapes
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()
    empty = []
    for name, count in sorted(placed.items()):
        cell = layout.cell(name)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes == 0 and cell.child_cells() == 0:
            empty.append((name, count))

    lines = [f"# {Path(arguments.out).name}, written by make views from {Path(arguments.gds).name}",
             "# Cells that the top places but that hold no layout; the chip merge must",
             "# take their layout from elsewhere.",
             "#",
             "# cell                     instances"]
    lines += [f"{name:26s} {count:9d}" for name, count in empty]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"gds_cells: {len(placed)} cell types placed, {len(empty)} without layout: "
          + (", ".join(f"{name} x{count}" for name, count in empty) or "none"))


if __name__ == "__main__":
    main()
