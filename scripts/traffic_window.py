#!/usr/bin/env python3
"""Traffic, load and idle windows of the workload run, from the port handshakes in a value-change dump."""

import argparse
import json
import re
import sys

PORTS = ("clk", "rst_n", "sym_valid", "sym_ready", "req_valid", "req_ready", "rep_valid", "rep_ready",
         "reg_req", "reg_ack")
WINDOWS = ("traffic", "load", "idle")
# The whole run is the released configuration itself, signed off again for its power table
CHOICES = WINDOWS + ("whole",)


class Fault(Exception):
    pass


def write_probe(path, dut, dump):
    lines = ["// Dumps the handshakes at the ports of the workload run",
             "module window_dump;",
             "  initial begin",
             f'    $dumpfile("{dump}");']
    lines += [f"    $dumpvars(0, {dut}.{port});" for port in PORTS]
    lines += ["  end", "endmodule", "", f"bind {dut.split('.')[0]} window_dump window_dump();", ""]
    with open(path, "w") as probe:
        probe.write("\n".join(lines))


def read_header(source, path):
    """{full name: code} and the time unit in ns, leaving the dump at its first change."""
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
            scale = int(unit[1]) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit[2]]
            return codes, scale, number
    raise Fault(f"{path}: no $enddefinitions, so this is not a complete value-change dump")


def read_edges(path, dut):
    """Time of every rising clk edge and the port values just before it, and the dump's end in ns."""
    with open(path) as source:
        names, scale, number = read_header(source, path)
        codes = {}
        for port in PORTS:
            code = names.get(f"{dut}.{port}")
            if code is None:
                raise Fault(f"{path}: no {dut}.{port} in the dump")
            codes[port] = code
        ports = {code: port for port, code in codes.items()}
        values = {port: "x" for port in PORTS}
        before = {}
        edges = []
        time = 0
        last_time = 0

        # A handshake counts with the values that the design samples at the edge, those from before it.
        def settle():
            if before.get("clk", values["clk"]) == "0" and values["clk"] == "1":
                sampled = {port: before.get(port, values[port]) for port in PORTS if port != "clk"}
                edges.append((time, sampled))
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
                port = ports.get(line[1:])
                if port is not None:
                    before.setdefault(port, values[port])
                    values[port] = head.lower()
            elif head in "bBrR":
                parts = line.split()
                if len(parts) != 2:
                    raise Fault(f"{path}:{number}: unreadable vector change {line!r}")
                port = ports.get(parts[1])
                if port is not None:
                    raise Fault(f"{path}:{number}: {port} is dumped as a vector")
            elif head == "$":
                continue
            else:
                raise Fault(f"{path}:{number}: unreadable line {line!r}")
        settle()
    if len(edges) < 2:
        raise Fault(f"{path}: {dut}.clk has fewer than two rising edges")
    return [(time * scale, sampled) for time, sampled in edges], last_time * scale


def period_of(edges, path):
    steps = {round(edges[n + 1][0] - edges[n][0], 6) for n in range(len(edges) - 1)}
    if len(steps) != 1:
        raise Fault(f"{path}: clk is not periodic, with {len(steps)} different steps between rising edges")
    return steps.pop()


def span(edges, first, last, period):
    """A window of whole clock cycles: from a quarter period before its first rising edge to three
    quarters after its last, so that no clock edge lies on a bound."""
    return {
        "from_ns": round(edges[first][0] - period / 4, 3),
        "to_ns": round(edges[last][0] + 3 * period / 4, 3),
        "first_edge": first + 1,
        "last_edge": last + 1,
        "edges": last - first + 1,
    }


def longest(edges, period, test, margin, minimum, what):
    """The window over the longest run of edges that pass the test, less a margin at each end."""
    best = (0, -1)
    start = None
    for index in range(len(edges) + 1):
        passed = index < len(edges) and test(edges[index][1])
        if passed and start is None:
            start = index
        elif not passed and start is not None:
            if index - start > best[1] - best[0] + 1:
                best = (start, index - 1)
            start = None
    first, last = best[0] + margin, best[1] - margin
    if last - first + 1 < minimum:
        raise Fault(f"{what} lasts at most {best[1] - best[0] + 1} clk edges, fewer than the "
                    f"{minimum + 2 * margin} needed for a window")
    return span(edges, first, last, period)


def count(edges, first, last, test):
    return sum(1 for index in range(first, last + 1) if test(edges[index][1]))


