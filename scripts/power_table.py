#!/usr/bin/env python3
"""Power of a signed-off run by part, from sign-off's per-instance table, summing to its total."""

import argparse
import glob
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

MACRO_GROUPS = {
    "fakeram_256x128": "banks 256x128",
    "fakeram7_256x32": "V tables 256x32",
    "fakeram7_64x28": "request queue 64x28",
    "fakeregfile_64x64": "reorder buffer 64x64",
}

# Cells that pass a clock on, by input and output pin
CLOCK_CELLS = (
    (re.compile(r"^(BUF|INV|CKINV|HB)"), "A", "Y"),
    (re.compile(r"^ICG"), "CLK", "GCLK"),
)
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
CLOCK_PIN_ORDER = {"clk": 0, "wclk": 1, "rclk": 2}
TREE_NAMES = re.compile(r"(^|\.)(clock_|clkbuf_|u_icg$)")


class Fault(Exception):
    pass


def read_instances(path):
    rows = []
    seen = set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Fault(f"{path}: header lacks the column(s) {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Fault(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}: {line.strip()[:80]!r}")
            name, cell, *values = (fields[column] for column in index)
            try:
                internal, switching, leakage, total = (float(value) for value in values)
            except ValueError:
                raise Fault(f"{path}:{number}: not a number in {line.strip()[:80]!r}")
            if not name or not cell:
                raise Fault(f"{path}:{number}: empty instance or cell name")
            if name in seen:
                raise Fault(f"{path}:{number}: instance {name} listed twice")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
                raise Fault(f"{path}:{number}: {name} has parts that do not add up to its total")
            seen.add(name)
            rows.append((name, cell, internal, switching, leakage))
    if not rows:
        raise Fault(f"{path}: no instances")
    return rows


def liberty_groups(text):
    """Nested (kind, name, attributes, children) groups of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^()]*)\)\s*;?)', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise Fault(f"unreadable Liberty near {text[position:position + 60]!r}")
            break
        if match[1]:
            group = (match[1], match[2].strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match[3]:
            if len(stack) == 1:
                raise Fault("unbalanced braces in Liberty")
            stack.pop()
        elif match[4]:
            stack[-1][2][match[4]] = match[5].strip().strip('"')
        else:
            stack[-1][2].setdefault(match[6], []).append(match[7])
        position = match.end()
    if len(stack) != 1:
        raise Fault("unbalanced braces in Liberty")
    return root


def table_energy(group, path, pin):
    """Energy a transition (pJ) of a rise or fall power table, which must not depend on slew."""
    values = [float(value) for value in re.findall(r"[-+0-9.eE]+", " ".join(group[2].get("values", [])))]
    if not values:
        raise Fault(f"{path}: pin {pin} has a power table without values")
    if max(values) - min(values) > 1e-9:
        raise Fault(f"{path}: pin {pin} has a power table that depends on slew, so its energy cannot be read off")
    return values[0]


def read_macro_libs(paths):
    """{cell: (leakage in W, {scalar pin: (energy in J, is clock)})}."""
    macros = {}
    for path in paths:
        with open(path) as source:
            root = liberty_groups(source.read())
        for library in root[3]:
            for cell in (group for group in library[3] if group[0] == "cell"):
                pins = {}
                for pin in (group for group in cell[3] if group[0] == "pin"):
                    energy = 0.0
                    for power in (group for group in pin[3] if group[0] == "internal_power"):
                        if "when" in power[2]:
                            raise Fault(f"{path}: pin {pin[1]} has conditional internal power, so its share is not known")
                        tables = [table_energy(group, path, pin[1]) for group in power[3] if group[0] in ("rise_power", "fall_power")]
                        energy += sum(tables) / len(tables) if tables else 0.0
                    pins[pin[1]] = (energy * 1e-12, pin[2].get("clock") == "true")
                if not any(clock for _, clock in pins.values()):
                    raise Fault(f"{path}: cell {cell[1]} has no clock pin")
                leakage = float(cell[2].get("cell_leakage_power", 0)) * 1e-6
                macros[cell[1]] = (leakage, pins)
    if not macros:
        raise Fault("no macro Liberty was read")
    return macros


def read_pin_activity(path, instances):
    """{instance: {pin: transitions a second}} for the named instances' pins."""
    wanted = set(instances)
    setting = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = setting.match(line.rstrip("\n"))
            if not match:
                raise Fault(f"{path}:{number}: unreadable activity line {line.strip()[:80]!r}")
            name = match[1].replace("\\", "")
            instance, _, pin = name.rpartition(".")
            if instance in wanted:
                activity.setdefault(instance, {})[pin] = float(match[2])
    return activity


