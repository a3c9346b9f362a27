#!/usr/bin/env python3
"""Renames instances of a flat Verilog netlist, for a copy that a check reads.

Each line of the list holds an instance's name and its new one. An instance
that is not found exactly once fails the run, so that no copy goes out with
a pairing missing.
"""

import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rename_instances.py LIST NETLIST")
    pairs = []
    with open(sys.argv[1]) as listing:
        for number, line in enumerate(listing, start=1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2:
                sys.exit(f"rename_instances: {sys.argv[1]}:{number}: expected an old and a new name")
            pairs.append(words)
    if not pairs:
        sys.exit(f"rename_instances: {sys.argv[1]} names no instance")
    with open(sys.argv[2]) as source:
        text = source.read()
    for old, new in pairs:
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(escaped(old).rstrip()) + r"(\s*\()", re.MULTILINE)
        text, count = pattern.subn(lambda match: match[1] + escaped(new) + match[2].lstrip(), text)
        if count != 1:
            sys.exit(f"rename_instances: {old} found {count} times in {sys.argv[2]}")
        print(f"rename_instances: {old} is now {new}")
    with open(sys.argv[2], "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
