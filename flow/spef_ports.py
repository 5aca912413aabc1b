#!/usr/bin/env python3
"""Writes a copy of a block's SPEF for a flat session in which the block is read with read_spef -path.

There, OpenSTA joins each of the block's port nets to the top's net at the hierarchical pin and drops the
coupling capacitances of the port net, which the block timed alone grounds, as it grounds every coupling
capacitance. The copy gives each coupling capacitance of a port net as a ground capacitance on its own node,
and leaves every other line as it is.
"""
import argparse
import re
import sys
from pathlib import Path

COUPLING = re.compile(r"^(\d+) (\S+) (\S+) (\S+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    lines = arguments.spef.read_text().split("\n")
    nets = 0
    grounded = 0
    index = 0
    while index < len(lines):
        if not lines[index].startswith("*D_NET "):
            index += 1
            continue
        end = index
        while end < len(lines) and lines[end].strip() != "*END":
            end += 1
        if end == len(lines):
            sys.exit(f"SPEF FAIL the net at line {index + 1} of {arguments.spef} has no *END")
        section = lines[index:end]
        name = section[0].split()[1]
        if any(line.startswith("*P ") for line in section):
            # nodes of this net: its connections and its own internal nodes
            own = {line.split()[1] for line in section if line.startswith(("*P ", "*I "))}
            if "*CAP" not in section:
                sys.exit(f"SPEF FAIL the port net at line {index + 1} of {arguments.spef} has no *CAP section")
            start = index + section.index("*CAP") + 1
            finish = start
            while finish < end and not lines[finish].startswith("*"):
                found = COUPLING.match(lines[finish])
                if found:
                    nodes = [node for node in (found.group(2), found.group(3)) if node in own or node.startswith(name + ":")]
                    if len(nodes) != 1:
                        sys.exit(f"SPEF FAIL line {finish + 1} of {arguments.spef} couples {len(nodes)} nodes of net {name}")
                    lines[finish] = f"{found.group(1)} {nodes[0]} {found.group(4)}"
                    grounded += 1
                finish += 1
            nets += 1
        index = end + 1
    if nets == 0:
        sys.exit(f"SPEF FAIL {arguments.spef} has no port net")
    arguments.output.write_text("\n".join(lines))
    print(f"spef: {grounded} coupling capacitances of {nets} port nets grounded, {arguments.output}")


if __name__ == "__main__":
    main()
