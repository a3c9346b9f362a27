#!/usr/bin/env python3
"""Power by part and IR by rail of one release over the whole run and its windows, side by side."""

import argparse
import json
import re
import sys

ROW = re.compile(r"^(?P<part>\S.*?)\s+(?P<count>\d+)?\s+(?P<mw>-?\d+\.\d+) mW(\s+-?\d+\.\d+ %)?$")
DROP = re.compile(r"^(?P<pct>\d+(\.\d+)?) %")

# Rows of the power table, folded into the parts that the documents give
PARTS = (
    ("SRAM clock pins", lambda name: name.startswith("SRAM clock pins")),
    ("macro loads for the IR analysis", lambda name: name.startswith("IR load")),
    ("macro enable and data pins, macro leakage", lambda name: name in ("macro enable and data pins", "macro leakage")),
    ("clock tree", lambda name: name.startswith("clock tree")),
    ("registers", lambda name: name == "registers"),
    ("logic", lambda name: name.startswith("logic")),
    ("cell leakage", lambda name: name == "cell leakage"),
)


class Fault(Exception):
    pass


def read_table(path):
    """Each part's power in mW, and the sign-off figure that the table sums to."""
    parts = {part: 0.0 for part, _ in PARTS}
    total = signed_off = None
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("note:"):
                continue
            match = ROW.match(line)
            if not match:
                raise Fault(f"{path}:{number}: unreadable row {line!r}")
            name, value = match["part"].strip(), float(match["mw"])
            if name == "sum of the rows":
                total = value
            elif name == "sign-off power figure":
                signed_off = value
            else:
                owners = [part for part, test in PARTS if test(name)]
                if len(owners) != 1:
                    raise Fault(f"{path}:{number}: the row {name!r} belongs to no part")
                parts[owners[0]] += value
    if total is None or signed_off is None:
        raise Fault(f"{path}: no sum of the rows or no sign-off power figure")
    parts_total = sum(parts.values())
    if abs(total - signed_off) > 0.05 or abs(parts_total - total) > 0.05:
        raise Fault(f"{path}: the parts sum to {parts_total:.3f} mW, the sum of the rows reads {total:.3f} mW "
                    f"and the sign-off figure {signed_off:.3f} mW")
    return parts, signed_off


def read_run(folder):
    """Power figure, time covered and worst drop on each rail of a sign-off run."""
    with open(f"{folder}/report.json") as source:
        report = json.load(source)
    # A drop over the limit is a figure to give, while a check that did not run has none and a
    # failed power check may rest on poor activity
    for check, allowed in (("power", ("pass",)), ("ir", ("pass", "fail"))):
        status = report["checks"].get(check, {}).get("status", "not run")
        if status not in allowed:
            raise Fault(f"{folder}: the {check} check reads {status}")
    figures = report["figures"]
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        if item["name"].startswith("drop/"):
            match = DROP.match(item["text"])
            if not match:
                raise Fault(f"{folder}: unreadable drop {item['text']!r}")
            drops[item["name"][5:]] = float(match["pct"])
    if set(drops) != {"VDD", "VSS"}:
        raise Fault(f"{folder}: drops for {sorted(drops)} where VDD and VSS are expected")
    return figures["power_mw"], figures["workload_ns"], drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--column", action="append", required=True, metavar="NAME=RUN,TABLE",
                        help="a column: its name, the sign-off run folder and its power table")
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()

    try:
        columns = {}
        for column in arguments.column:
            name, _, paths = column.partition("=")
            run, _, table = paths.partition(",")
            if not run or not table:
                raise Fault(f"--column {column!r}: NAME=RUN,TABLE expected")
            parts, signed_off = read_table(table)
            power, covered, drops = read_run(run)
            if abs(power - signed_off) > 0.005:
                raise Fault(f"{table}: {signed_off:.3f} mW against {power:.3f} mW in {run}")
            columns[name] = {"parts": parts, "power": power, "ns": covered, "drops": drops}
        missing = {"traffic", "load", "idle"} - set(columns)
        if missing:
            raise Fault(f"no column for {', '.join(sorted(missing))}")
    except (Fault, OSError, KeyError, IndexError, json.JSONDecodeError) as error:
        print(f"window_table: {error}", file=sys.stderr)
        return 1

    # The chip's sustained figure: the traffic window with the load's rise over idle on top, and each
    # rail's drop scaled with the power, as an estimate
    traffic, load, idle = columns["traffic"], columns["load"], columns["idle"]
    chip = {"parts": {part: traffic["parts"][part] + load["parts"][part] - idle["parts"][part] for part, _ in PARTS}}
    chip["power"] = traffic["power"] + load["power"] - idle["power"]
    chip["drops"] = {rail: drop * chip["power"] / traffic["power"] for rail, drop in traffic["drops"].items()}
    names = list(columns) + ["chip (estimate)"]
    columns["chip (estimate)"] = chip

    lines = [f".. list-table:: {arguments.title}", "   :header-rows: 1", "", "   * - Part, mW"]
    lines += [f"     - {name}" for name in names]
    for part, _ in PARTS:
        lines.append(f"   * - {part}")
        lines += [f"     - {columns[name]['parts'][part]:.1f}" for name in names]
    lines.append("   * - total")
    lines += [f"     - {columns[name]['power']:.1f}" for name in names]
    for rail in ("VDD", "VSS"):
        lines.append(f"   * - IR drop, {rail}")
        lines += [f"     - {columns[name]['drops'][rail]:.2f}%" for name in names]
    lines.append("   * - time covered")
    lines += [f"     - {columns[name]['ns']:,.0f} ns" if "ns" in columns[name] else "     - traffic, with the load's rise"
              for name in names]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
