#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_def.py
# Scan chain view, traced from the final netlist
# ----------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan import Netlist, fail, read_chain_list  # noqa: E402


def def_name(instance):
    """An instance name as DEF spells it: no Verilog escape, brackets escaped."""
    name = instance[1:].rstrip() if instance.startswith("\\") else instance
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the layout, for the lengths")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    listed = read_chain_list(arguments.chains)
    netlist = Netlist(arguments.netlist)

    # Trace
    chains = []
    for index, entry in sorted(listed.items()):
        traced = netlist.trace(index)
        if "error" in traced:
            fail(f"chain {index}: {traced['error']}")
        flops = traced["flops"]
        if len(flops) != entry["length"]:
            fail(f"chain {index}: {len(flops)} flops traced, {entry['length']} listed")
        roots = {netlist.clock_root(netlist.instances[flop]["pins"].get("CLK", "")) for flop in flops}
        if len(roots) != 1 or not next(iter(roots)):
            fail(f"chain {index}: clocks {sorted(root or 'unknown' for root in roots)}, not one port")
        chains.append({"index": index, "flops": flops, "clock": roots.pop(), "inversions": traced["inversions"]})
    on_chains = sum(len(chain["flops"]) for chain in chains)
    if on_chains != len(netlist.scan_flops()):
        fail(f"{len(netlist.scan_flops())} scan flops in the netlist, {on_chains} on chains")

    # Write
    lines = [
        f"# {Path(arguments.out).name}, written by make views from the final netlist",
        "# Scan chains in shift order, from scan_in to scan_out. Each scan flop",
        "# shifts from SI to QN, so a chain inverts once a flop; the parity column",
        "# counts every inversion between the two ports.",
        "#",
        "# chain  scan_in      scan_out      flops  clock     parity",
    ]
    for chain in chains:
        index = chain["index"]
        parity = "inverting" if chain["inversions"] % 2 else "true"
        lines.append(f"# {index:5d}  {f'scan_in[{index}]':11s}  {f'scan_out[{index}]':12s}  {len(chain['flops']):5d}"
                     f"  {chain['clock']:8s}  {parity}")
    lines += [
        "",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {arguments.design} ;",
        "",
        f"SCANCHAINS {len(chains)} ;",
    ]
    for chain in chains:
        index = chain["index"]
        lines += [
            f"  - chain{index}",
            f"    + PARTITION {chain['clock']}",
            "    + COMMONSCANPINS ( IN SI ) ( OUT QN )",
            f"    + START PIN scan_in[{index}]",
            "    + ORDERED",
        ]
        lines += [f"      {def_name(flop)}" for flop in chain["flops"]]
        lines += [f"    + STOP PIN scan_out[{index}] ;"]
    lines += ["END SCANCHAINS", "", "END DESIGN", ""]
    Path(arguments.out).write_text("\n".join(lines))
    print(f"scan_def: {len(chains)} chains, {on_chains} flops, written to {arguments.out}")


if __name__ == "__main__":
    main()