def read_ir_loads(config):
    """{macro cell: mW} from sign-off's power.macro_mw, following includes."""
    def load(path, depth=0):
        if depth > 8:
            raise Fault(f"{config}: includes nest too deep")
        with open(path, "rb") as source:
            data = tomllib.load(source)
        merged = {}
        included = data.pop("include", [])
        for name in [included] if isinstance(included, str) else included:
            merge(merged, load(os.path.join(ROOT, name), depth + 1))
        merge(merged, data)
        return merged

    def merge(into, other):
        for key, value in other.items():
            if isinstance(value, dict) and isinstance(into.get(key), dict):
                merge(into[key], value)
            else:
                into[key] = value

    loads = load(config).get("power", {}).get("macro_mw", {})
    if not loads:
        raise Fault(f"{config}: no power.macro_mw, so the IR loads are not known")
    return {cell: float(milliwatts) for cell, milliwatts in loads.items()}


def clock_tree(path, ports):
    """Names of the cells that pass a clock on, traced from the clock ports through the netlist."""
    with open(path) as source:
        text = source.read()
    loads = {}
    drives = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in DECLARATIONS:
            continue
        match = instance.match(statement)
        if not match:
            raise Fault(f"{path}: unreadable statement {statement[:80]!r}")
        cell, name = match[1], match[2].lstrip("\\").strip()
        for pin, net in connection.findall(match[3]):
            net = net.strip().lstrip("\\")
            for pattern, input_pin, output_pin in CLOCK_CELLS:
                if pattern.match(cell):
                    if pin == input_pin:
                        loads.setdefault(net, []).append(name)
                    elif pin == output_pin:
                        drives[name] = net
    tree = set()
    nets = list(ports)
    while nets:
        for name in loads.get(nets.pop(), []):
            if name not in tree and name in drives:
                tree.add(name)
                nets.append(drives[name])
    if not tree:
        raise Fault(f"{path}: no clock cell hangs on {', '.join(ports)}")
    return tree


def build_rows(arguments):
    run = arguments.run
    instances = read_instances(arguments.instances or os.path.join(run, "power", "instances.tsv"))
    libraries = sorted(glob.glob(os.path.join(run, "power", "macro*.lib"))) if arguments.macro_lib is None else arguments.macro_lib
    macros = read_macro_libs(libraries)
    report_path = arguments.report or os.path.join(run, "report.json")
    with open(report_path) as source:
        report = json.load(source)
    try:
        signed_off = float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        raise Fault(f"{report_path}: no power figure")
    config = arguments.config or os.path.join(ROOT, "signoff", f"{report.get('name', '')}.toml")
    ir_loads = read_ir_loads(config)
    tree = clock_tree(arguments.netlist or os.path.join(run, "layout", "final.v"), arguments.clock_ports)

    known = list(MACRO_GROUPS)
    macro_rows = sorted((row for row in instances if row[1] in macros),
                        key=lambda row: (known.index(row[1]) if row[1] in known else len(known), row[0]))
    activity = read_pin_activity(arguments.activity or os.path.join(run, "activity", "activity.tcl"), [row[0] for row in macro_rows])
    names = {row[0] for row in instances}
    if tree - names:
        raise Fault(f"{len(tree - names)} clock cells of the netlist are not in the power table, for example {sorted(tree - names)[0]}")

    parts = {}
    counts = {}
    groups = {}

    def add(part, watts, count=1):
        parts[part] = parts.get(part, 0.0) + watts
        counts[part] = counts.get(part, 0) + count

    rebuilt = 0.0
    enables = 0.0
    for name, cell, internal, switching, leakage in macro_rows:
        group = MACRO_GROUPS.get(cell, cell)
        leakage_lib, pins = macros[cell]
        toggles = activity.get(name, {})
        clocks = sorted((pin for pin, (_, clock) in pins.items() if clock), key=lambda pin: (CLOCK_PIN_ORDER.get(pin, 9), pin))
        clock_watts = 0.0
        for pin in clocks:
            if pin not in toggles:
                raise Fault(f"no activity for the clock pin {name}.{pin}")
            watts = pins[pin][0] * toggles[pin]
            label = f"SRAM clock pins, {group}" + (f" {pin}" if len(clocks) > 1 else "")
            add(label, watts)
            clock_watts += watts
        rebuilt += abs(sum(energy * toggles.get(pin, 0.0) for pin, (energy, _) in pins.items()) - internal)
        add("macro enable and data pins", internal - clock_watts + switching)
        enables += internal - clock_watts
        groups["macro"] = groups.get("macro", 0.0) + internal + switching + leakage + ir_loads.get(cell, 0.0) * 1e-3
        add("macro leakage", leakage)
        if cell not in ir_loads:
            raise Fault(f"{config}: no IR load for the macro {cell}")
        add(f"IR load, {group}", ir_loads[cell] * 1e-3)
        if abs(leakage - leakage_lib) > 1e-9:
            raise Fault(f"{name}: leakage {leakage * 1e6:.3f} uW differs from the Liberty's {leakage_lib * 1e6:.3f} uW")

    named_off_tree = 0
    for name, cell, internal, switching, leakage in instances:
        if cell in macros:
            continue
        if not STANDARD_CELL.search(cell):
            raise Fault(f"{name} is of {cell}, which is neither a kit cell nor a macro with a view")
        if name in tree or cell.startswith("ICG"):
            part = "clock tree (buffers, inverters, gates)"
        elif SEQUENTIAL.match(cell):
            part = "registers"
        else:
            part = "logic (other standard cells)"
            named_off_tree += bool(TREE_NAMES.search(name))
        # Fill and tap cells draw nothing and are left out of the counts.
        powered = internal + switching + leakage > 0
        add(part, internal + switching, count=powered)
        add("cell leakage", leakage, count=powered)
        groups[part] = groups.get(part, 0.0) + internal + switching + leakage

    order = [part for part in parts if part.startswith("SRAM clock")]
    order += [part for part in parts if part.startswith("IR load")]
    order += ["macro enable and data pins", "macro leakage", "clock tree (buffers, inverters, gates)", "registers",
              "logic (other standard cells)", "cell leakage"]
    rows = [(part, counts.get(part, 0), parts.get(part, 0.0) * 1e3) for part in order]
    notes = [
        f"macro enable and data pins: {enables * 1e3:.3f} mW internal on the enables, "
        f"{(parts['macro enable and data pins'] - enables) * 1e3:.3f} mW switching of the read data nets",
        f"macro internal power rebuilt from Liberty energies and pin activity within {rebuilt * 1e6:.3f} uW over {len(macro_rows)} macros"
        + ("" if rebuilt < 1e-6 else "; so the clock pins are an estimate (energy times toggle rate) and the data pins take the rest"),
        f"{len(tree)} clock cells traced from {', '.join(arguments.clock_ports)}; {named_off_tree} cells named like the tree are off it and count as logic",
        f"IR loads from {os.path.relpath(config, ROOT)}",
    ]
    figures = report["figures"]
    compared = [("clock tree", "clock tree (buffers, inverters, gates)", "clock_power_mw"),
                ("registers", "registers", "sequential_power_mw"),
                ("logic", "logic (other standard cells)", "combinational_power_mw"),
                ("macros with IR loads", "macro", "macro_power_mw")]
    for label, part, figure in compared:
        if figure in figures:
            notes.append(f"{label}, leakage included: {groups.get(part, 0.0) * 1e3:.3f} mW against sign-off's {figure} of {float(figures[figure]):.3f} mW")
    return rows, signed_off, notes