def derive(path, dut, minimum):
    edges, end_ns = read_edges(path, dut)
    period = period_of(edges, path)

    def high(sampled, *ports):
        return all(sampled[port] == "1" for port in ports)

    def unknown(sampled):
        return any(value not in "01" for port, value in sampled.items() if port != "rst_n")

    running = [index for index, (_, sampled) in enumerate(edges) if sampled["rst_n"] == "1"]
    if not running:
        raise Fault(f"{path}: rst_n is never high at a clk edge")
    unknown_edges = [index for index in running if unknown(edges[index][1])]
    if unknown_edges:
        raise Fault(f"{path}: a port is unknown at {len(unknown_edges)} clk edges out of reset, "
                    f"the first at {edges[unknown_edges[0]][0]:.3f} ns")

    words = [index for index in running if high(edges[index][1], "rep_valid", "rep_ready")]
    requests = [index for index in running if high(edges[index][1], "req_valid", "req_ready")]
    loads = [index for index in running if high(edges[index][1], "sym_valid", "sym_ready")]
    if not words:
        raise Fault(f"{path}: no repair word leaves at the east pins")
    if not requests:
        raise Fault(f"{path}: no request is accepted at the west pins")
    if not loads:
        raise Fault(f"{path}: no symbol word is loaded")
    if words[0] > requests[-1]:
        raise Fault(f"{path}: the first repair word ({edges[words[0]][0]:.3f} ns) comes after the last request "
                    f"is accepted ({edges[requests[-1]][0]:.3f} ns), so there is no traffic window")

    windows = {"traffic": span(edges, words[0], requests[-1], period)}

    # The load stretch is the longest run of edges that each take a symbol word while no request is
    # accepted and no repair word leaves, so that it holds the load alone.
    windows["load"] = longest(edges, period, lambda sampled: high(sampled, "sym_valid", "sym_ready")
                              and not high(sampled, "req_valid", "req_ready")
                              and not high(sampled, "rep_valid", "rep_ready"),
                              0, minimum, f"{path}: symbol loading without traffic")

    # The idle stretch is the longest run out of reset with no valid on either link or on the repair
    # output. The register port may work in it (the workload writes the V tables there), and its
    # first and last 16 edges are left out so that nothing started before it is still settling.
    windows["idle"] = longest(edges, period, lambda sampled: sampled["rst_n"] == "1" and not any(
                              sampled[port] == "1" for port in ("sym_valid", "req_valid", "rep_valid")),
                              16, minimum, f"{path}: the stretch without link traffic")

    for window in windows.values():
        first, last = window["first_edge"] - 1, window["last_edge"] - 1
        window["symbol_words"] = count(edges, first, last, lambda sampled: high(sampled, "sym_valid", "sym_ready"))
        window["requests"] = count(edges, first, last, lambda sampled: high(sampled, "req_valid", "req_ready"))
        window["repair_words"] = count(edges, first, last, lambda sampled: high(sampled, "rep_valid", "rep_ready"))
        window["register_edges"] = count(edges, first, last, lambda sampled: sampled["reg_req"] == "1")

    return {
        "dump": path,
        "period_ns": period,
        "clk_edges": len(edges),
        "end_ns": round(end_ns, 3),
        "repair_words": len(words),
        "requests": len(requests),
        "symbol_words": len(loads),
        "windows": windows,
    }


def summary(result):
    lines = [f"{result['clk_edges']} rising edges of clk at {result['period_ns']:g} ns, the run ends at "
             f"{result['end_ns']:.3f} ns; {result['symbol_words']} symbol words, {result['requests']} requests, "
             f"{result['repair_words']} repair words",
             "",
             f"{'window':<8}  {'from_ns':>10}  {'to_ns':>10}  {'edges':>6}  {'first':>6}  {'last':>6}  "
             f"{'symbol':>6}  {'req':>5}  {'repair':>6}  {'reg_req':>7}"]
    for name in WINDOWS:
        window = result["windows"][name]
        lines.append(f"{name:<8}  {window['from_ns']:>10.3f}  {window['to_ns']:>10.3f}  {window['edges']:>6}  "
                     f"{window['first_edge']:>6}  {window['last_edge']:>6}  {window['symbol_words']:>6}  "
                     f"{window['requests']:>5}  {window['repair_words']:>6}  {window['register_edges']:>7}")
    return "\n".join(lines)


