#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_memory_map.py
# Macro access counts against the memory map's schedule
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CYCLES = ("C0", "C1", "C2")
SWEEP_ROWS = 256

LINE = re.compile(
    r"^MEMMAP (?P<path>\S+)\.u_memmap_count reads (?P<r0>\d+) (?P<r1>\d+) (?P<r2>\d+) "
    r"writes (?P<w0>\d+) (?P<w1>\d+) (?P<w2>\d+) sweep (?P<sr>\d+) (?P<sw>\d+) unknown (?P<unknown>\d+)$")

STORE   = re.compile(r"^u_row\.u_store\.g_macro\[(?P<index>\d+)\]\.u_sram$")
CONTEXT = re.compile(r"^u_flow_ctx\.g_bank\[(?P<bank>\d)\]\.u_(?P<half>high|low)$")

# Accesses the map allows in each slot cycle, and those that the sustained
# workload must make. A ring access is allowed but not made by the workload.
ALLOWED = {
    "store": {"read": {"C0", "C1", "C2"}, "write": {"C1", "C2"}},
    "high":  {"read": {"C1", "C2"},       "write": {"C0", "C2"}},
    "low":   {"read": {"C0", "C1"},       "write": {"C0", "C2"}},
}
USED = {
    "store": {"read": {"C0", "C1", "C2"}, "write": {"C1", "C2"}},
    "high":  {"read": {"C1", "C2"},       "write": {"C0"}},
    "low":   {"read": {"C1"},             "write": {"C0", "C2"}},
}
SWEEP_WRITES = {"store": 0, "high": SWEEP_ROWS, "low": SWEEP_ROWS}

EXPECTED = [f"u_row.u_store.g_macro[{index}].u_sram" for index in range(12)] + \
           [f"u_flow_ctx.g_bank[{bank}].u_{half}" for bank in range(4) for half in ("high", "low")]


def role_of(instance):
    if STORE.match(instance):
        return "store"
    match = CONTEXT.match(instance)
    if match:
        return match["half"]
    return None


def read_log(path):
    problems = []
    counts = {}
    lines = Path(path).read_text().splitlines()
    bench = [line for line in lines if line.startswith("BENCH ")]
    if "BENCH FAIL" in bench or bench[-1:] != ["BENCH PASS"]:
        problems.append("the workload run did not end with BENCH PASS")
    errors = [line for line in lines if line.startswith("ERROR")]
    if errors:
        problems.append(f"the run reported {len(errors)} errors, the first: {errors[0]}")

    for line in lines:
        if not line.startswith("MEMMAP"):
            continue
        match = LINE.match(line)
        if not match:
            problems.append(f"unparsed line: {line}")
            continue
        instance = match["path"].split(".", 2)[-1]
        if instance in counts:
            problems.append(f"{instance} counted twice")
        counts[instance] = {
            "read":    [int(match[f"r{cycle}"]) for cycle in range(3)],
            "write":   [int(match[f"w{cycle}"]) for cycle in range(3)],
            "sweep":   (int(match["sr"]), int(match["sw"])),
            "unknown": int(match["unknown"]),
        }
    return counts, problems


def check(counts):
    problems = []
    for instance in counts:
        if instance not in EXPECTED:
            problems.append(f"{instance} is no macro wrapper of the map")
    for instance in EXPECTED:
        if instance not in counts:
            problems.append(f"{instance} has no count")
            continue
        role = role_of(instance)
        entry = counts[instance]
        if entry["unknown"]:
            problems.append(f"{instance}: {entry['unknown']} cycles with an unknown slot phase or access")
        for kind in ("read", "write"):
            for cycle, name in enumerate(CYCLES):
                value = entry[kind][cycle]
                if value and name not in ALLOWED[role][kind]:
                    problems.append(f"{instance}: {value} {kind}s in {name}, outside the schedule")
                if not value and name in USED[role][kind]:
                    problems.append(f"{instance}: no {kind} in {name}, which the workload uses")
        sweep_reads, sweep_writes = entry["sweep"]
        if sweep_reads or sweep_writes != SWEEP_WRITES[role]:
            problems.append(f"{instance}: {sweep_reads} reads and {sweep_writes} writes in the sweep, "
                            f"expected 0 and {SWEEP_WRITES[role]}")

    # Rows are read and written whole, and the grant reads both halves
    store = [counts[name] for name in EXPECTED[:12] if name in counts]
    if any(entry["read"] != store[0]["read"] or entry["write"] != store[0]["write"] for entry in store):
        problems.append("the twelve store macros differ in their counts")
    for bank in range(4):
        high = counts.get(f"u_flow_ctx.g_bank[{bank}].u_high")
        low = counts.get(f"u_flow_ctx.g_bank[{bank}].u_low")
        if high and low and high["read"][1] != low["read"][1]:
            problems.append(f"bank {bank}: {high['read'][1]} grant reads of the high half, {low['read'][1]} of the low")
    return problems


def table(counts):
    rows = [f"{'Instance':44} {'Read C0':>8} {'C1':>6} {'C2':>6} {'Write C0':>9} {'C1':>6} {'C2':>6} {'Sweep':>6}"]
    for instance in EXPECTED:
        if instance in counts:
            entry = counts[instance]
            rows.append(f"{instance + '.u_macro':44} {entry['read'][0]:8} {entry['read'][1]:6} {entry['read'][2]:6} "
                        f"{entry['write'][0]:9} {entry['write'][1]:6} {entry['write'][2]:6} {entry['sweep'][1]:6}")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description="Macro access counts against the memory map's schedule")
    parser.add_argument("--log", required=True, help="output of the workload run with the counters bound")
    arguments = parser.parse_args()

    try:
        counts, problems = read_log(arguments.log)
    except OSError as error:
        print(f"FAIL memory map: {error}")
        return 1
    problems += check(counts)
    print(table(counts))
    for problem in problems:
        print(f"FAIL memory map: {problem}")
    if problems:
        return 1
    print(f"PASS memory map: {len(EXPECTED)} macros within the schedule, every scheduled use seen")
    return 0


if __name__ == "__main__":
    sys.exit(main())
