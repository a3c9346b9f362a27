#!/usr/bin/env python3
"""Copy of a routed netlist with one spare flop's clock moved onto a clock gate's output.

The copy is the bad input on which the mapping must refuse the flop. It
prints the flop's name and the gate's.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gated_copy.py NETLIST COPY")
    text = open(sys.argv[1]).read()
    gate = re.search(r"^\s*ICG\w*\s+(\S+)\s*\((?:[^;]*?)\.GCLK\((\S+?)\)", text, re.MULTILINE | re.DOTALL)
    flop = re.search(r"^\s*SDFH\w*\s+(spare_\d+_\d+_flop)\s*\(\.CLK\((\S+?)\)", text, re.MULTILINE)
    if not gate or not flop:
        sys.exit("gated_copy: no clock gate or no spare flop in the netlist")
    start, end = flop.span(2)
    text = text[:start] + gate[2] + text[end:]
    open(sys.argv[2], "w").write(text)
    print(f"{flop[1]} {gate[1].lstrip(chr(92))}")


if __name__ == "__main__":
    main()
