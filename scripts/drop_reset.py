#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_reset.py
# Copy of the sources with one register's reset removed
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy of the sources with one register's reset removed")
    parser.add_argument("--file", required=True, help="source that holds the register")
    parser.add_argument("--register", required=True)
    parser.add_argument("--reset", default="core_reset", help="reset condition of the register")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    names = [Path(source).name for source in arguments.sources]
    if len(set(names)) != len(names):
        sys.exit("drop_reset: two sources share a file name")
    if Path(arguments.file).name not in names:
        sys.exit(f"drop_reset: {arguments.file} is not among the sources")

    for source in arguments.sources:
        shutil.copy(source, out / Path(source).name)

    # The register's assignment inside the reset branch goes; the branch stays
    target = out / Path(arguments.file).name
    lines = target.read_text().splitlines(keepends=True)
    reset_branch = re.compile(r"^\s*if \(" + re.escape(arguments.reset) + r"\) begin\s*$")
    assignment = re.compile(r"^\s*" + re.escape(arguments.register) + r"\s*<=")
    removed = []
    inside = False
    for number, line in enumerate(lines):
        if reset_branch.match(line):
            inside = True
        elif inside and re.match(r"^\s*end\b", line):
            inside = False
        elif inside and assignment.match(line):
            removed.append(number)
    if len(removed) != 1:
        sys.exit(f"drop_reset: {len(removed)} reset assignments of {arguments.register} in {arguments.file}")
    print(f"drop_reset: {arguments.file}:{removed[0] + 1}: removed '{lines[removed[0]].strip()}'")
    del lines[removed[0]]
    target.write_text("".join(lines))


if __name__ == "__main__":
    main()
