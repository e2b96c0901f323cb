#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# feed_points.py
# Feed points under the chip's bump pads, for sign-off
# ----------------------------------------------------------------------------
"""Writes the [power] sources of sign-off from the final DEF.

Each bump pad of the chip grid joins the block's M9 straps of its net that lie
wholly under the pad. A strap is fed along the length that the pad covers, by
points one step apart, so the current enters the strap as it does through the
pad's via array and not at one point.
"""

import argparse
import re
import sys

# Bump array of the integration notes, section 5.2
BUMP_PITCH = 43.2
BUMP_ORIGIN = {"VDD": (10.8, 21.6), "VSS": (21.6, 43.2)}
BUMP_COLUMNS = 5
BUMP_ROWS = 3


def read_straps(def_path, layer):
    """Vertical stripes of each supply net on the layer, as (x, width, y0, y1) in um."""
    straps = {"VDD": [], "VSS": []}
    units = None
    net = None
    in_special = False
    stripe = re.compile(r"(?:NEW|ROUTED)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                head = re.match(r"\s*-\s+(\S+)", line)
                if head:
                    net = head.group(1)
                match = stripe.search(line)
                if match and net in straps and match.group(1) == layer:
                    width, x0, y0, x1, y1 = match.group(2, 3, 4, 5, 6)
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if x0 != x1:
                        continue
                    straps[net].append((int(x0) / units, int(width) / units,
                                        min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    if units is None:
        sys.exit("feed_points: no UNITS line in %s" % def_path)
    for net, found in straps.items():
        if not found:
            sys.exit("feed_points: no %s stripes of %s in %s" % (layer, net, def_path))
    return straps


def feed_points(straps, pad, step):
    points = {}
    for net, (origin_x, origin_y) in BUMP_ORIGIN.items():
        points[net] = []
        for row in range(BUMP_ROWS):
            for column in range(BUMP_COLUMNS):
                centre_x = origin_x + BUMP_PITCH * column
                centre_y = origin_y + BUMP_PITCH * row
                under = [s for s in straps[net]
                         if abs(s[0] - centre_x) + s[1] / 2 <= pad / 2
                         and s[2] <= centre_y - pad / 2 and s[3] >= centre_y + pad / 2]
                if not under:
                    sys.exit("feed_points: no %s strap under the bump at (%.2f, %.2f)" % (net, centre_x, centre_y))
                count = int(round(pad / step))
                for x, _, _, _ in sorted(under):
                    for index in range(count):
                        y = centre_y - pad / 2 + step / 2 + index * step
                        points[net].append((x, y))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps = read_straps(args.def_path, args.layer)
    points = feed_points(straps, args.pad, args.step)

    lines = [
        "# " + "-" * 76,
        "# feed_points.toml",
        "# Feed points under the bump pads, written by scripts/feed_points.py",
        "# " + "-" * 76,
        "",
        "# Generated from the final DEF by scripts/feed_points.py (make feed-points);",
        "# %.1f um pads at a %.1f um bump pitch, a point every %.1f um along each" % (args.pad, BUMP_PITCH, args.step),
        "# %s strap of the pad's net that lies wholly under the pad." % args.layer,
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        lines.append("sources.%s = [" % net)
        entries = ['  ["%s", %.2f, %.2f]' % (args.layer, x, y) for x, y in points[net]]
        lines.append(",\n".join(entries))
        lines.append("]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("feed_points: %d VDD and %d VSS points under %d pads of %.1f um"
          % (len(points["VDD"]), len(points["VSS"]), BUMP_ROWS * BUMP_COLUMNS * 2, args.pad))


if __name__ == "__main__":
    main()
