#!/usr/bin/env python3
"""Compare the pins of two abstracts: macro header, signal pins and supply pins."""

import argparse
import re
import sys


def fail(message):
    print(f"same_pins: cannot run: {message}")
    sys.exit(2)


def read_abstract(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        fail(str(error))
    macro = re.search(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        fail(f"no MACRO in {path}")
    body = macro.group(2)

    # Header lines up to the first pin or obstruction
    first = re.search(r"^\s*(PIN|OBS)\b", body, re.MULTILINE)
    if not first:
        fail(f"no PIN in {path}")
    header = [line.strip() for line in body[:first.start()].splitlines() if line.strip()]

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
        pins[pin.group(1)] = [line.strip() for line in pin.group(2).splitlines() if line.strip()]
    if not pins:
        fail(f"no pin could be read in {path}")
    return macro.group(1), header, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    name, header, pins = read_abstract(arguments.reference)
    other_name, other_header, other_pins = read_abstract(arguments.candidate)

    differences = []
    if name != other_name:
        differences.append(f"macro {name} against {other_name}")
    if header != other_header:
        differences.append("macro header differs")
    for pin in sorted(set(pins) | set(other_pins)):
        if pin not in other_pins:
            differences.append(f"pin {pin} missing")
        elif pin not in pins:
            differences.append(f"pin {pin} added")
        elif pins[pin] != other_pins[pin]:
            differences.append(f"pin {pin} differs")

    for line in differences[:20]:
        print(f"same_pins: {line}")
    supplies = sum(1 for lines in pins.values() if any(re.match(r"USE\s+(POWER|GROUND)", line) for line in lines))
    verdict = "PASS" if not differences else "FAIL"
    print(f"same_pins: {len(pins)} pins ({supplies} supply), {len(differences)} differences: {verdict}")
    sys.exit(0 if not differences else 1)


if __name__ == "__main__":
    main()