def render(rows, signed_off, notes, markdown):
    total = sum(milliwatts for _, _, milliwatts in rows)
    lines = []
    if markdown:
        lines.append("| Part | Count | mW | % |")
        lines.append("|---|---:|---:|---:|")
        for part, count, milliwatts in rows:
            lines.append(f"| {part} | {count} | {milliwatts:.3f} | {100 * milliwatts / total:.1f} |")
        lines.append(f"| sum of the rows | | {total:.3f} | 100.0 |")
        lines.append(f"| sign-off power figure | | {signed_off:.3f} | |")
    else:
        width = max(len(part) for part, _, _ in rows)
        for part, count, milliwatts in rows:
            lines.append(f"{part:<{width}}  {count:>7}  {milliwatts:9.3f} mW  {100 * milliwatts / total:5.1f} %")
        lines.append(f"{'sum of the rows':<{width}}  {'':>7}  {total:9.3f} mW")
        lines.append(f"{'sign-off power figure':<{width}}  {'':>7}  {signed_off:9.3f} mW")
    lines.append("")
    lines += [("Note: " if markdown else "note: ") + note for note in notes]
    return "\n".join(lines), total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", default=os.path.join(ROOT, "build", "signoff", "grade-record3"),
                        help="sign-off run folder (default: release 1.2's record)")
    parser.add_argument("--instances", help="per-instance power table (default RUN/power/instances.tsv)")
    parser.add_argument("--macro-lib", action="append", help="macro Liberty as sign-off read it (default RUN/power/macro*.lib)")
    parser.add_argument("--activity", help="pin activity of the workload (default RUN/activity/activity.tcl)")
    parser.add_argument("--netlist", help="routed netlist (default RUN/layout/final.v)")
    parser.add_argument("--report", help="sign-off report (default RUN/report.json)")
    parser.add_argument("--config", help="sign-off configuration with power.macro_mw (default signoff/NAME.toml from the report)")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "reg_clk"])
    parser.add_argument("--tolerance-mw", type=float, default=0.05)
    parser.add_argument("--markdown", action="store_true")
    arguments = parser.parse_args()

    try:
        rows, signed_off, notes = build_rows(arguments)
    except (Fault, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    text, total = render(rows, signed_off, notes, arguments.markdown)
    print(text)
    if abs(total - signed_off) > arguments.tolerance_mw:
        print(f"power_table: the rows sum to {total:.3f} mW, not the signed-off {signed_off:.3f} mW", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
