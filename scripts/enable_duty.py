#!/usr/bin/env python3
"""Duty of every SRAM enable on a workload run: clock edges with the enable high, from a value-change dump."""

import argparse
import re
import sys

GROUPS = (
    ("banks 256x128", [f"banks[{bank}].u_bank.u_sram_{half}.u_macro" for bank in range(8) for half in ("low", "high")],
     ("ce_in", "we_in")),
    ("V tables 256x32", [f"u_tuple.vtable[{table}].u_sram.u_macro" for table in range(4)], ("ce_in",)),
    ("request queue 64x28", ["u_req_queue.u_sram.u_macro"], ("ce_in",)),
    ("reorder buffer 64x64", [f"u_rob.store[{store}].u_rf.u_macro" for store in range(4)], ("wen_in", "ren_in")),
)


class Fault(Exception):
    pass


def enables():
    return [(group, macro, pin) for group, macros, pins in GROUPS for pin in pins for macro in macros]


def write_probe(path, dut, dump):
    lines = ["// Dumps the main clock, scan_en and every SRAM enable of the workload run",
             "module enable_dump;",
             "  initial begin",
             f'    $dumpfile("{dump}");',
             f"    $dumpvars(0, {dut}.clk);",
             f"    $dumpvars(0, {dut}.scan_en);"]
    lines += [f"    $dumpvars(0, {dut}.{macro}.{pin});" for _, macro, pin in enables()]
    lines += ["  end", "endmodule", "", f"bind {dut.split('.')[0]} enable_dump enable_dump();", ""]
    with open(path, "w") as probe:
        probe.write("\n".join(lines))


def read_signals(source, path):
    """{full name: code}, the time unit in ns and the last header line, leaving the dump at its first change."""
    scopes = []
    codes = {}
    header = []
    for number, line in enumerate(source, start=1):
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            if len(words) < 6 or words[-1] != "$end":
                raise Fault(f"{path}:{number}: unreadable variable {line.strip()!r}")
            codes[".".join(scopes + [words[4]])] = words[3]
        elif words[0] == "$enddefinitions":
            unit = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", "".join(header))
            if not unit:
                raise Fault(f"{path}: no $timescale in the header")
            nanoseconds = int(unit[1]) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit[2]]
            return codes, nanoseconds, number
    raise Fault(f"{path}: no $enddefinitions, so this is not a complete value-change dump")


def count(path, dut, clock, start_ns, end_ns):
    with open(path) as source:
        codes, timescale, number = read_signals(source, path)
        clock_code = codes.get(f"{dut}.{clock}")
        if clock_code is None:
            raise Fault(f"{path}: no {dut}.{clock} in the dump")
        wanted = {(macro, pin): codes.get(f"{dut}.{macro}.{pin}") for _, macro, pin in enables()}
        missing = [f"{macro}.{pin}" for (macro, pin), code in wanted.items() if code is None]
        if len(missing) == len(wanted):
            raise Fault(f"{path}: none of the {len(wanted)} SRAM enables is in the dump")
        if missing:
            raise Fault(f"{path}: {len(missing)} SRAM enables are not in the dump, for example {missing[0]}")
        scan_code = codes.get(f"{dut}.scan_en")
        if scan_code is None:
            raise Fault(f"{path}: no {dut}.scan_en in the dump")

        values = {code: "x" for code in codes.values()}
        before = {}
        edges = 0
        scan_edges = 0
        high = {key: 0 for key in wanted}
        unknown = {key: 0 for key in wanted}
        time = 0
        last_time = 0

        # An enable counts with the value it held just before the edge, as the macro samples it.
        def settle():
            nonlocal edges, scan_edges
            if before.get(clock_code, values[clock_code]) == "0" and values[clock_code] == "1" \
                    and start_ns <= time * timescale <= end_ns:
                edges += 1
                scan_edges += before.get(scan_code, values[scan_code]) != "0"
                for key, code in wanted.items():
                    value = before.get(code, values[code])
                    high[key] += value == "1"
                    unknown[key] += value not in "01"
            before.clear()

        for number, line in enumerate(source, start=number + 1):
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                settle()
                try:
                    time = int(line[1:])
                except ValueError:
                    raise Fault(f"{path}:{number}: unreadable time {line!r}")
                last_time = time
            elif head in "01xXzZ":
                code = line[1:]
                if code not in values:
                    raise Fault(f"{path}:{number}: change of an undeclared signal {line!r}")
                before.setdefault(code, values[code])
                values[code] = head.lower()
            elif head in "bBrR":
                parts = line.split()
                if len(parts) != 2 or parts[1] not in values:
                    raise Fault(f"{path}:{number}: unreadable vector change {line!r}")
                before.setdefault(parts[1], values[parts[1]])
                values[parts[1]] = parts[0][-1].lower()
            elif head == "$":
                continue
            else:
                raise Fault(f"{path}:{number}: unreadable line {line!r}")
        settle()
    if edges == 0:
        raise Fault(f"{path}: {dut}.{clock} has no rising edge in the window")
    return edges, scan_edges, high, unknown, last_time * timescale


