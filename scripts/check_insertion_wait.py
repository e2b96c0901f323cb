#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_insertion_wait.py
# Longest insertion wait of each bench run against its limit
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="insertion wait of the bench runs")
parser.add_argument("--limit", type=int, required=True)
parser.add_argument("logs", nargs="+")
arguments = parser.parse_args()

failures = []
longest = 0
for path in arguments.logs:
    try:
        text = open(path).read()
    except OSError as error:
        failures.append("%s: %s" % (path, error))
        continue
    figures = re.findall(r"^FIGURE insertion_wait_grants (\d+)$", text, re.M)
    if len(figures) != 1:
        failures.append("%s: %d insertion_wait_grants figures, not one" % (path, len(figures)))
        continue
    if "BENCH PASS" not in text:
        failures.append("%s: the run did not pass" % path)
    wait = int(figures[0])
    longest = max(longest, wait)
    print("%-48s %4d grants" % (path, wait))
    if wait > arguments.limit:
        failures.append("%s: %d grants, over the limit of %d" % (path, wait, arguments.limit))

for failure in failures:
    print("FAIL insertion wait: %s" % failure)
if failures:
    sys.exit(1)
print("insertion wait: at most %d grants in %d runs, limit %d" % (longest, len(arguments.logs), arguments.limit))