def write_config(config, result, name, output):
    """The configuration with from_ns and to_ns set at the head of its [power] table, and nothing else
    changed; for the whole run, the configuration as it is."""
    with open(config) as source:
        lines = source.read().split("\n")
    if name == "whole":
        if any(re.match(r"\s*(from_ns|to_ns|workload)\s*=", line) for line in lines):
            raise Fault(f"{config}: sets a workload window, so it is not the whole run")
        with open(output, "w") as target:
            target.write("\n".join(lines))
        return
    window = result["windows"][name]
    heads = [index for index, line in enumerate(lines) if line.strip() == "[power]"]
    if len(heads) != 1:
        raise Fault(f"{config}: {len(heads)} [power] tables where one is expected")
    if any(re.match(r"\s*(from_ns|to_ns|workload)\s*=", line) for line in lines):
        raise Fault(f"{config}: already sets a workload window")
    lines[heads[0] + 1:heads[0] + 1] = [f"from_ns = {window['from_ns']:.3f}", f"to_ns = {window['to_ns']:.3f}"]
    with open(output, "w") as target:
        target.write("\n".join(lines))


def check_run(log, report, result, name):
    """Compares sign-off's netlist run with the run that the windows were read from: the period and
    the number of whole periods of clk that it prints, and the time that its power figure covers."""
    clock = None
    with open(log) as source:
        for line in source:
            match = re.match(r"SIGNOFF clock clk (\S+) (\d+)\s*$", line)
            if match:
                clock = (float(match[1]), int(match[2]))
    if clock is None:
        raise Fault(f"{log}: no 'SIGNOFF clock clk' line")
    with open(report) as source:
        figures = json.load(source).get("figures", {})
    if "workload_ns" not in figures:
        raise Fault(f"{report}: no workload_ns figure")
    period, periods = clock
    faults = []
    if abs(period - result["period_ns"]) > 5e-4:
        faults.append(f"{log}: the netlist ran at another period than the windows assume")
    if periods != result["clk_edges"] - 1:
        faults.append(f"{log}: the netlist run has another number of clk edges than the one the windows come from")
    if name == "whole":
        lines = [f"sign-off ran clk at {period:g} ns for {periods} whole periods; the windows were read at "
                 f"{result['period_ns']:g} ns over {result['clk_edges']} rising edges",
                 f"whole run: sign-off's power covers {figures['workload_ns']:.3f} ns of a run that ends at "
                 f"{result['end_ns']:.3f} ns"]
        if figures["workload_ns"] > result["end_ns"] + 2e-3:
            faults.append(f"{report}: the power figure covers more time than the run")
        if faults:
            raise Fault("\n".join(lines + faults))
        return "\n".join(lines)
    window = result["windows"][name]
    length = window["to_ns"] - window["from_ns"]
    lines = [f"sign-off ran clk at {period:g} ns for {periods} whole periods; the windows were read at "
             f"{result['period_ns']:g} ns over {result['clk_edges']} rising edges",
             f"{name}: {window['from_ns']:.3f} to {window['to_ns']:.3f} ns, {window['edges']} edges, {length:.3f} ns; "
             f"sign-off's power covers {figures['workload_ns']:.3f} ns"]
    if abs(figures["workload_ns"] - length) > 2e-3:
        faults.append(f"{report}: the power figure covers another time than the window")
    if faults:
        raise Fault("\n".join(lines + faults))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe", help="write the module that dumps the port handshakes")
    probe.add_argument("output")
    probe.add_argument("--dump", required=True, help="dump file that the run writes")
    deriving = commands.add_parser("derive", help="read the windows from a dump")
    deriving.add_argument("dump")
    deriving.add_argument("--json", help="file for the windows")
    deriving.add_argument("--min-edges", type=int, default=500,
                          help="fewest edges of a load or idle window")
    for command in (probe, deriving):
        command.add_argument("--dut", default="rqe_tb.dut")
    writing = commands.add_parser("config", help="write a copy of a sign-off configuration with one window")
    writing.add_argument("config")
    writing.add_argument("windows", help="windows from derive --json")
    writing.add_argument("window", choices=CHOICES)
    writing.add_argument("output")
    checking = commands.add_parser("check-run", help="compare sign-off's netlist run with the windows")
    checking.add_argument("run", help="folder of the sign-off run")
    checking.add_argument("windows")
    checking.add_argument("window", choices=CHOICES)
    arguments = parser.parse_args()

    try:
        if arguments.command == "probe":
            write_probe(arguments.output, arguments.dut, arguments.dump)
        elif arguments.command == "derive":
            result = derive(arguments.dump, arguments.dut, arguments.min_edges)
            if arguments.json:
                with open(arguments.json, "w") as target:
                    json.dump(result, target, indent=2)
                    target.write("\n")
            print(summary(result))
        elif arguments.command == "config":
            with open(arguments.windows) as source:
                result = json.load(source)
            write_config(arguments.config, result, arguments.window, arguments.output)
        else:
            with open(arguments.windows) as source:
                result = json.load(source)
            print(check_run(f"{arguments.run}/activity/run.log", f"{arguments.run}/report.json", result,
                            arguments.window))
    except (Fault, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"traffic_window: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
