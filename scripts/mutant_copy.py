#!/usr/bin/env python3
"""Copy a folder of RTL with one listed text replaced, for a mutant run.

Fails when the mutant is not listed, or when its text is not found exactly
once in its file, so that a copy never runs unchanged.
"""

import argparse
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", type=Path)
    parser.add_argument("name")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    entries = {}
    for line in args.mutants.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"mutant_copy: cannot parse line: {line!r}")
        entries[fields[0]] = fields[1:]
    if args.name not in entries:
        sys.exit(f"mutant_copy: no mutant {args.name} in {args.mutants}")
    file_name, text, replacement, check = entries[args.name]

    if args.target.exists():
        shutil.rmtree(args.target)
    shutil.copytree(args.source, args.target)
    path = args.target / file_name
    content = path.read_text()
    if content.count(text) != 1:
        sys.exit(f"mutant_copy: {text!r} occurs {content.count(text)} times in {path}, not once")
    path.write_text(content.replace(text, replacement))
    print(check)


if __name__ == "__main__":
    main()
