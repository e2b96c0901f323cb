#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_latency.py
# Eligible latency of the bench against its limit
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

FIGURE      = "eligible_latency_cycles"
REPORT_KEY  = "bench_" + FIGURE


def figure_from_log(path):
    lines = [line.rstrip() for line in Path(path).read_text().splitlines()]
    values = [line.split()[2] for line in lines if re.match(rf"^FIGURE {FIGURE}\s", line)]
    if not values:
        return None, f"no {FIGURE} figure in {path}"
    if len(set(values)) != 1:
        return None, f"{len(values)} differing {FIGURE} figures in {path}"

    # The run must have ended well for its figure to count
    closing = [line for line in lines if line and not line.startswith("- ")]
    if not closing or closing[-1] != "BENCH PASS":
        return None, f"the run in {path} does not end with BENCH PASS"
    return values[0], None


def figure_from_report(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, f"no figures in {path}: {error}"
    if REPORT_KEY not in figures:
        return None, f"no {REPORT_KEY} figure in {path}"
    return str(figures[REPORT_KEY]), None


def main():
    parser = argparse.ArgumentParser(description="Eligible latency of the bench against its limit")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--log", help="output of the bench's latency run")
    source.add_argument("--report", help="report of a sign-off run that ran the bench")
    parser.add_argument("--limit", type=int, required=True, help="cycles")
    arguments = parser.parse_args()

    if arguments.log:
        text, problem = figure_from_log(arguments.log)
    else:
        text, problem = figure_from_report(arguments.report)
    if problem:
        print(f"FAIL eligible latency: {problem}")
        return 1

    try:
        value = float(text)
    except ValueError:
        print(f"FAIL eligible latency: unparsed figure '{text}'")
        return 1
    if value != int(value) or value < 0:
        print(f"FAIL eligible latency: {text} is no count of cycles")
        return 1

    cycles = int(value)
    if cycles > arguments.limit:
        print(f"FAIL eligible latency: {cycles} cycles, the limit is {arguments.limit}")
        return 1
    print(f"PASS eligible latency: {cycles} cycles, the limit is {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