def read_high_fractions(path):
    setting = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    pins = {f"{macro}.{pin}" for _, macro, pin in enables()}
    fractions = {}
    with open(path) as source:
        for line in source:
            match = setting.match(line.rstrip("\n"))
            if match and match[1].replace("\\", "") in pins:
                fractions[match[1].replace("\\", "")] = float(match[3])
    missing = pins - fractions.keys()
    if missing:
        raise Fault(f"{path}: no activity for {len(missing)} enables, for example {sorted(missing)[0]}")
    return fractions


def table(edges, high, fractions):
    heading = ["Macro", "Pin", "Edges high", "Edges", "Duty %"] + (["High time %"] if fractions else [])
    rows = []
    for group, macros, pins in GROUPS:
        for pin in pins:
            total = sum(high[(macro, pin)] for macro in macros)
            row = [f"{group} ({len(macros)})", pin, str(total), str(edges * len(macros)), f"{100 * total / (edges * len(macros)):.2f}"]
            if fractions:
                row.append(f"{100 * sum(fractions[f'{macro}.{pin}'] for macro in macros) / len(macros):.2f}")
            rows.append(row)
    rows.append(None)
    for _, macros, pins in GROUPS:
        for macro in macros:
            for pin in pins:
                row = [macro, pin, str(high[(macro, pin)]), str(edges), f"{100 * high[(macro, pin)] / edges:.2f}"]
                if fractions:
                    row.append(f"{100 * fractions[f'{macro}.{pin}']:.2f}")
                rows.append(row)
    widths = [max(len(row[column]) for row in rows + [heading] if row) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(word.ljust(width) for word, width in zip(heading, widths)), rule]
    for row in rows:
        if row is None:
            lines.append(rule)
            continue
        lines.append("  ".join(word.ljust(width) if column < 2 else word.rjust(width)
                               for column, (word, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe", help="write the module that dumps the enables")
    probe.add_argument("output")
    probe.add_argument("--dump", required=True, help="dump file that the run writes")
    counting = commands.add_parser("count", help="count the edges with each enable high")
    counting.add_argument("dump")
    counting.add_argument("--activity", help="sign-off's activity of the same run, for its high-time fractions")
    counting.add_argument("--from-ns", type=float, default=0.0)
    counting.add_argument("--to-ns", type=float, default=float("inf"))
    for command in (probe, counting):
        command.add_argument("--dut", default="rqe_tb.dut")
    counting.add_argument("--clock", default="clk")
    arguments = parser.parse_args()

    if arguments.command == "probe":
        write_probe(arguments.output, arguments.dut, arguments.dump)
        return 0
    try:
        edges, scan_edges, high, unknown, end_ns = count(arguments.dump, arguments.dut, arguments.clock,
                                                         arguments.from_ns, arguments.to_ns)
        fractions = read_high_fractions(arguments.activity) if arguments.activity else {}
    except (Fault, OSError) as error:
        print(f"enable_duty: {error}", file=sys.stderr)
        return 1
    print(table(edges, high, fractions))
    print()
    print(f"{edges} rising edges of {arguments.clock} from {arguments.from_ns:g} ns to {min(arguments.to_ns, end_ns):g} ns "
          f"(the dump ends at {end_ns:g} ns); scan_en high at {scan_edges} of them")
    unknown_edges = max(unknown.values())
    if unknown_edges:
        print(f"an enable is unknown at up to {unknown_edges} edges (before reset) and counts as low there")
    return 0


if __name__ == "__main__":
    sys.exit(main())
