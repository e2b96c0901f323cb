#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_def.py
# Copy of a placed DEF with known floorplan faults
# ----------------------------------------------------------------------------

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    corner = (die[2] - 2000, die[3] - 2000)
    faults = []

    # One standard cell moved into the north-east keep-out
    def move_cell(match):
        faults.append("cell %s moved to the keep-out" % match.group(1))
        return "- %s %s + PLACED ( %d %d ) N" % (match.group(1), match.group(2), corner[0], corner[1])
    text = re.sub(r"- (\S+) (SDFHx1_ASAP7_75t_L) \+ PLACED \( -?\d+ -?\d+ \) \S+", move_cell, text, count=1)

    # One store macro turned R180
    def turn_macro(match):
        faults.append("macro %s turned R180" % match.group(1))
        return "- %s fakeregfile_128x64 + %s ( %s %s ) S" % match.group(1, 2, 3, 4)
    text = re.sub(r"- (\S+) fakeregfile_128x64 \+ (FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) \S+", turn_macro, text, count=1)

    # One MAC credit pin moved to the north edge
    def move_pin(match):
        faults.append("pin %s moved to the north edge" % match.group(1))
        return "%s+ PLACED ( %d %d ) N" % (match.group(0)[:match.start(2) - match.start(0)], (die[0] + die[2]) // 2, die[3])
    text = re.sub(r"- (mac_credit_valid) \+ NET .*?(\+ PLACED \( -?\d+ -?\d+ \) \S+)", move_pin, text, count=1, flags=re.S)

    # Every LVT AO and OA cell turned SLVT, past the share allowed
    count = [0]
    def to_slvt(match):
        count[0] += 1
        return "- %s %s_ASAP7_75t_SL " % (match.group(1), match.group(2))
    text = re.sub(r"- (\S+) ((?:AO|OA)\w*x\w*)_ASAP7_75t_L ", to_slvt, text)
    if count[0]:
        faults.append("%d AO and OA cells turned SLVT" % count[0])

    if len(faults) != 4:
        print("break_def.py: could not make every fault in %s (%s)" % (source, "; ".join(faults)))
        return 1
    open(target, "w").write(text)
    for fault in faults:
        print("broken: " + fault)
    return 0


if __name__ == "__main__":
    sys.exit(main())
