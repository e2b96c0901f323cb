#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback_compare.py
# Port arcs of the read-back against sign-off's port slacks
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

GROUPS = [("qm_", "input", "QM inputs"), ("qm_", "output", "QM outputs"), ("mac_", "input", "MAC inputs"),
          ("ring_in_", "input", "ring inputs"), ("ring_out_", "output", "ring outputs")]
CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"readback_compare: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
READBACK_PORT = re.compile(r"^READBACK (\w+) (model|netlist) port (\S+) (input|output) (\w+) (-?[\d.]+) (-?[\d.]+)$")
READBACK_SDC = re.compile(r"^READBACK (\w+) model sdc applied (\d+) budgets_left (\d+) macro_derates_left (\d+)$")
READBACK_READ = re.compile(r"^READBACK (\w+) netlist sdc read$")
READBACK_COUNT = re.compile(r"^READBACK (\w+) (model|netlist) ports (\d+)$")


def read_readback(path, view):
    """{(port, check): (direction, value, slack)} of one session, and its summary."""
    figures = {}
    summary = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.startswith("READBACK "):
            continue
        match = READBACK_PORT.match(line)
        if match and match[2] == view:
            figures[(match[3], match[5])] = (match[4], float(match[6]), float(match[7]))
            continue
        match = READBACK_SDC.match(line)
        if match:
            summary["sdc"] = match.groups()[1:]
            continue
        if READBACK_READ.match(line):
            summary["sdc"] = ()
            continue
        match = READBACK_COUNT.match(line)
        if not match or match[2] != view:
            fail(f"{path}:{number}: unparsed line '{line}'")
        summary["ports"] = int(match[3])
    if "sdc" not in summary or summary.get("ports") is None:
        fail(f"{path}: the run did not finish")
    if 2 * summary["ports"] != len(figures):
        fail(f"{path}: {len(figures)} figures for {summary['ports']} ports")
    return figures, summary


def read_signoff(path):
    """Worst sign-off slack in ps by (port, side), and the reference latency by clock."""
    slacks = {}
    references = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            references[fields[1]] = float(fields[3]) * 1000.0
        elif fields[0] == "slack" and len(fields) >= 7:
            side, slack, end, start = fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]
            for port in (start, end):
                key = (port, side)
                slacks[key] = min(slack, slacks.get(key, slack))
    if not references:
        fail(f"{path}: no reference registers")
    return slacks, references


def read_sdc(path):
    """Clock periods and uncertainties, and each port's budgets and clock."""
    text = Path(path).read_text().replace("\\\n", " ")
    clocks = {}
    for name, period in re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.MULTILINE):
        clocks[name] = {"period": float(period)}
    for side, value, name in re.findall(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)$", text, re.MULTILINE):
        clocks[name][side] = float(value)
    derates = {side: float(value) for side, value in
               re.findall(r"^set_timing_derate -(early|late) ([\d.]+)$", text, re.MULTILINE)}
    if set(derates) != {"early", "late"}:
        fail(f"{path}: no global early and late derates")
    budgets = {}
    pattern = (r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay "
               r"-reference_pin \[get_pins \{[^}]*\}\] \[get_ports \{(\S+)\}\]$")
    for line in text.splitlines():
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = re.match(pattern, line)
            if not match:
                fail(f"{path}: unparsed port delay '{line}'")
            budgets[(match[5], match[4])] = (match[3], float(match[2]))
    return clocks, budgets, derates


def lef_pins(path):
    text = Path(path).read_text()
    pins = set()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        if not re.search(r"\bUSE\s+(POWER|GROUND)\b", body):
            pins.add(name)
    return pins


