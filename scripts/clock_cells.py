#!/usr/bin/env python3
"""Clock gates and clock-tree buffers of a placed or routed DEF.

Clock gates are the instances of the kit's integrated clock gates (masters
sg13g2_lgcp_* and sg13g2_slgcp_*); clock-tree buffers are the instances that
the tree builder adds, whose names start with clkbuf_. Prints one line
    CLOCK_CELLS gates N tree_buffers M
and exits 1 on a DEF without a COMPONENTS section.
"""

import argparse
import re
import sys

GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def count(path):
    gates = buffers = 0
    inside = seen = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = seen = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.groups()
            if GATE.match(master):
                gates += 1
            elif name.startswith("clkbuf_"):
                buffers += 1
    if not seen or inside:
        raise ValueError(f"{path}: no complete COMPONENTS section")
    return gates, buffers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        gates, buffers = count(args.def_file)
    except (OSError, ValueError) as error:
        print(f"CLOCK_CELLS FAIL {error}")
        return 1
    print(f"CLOCK_CELLS gates {gates} tree_buffers {buffers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
