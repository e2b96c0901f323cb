#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_scan.py
# Netlist copy with two scan links swapped, one opened
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan import Netlist, fail  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Netlist copy with two scan links swapped, one opened")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--swap", nargs=2, type=int, default=[2, 5], metavar="CHAIN")
    parser.add_argument("--open", type=int, default=11, metavar="CHAIN")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)

    # Middle flop of each chain
    chosen = {}
    for index in arguments.swap + [arguments.open]:
        traced = netlist.trace(index)
        if "error" in traced:
            fail(f"chain {index} does not trace in {arguments.netlist}: {traced['error']}")
        chosen[index] = traced["flops"][len(traced["flops"]) // 2]

    first, second = (chosen[index] for index in arguments.swap)
    new_input = {
        first:                    netlist.instances[second]["pins"]["SI"],
        second:                   netlist.instances[first]["pins"]["SI"],
        chosen[arguments.open]:   "",
    }

    # Edits from the end of the text, so earlier spans stay valid
    text = netlist.text
    for name in sorted(new_input, key=lambda name: netlist.instances[name]["span"][0], reverse=True):
        start, end = netlist.instances[name]["span"]
        # An escaped name ends at white space
        net = new_input[name] + (" " if new_input[name].startswith("\\") else "")
        body, count = re.subn(r"\.SI\(\s*[^)]*\)", lambda match: f".SI({net})", text[start:end])
        if count != 1:
            fail(f"{name}: {count} SI connections")
        text = text[:start] + body + text[end:]
    Path(arguments.output).write_text(text)

    print(f"break_scan: scan inputs of {first} (chain {arguments.swap[0]}) and "
          f"{second} (chain {arguments.swap[1]}) swapped")
    print(f"break_scan: scan input of {chosen[arguments.open]} (chain {arguments.open}) left open")


if __name__ == "__main__":
    main()
