#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_placed_slack.py
# Holds flow slack to its stage allowance or a pending row
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--summary", required=True)
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--stage", default="placed")
parser.add_argument("--allow-ps", type=float, default=0.0)
arguments = parser.parse_args()

# Placed figures
try:
    text = open(arguments.summary).read()
except OSError as error:
    sys.exit(f"FAIL {arguments.stage} slack: no summary ({error})")

setup = re.search(r"^setup WNS (-?[0-9.]+) ps", text, re.M)
hold = re.search(r"^hold worst slack (-?[0-9.]+) ps", text, re.M)
if not setup or not hold:
    sys.exit(f"FAIL {arguments.stage} slack: the summary has no setup or hold line")

# Pending rows
keys = []
try:
    for line in open(arguments.pending):
        words = line.split()
        if words and not line.startswith("#"):
            keys.append(words[0])
except OSError:
    pass


def listed(item):
    return any(fnmatch.fnmatchcase(item, key) or fnmatch.fnmatchcase(key, item) for key in keys)


failed = False
for kind, match in (("setup", setup), ("hold", hold)):
    slack = float(match.group(1))
    item = f"wfq_sched:slack:{kind}/func/slow"
    own_item = f"{arguments.stage}-{kind}-slack"
    if slack >= 0:
        print(f"pass {arguments.stage} {kind} slack {slack:.1f} ps")
    elif kind == "setup" and slack >= -arguments.allow_ps:
        print(f"pass {arguments.stage} {kind} slack {slack:.1f} ps, within the stage's allowance of {arguments.allow_ps:.1f} ps")
    elif listed(item) or own_item in keys:
        print(f"open {arguments.stage} {kind} slack {slack:.1f} ps, listed in {arguments.pending}")
    else:
        print(f"FAIL {arguments.stage} {kind} slack {slack:.1f} ps, not listed as {own_item} or {item} in {arguments.pending}")
        failed = True

sys.exit(1 if failed else 0)