def liberty_pins(path):
    return set(re.findall(r'^\s*pin\("([^"]+)"\)', Path(path).read_text(), re.MULTILINE))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def implied(direction, kind, value, budget, clock, reference, derates):
    """Slack at the port under the block's budget, from the model's arc. The
    reference register's clock arrival is derated as sign-off derates it:
    late where it delays the data, early where it brings the check forward."""
    late = reference * derates["late"]
    early = reference * derates["early"]
    if direction == "input" and kind == "setup":
        return clock["period"] - clock["setup"] - (late + budget["max"]) - value
    if direction == "input":
        return early + budget["min"] - value - clock["hold"]
    if kind == "clock_to_output_max":
        return clock["period"] + early - budget["max"] - clock["setup"] - value
    return value - (late - budget["min"]) - clock["hold"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", metavar=("CORNER", "MODEL_LOG", "NETLIST_LOG"), required=True)
    parser.add_argument("--signoff", required=True, help="sign-off timing folder of the func mode")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--model", nargs=2, action="append", metavar=("CORNER", "LIB"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = 0

    # Abstract and models carry the same pins
    pins = lef_pins(arguments.lef)
    for corner, path in arguments.model:
        model = liberty_pins(path)
        same = model == pins
        failures += not same
        lines.append(f"{'PASS' if same else 'FAIL'} pins {corner}: {len(pins)} in the abstract, {len(model)} in the model"
                     + ("" if same else ", differing: " + " ".join(sorted(model ^ pins)[:6])))

    clocks, budgets, derates = read_sdc(arguments.sdc)
    rows = []
    ports = []
    for corner, model_log, netlist_log in arguments.run:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
        figures, summary = read_readback(model_log, "model")
        netlist, _ = read_readback(netlist_log, "netlist")
        if set(netlist) != set(figures):
            fail(f"{corner}: the model and the netlist runs cover different ports")
        signoff_path = Path(arguments.signoff) / CORNERS[corner] / "sta.tsv"
        if not signoff_path.is_file():
            fail(f"{signoff_path}: missing")
        slacks, references = read_signoff(signoff_path)
        applied, left, macro_derates = summary["sdc"]
        lines.append(f"SDC {corner}: read in full with the netlist; at the top {applied} commands applied, "
                     f"{left} port budgets and {macro_derates} macro derates left to the block")
        for prefix, wanted, label in GROUPS:
            entries = {}
            for (port, kind), (direction, value, top_slack) in figures.items():
                if not port.startswith(prefix) or direction != wanted:
                    continue
                side = "max" if kind in ("setup", "clock_to_output_max") else "min"
                clock_name, _ = budgets.get((port, "max"), (None, None))
                if clock_name is None or (port, "min") not in budgets:
                    fail(f"{port}: no budget in {arguments.sdc}")
                budget = {"max": budgets[(port, "max")][1], "min": budgets[(port, "min")][1]}
                model_slack = implied(direction, kind, value, budget, clocks[clock_name], references[clock_name], derates)
                netlist_slack = netlist[(port, kind)][2]
                signoff_slack = slacks.get((port, side))
                entries.setdefault(side, []).append((port, value, model_slack, netlist_slack, signoff_slack, top_slack))
                ports.append(f"{corner},{port},{direction},{kind},{value:.1f},{model_slack:.1f},{netlist_slack:.1f},"
                             f"{'' if signoff_slack is None else f'{signoff_slack:.1f}'},{top_slack:.1f}")
            if not entries:
                fail(f"{label}: no ports in the read-back")
            for side in ("max", "min"):
                group = entries[side]
                values = [entry[1] for entry in group]
                worst_arc = min(values) if side == "min" and wanted == "output" else max(values)
                worst_model = min(group, key=lambda entry: entry[2])
                worst_netlist = min(group, key=lambda entry: entry[3])
                compared = [entry for entry in group if entry[4] is not None]
                worst_signoff = min(compared, key=lambda entry: entry[4]) if compared else None
                rows.append((corner, label, "setup" if side == "max" else "hold", worst_arc,
                             worst_model[2], worst_model[0], worst_netlist[3], worst_netlist[0],
                             worst_signoff[4] if worst_signoff else None, worst_signoff[0] if worst_signoff else "",
                             len(compared), len(group), min(entry[5] for entry in group)))

    # Table: the worst port of each group by the model, the netlist and sign-off
    lines.append("")
    lines.append("corner  ports         check  arc_ps  model_ps  port                 netlist_ps  port"
                 "                 signoff_ps  port                 model-netlist  netlist-signoff  signoff_ports"
                 "  top_slack_ps")
    for row in rows:
        corner, label, check, arc, model_slack, model_port, netlist_slack, netlist_port, signoff_slack, signoff_port, \
            compared, count, top_slack = row
        signoff_text = "-" if signoff_slack is None else f"{signoff_slack:.1f}"
        against_signoff = "-" if signoff_slack is None else f"{netlist_slack - signoff_slack:+.1f}"
        lines.append(f"{corner:6s}  {label:12s}  {check:5s}  {arc:6.1f}  {model_slack:8.1f}  {model_port:19s}  "
                     f"{netlist_slack:10.1f}  {netlist_port:19s}  {signoff_text:>10s}  {signoff_port:19s}  "
                     f"{model_slack - netlist_slack:+13.1f}  {against_signoff:>15s}  {compared:5d} of {count:<3d}  "
                     f"{top_slack:12.1f}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    Path(arguments.out).with_suffix(".csv").write_text(
        "corner,port,direction,check,arc_ps,model_slack_ps,netlist_slack_ps,signoff_slack_ps,top_slack_ps\n" + "\n".join(ports) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
