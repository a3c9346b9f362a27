#!/usr/bin/env python3
"""Changed logic cones between the routed netlist and the patched RTL's netlist.

Both netlists are simulated over random patterns from the same register, port
and macro values. An endpoint (register data pin, clock gate enable, macro
input or output port) whose value differs, or that only the new netlist has,
is changed. Each changed endpoint's fan-in cone is taken from the new netlist,
and a net of that cone whose values equal those of a routed net is taken from
the routed netlist instead of being copied. The result is a Tcl file for the
ECO stage and a short report. The ECO's netlist is then proved against the
patched RTL, so a wrong match shows there.
"""

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys

PATTERN_BITS = 8192
MASK = (1 << PATTERN_BITS) - 1

# Pins of sequential cells that start or end a cone
DATA_PINS = {"D", "ENA"}
SKIP_PINS = {"CLK", "SE", "SI"}


# Liberty: pin directions and output functions of each cell
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        cell = {"inputs": set(), "outputs": {}, "sequential": False}
        if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
            cell["sequential"] = True
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
            pin_name, pin_body = pin.group(1), pin.group(2)
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell["inputs"].add(pin_name)
            elif direction.group(1) == "output":
                cell["outputs"][pin_name] = function.group(1) if function else None
        # Macro buses
        for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            cell["sequential"] = True
            direction = re.search(r"direction\s*:\s*(\w+)", bus.group(2))
            if direction and direction.group(1) == "input":
                cell["inputs"].add(bus.group(1))
            elif direction and direction.group(1) == "output":
                cell["outputs"][bus.group(1)] = None
        cells[name] = cell


def compile_function(text):
    """A Liberty function as a Python expression over pattern words."""
    expression = text.strip().replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) == "MASK" else f"v['{m.group(1)}']", expression)
    expression = re.sub(r"(?<![\w'])([01])(?![\w'])", lambda m: "MASK" if m.group(1) == "1" else "0", expression)
    return compile(expression, text, "eval")


# Verilog: a flat module of cell instances
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{}.,;:=]")


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.ports = {}
        self.instances = {}
        self.assigns = []
        tokens = tokens_of(path)
        position = 0

        def expression():
            nonlocal position
            token = tokens[position]
            if token == "{":
                items = []
                position += 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    items.extend(expression())
                position += 1
                return items
            if "'" in token:
                position += 1
                return [token]
            name = clean(token)
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                name = f"{name}[{tokens[position + 1]}]"
                position += 3
            return [name]

        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = clean(tokens[position])
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = token
                        else:
                            self.ports[name] = token
                    position += 1
            elif token == "assign":
                target = None
                position += 1
                target = expression()
                position += 1
                source = expression()
                self.assigns.append((target[0], source[0]))
            elif token in cells and position + 2 < len(tokens) and tokens[position + 2] == "(":
                master = token
                name = clean(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        if tokens[position] == ")":
                            position += 1
                            continue
                        nets = expression()
                        position += 1
                        if len(nets) == 1:
                            pins[pin] = nets[0]
                        else:
                            for index, net in enumerate(reversed(nets)):
                                pins[f"{pin}[{index}]"] = net
                    else:
                        position += 1
                self.instances[name] = (master, pins)
            position += 1
        self.cells = cells
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in cell["outputs"] or base in cell["outputs"]:
                    self.drivers[net] = (name, pin)

    def is_macro(self, master):
        return not re.search(r"_ASAP7_75t_", master)

    def leaf_key(self, net):
        """Identity of a cone's starting point, shared by both netlists."""
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.drivers:
            if "'" in net:
                return ("constant", net)
            return ("undriven", net)
        name, pin = self.drivers[net]
        master = self.instances[name][0]
        if self.is_macro(master) or self.cells[master]["sequential"]:
            return ("output", name, pin)
        return None

    def simulate(self, leaf_values):
        values = {}
        order = []
        state = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                key = self.leaf_key(current)
                if key is not None:
                    if key[0] == "constant":
                        values[current] = MASK if key[1].endswith("1") else 0
                    else:
                        values[current] = leaf_values(key)
                    stack.pop()
                    continue
                name, pin = self.drivers[current]
                master, pins = self.instances[name]
                cell = self.cells[master]
                pending = [pins[p] for p in sorted(cell["inputs"]) if p in pins and pins[p] not in values]
                if state.get(current) == "open" or not pending:
                    inputs = {p: values[pins[p]] for p in cell["inputs"] if p in pins}
                    inputs["MASK"] = MASK
                    for output, function in cell["outputs"].items():
                        if output in pins:
                            values[pins[output]] = eval(FUNCTIONS[master][output], {"MASK": MASK}, {"v": inputs}) & MASK
                    stack.pop()
                else:
                    state[current] = "open"
                    stack.extend(pending)
        self.visit = visit
        self.values = values
        return values

    def endpoints(self):
        """Register data pins, clock gate enables, macro inputs and output ports."""
        points = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if self.is_macro(master):
                for pin, net in pins.items():
                    if pin.split("[")[0] in cell["inputs"] or pin in cell["inputs"]:
                        points[("input", name, pin)] = net
            elif cell["sequential"]:
                for pin, net in pins.items():
                    if pin in DATA_PINS:
                        points[("input", name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


FUNCTIONS = {}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--target", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, help="file that lists the Liberty files, one a line")
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=6330)
    parser.add_argument("--no-reuse", action="store_true", help="copy every cone gate, reuse no routed net")
    parser.add_argument("--inserted-port", nargs="*", default=[],
                        help="output ports that layout rewires (scan), left out of the comparison")
    arguments = parser.parse_args()

    cells = {}
    with open(arguments.liberty) as listing:
        for line in listing:
            if line.strip():
                read_liberty(line.strip(), cells)
    for name, cell in cells.items():
        FUNCTIONS[name] = {}
        for output, function in cell["outputs"].items():
            if function and not cell["sequential"]:
                FUNCTIONS[name][output] = compile_function(function)

    routed = Netlist(arguments.routed, cells)
    target = Netlist(arguments.target, cells)

    leaf_words = {}

    # Each leaf's patterns follow from its name and the seed alone, so they do
    # not depend on the order in which the simulation reaches the leaves.
    def leaf_values(key):
        # The scan inputs of the routed netlist are held at 0, as in functional mode.
        if key[0] == "port" and (key[1] == "scan_en" or key[1] == "test_mode"):
            return 0
        if key not in leaf_words:
            digest = hashlib.sha256(f"{arguments.seed} {' '.join(key)}".encode()).digest()
            leaf_words[key] = random.Random(digest).getrandbits(PATTERN_BITS)
        return leaf_words[key]

    routed_points = routed.endpoints()
    target_points = target.endpoints()
    routed.simulate(leaf_values)
    target.simulate(leaf_values)

    changed = []
    unmatched = []
    for key in list(target_points) + list(routed_points):
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in arguments.inserted_port):
            target_points.pop(key, None)
            routed_points.pop(key, None)
    for key, net in sorted(target_points.items()):
        target.visit(net)
        if key not in routed_points:
            changed.append((key, "new"))
            continue
        routed.visit(routed_points[key])
        if target.values[net] != routed.values[routed_points[key]]:
            changed.append((key, "differs"))
    for key in routed_points:
        if key not in target_points:
            unmatched.append(key)

    # Routed nets by their values, for reuse. Nets that are nearly constant
    # over the patterns (under 1 in 256 of either value) are left out, since
    # a rare value says little.
    # Nets on the clock tree or the scan path, and those of delay cells, are not
    # taken, so the new logic hangs on the functional wiring.
    shunned = set()
    for name, (master, pins) in routed.instances.items():
        if master.startswith(("HB", "ICG")):
            shunned.update(pins.values())
        for pin in ("SI", "CLK", "SE"):
            if pin in pins:
                shunned.add(pins[pin])
    by_value = {}
    if not arguments.no_reuse:
        for net in list(routed.drivers) + [p for p, d in routed.ports.items() if d == "input"]:
            if net in shunned or net.startswith("clknet"):
                continue
            routed.visit(net)
            value = routed.values[net]
            ones = bin(value).count("1")
            if ones < PATTERN_BITS // 256 or ones > PATTERN_BITS - PATTERN_BITS // 256:
                continue
            key = routed.leaf_key(net)
            if key is not None and key[0] == "port" and net in ("scan_en", "test_mode"):
                continue
            by_value.setdefault(value, net)
            if key is not None and key[0] != "port":
                by_value[value] = net

    # Cones to copy, from each changed endpoint back to routed nets
    copy_cells = {}
    reuse = {}
    new_registers = set()

    def routed_net_for(net):
        key = target.leaf_key(net)
        if key is not None:
            if key[0] == "port":
                return key[1]
            if key[0] == "output" and key[1] in routed.instances:
                return routed.instances[key[1]][1].get(key[2])
            if key[0] == "output":
                return None
            raise SystemExit(f"cones: leaf {key} has no routed counterpart")
        value = target.values[net]
        return by_value.get(value)

    def take(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in reuse or current in copy_driven:
                continue
            found = routed_net_for(current)
            if found is not None:
                reuse[current] = found
                continue
            key = target.leaf_key(current)
            name, pin = target.drivers[current]
            master, pins = target.instances[name]
            if key is not None:
                new_registers.add(name)
                copy_driven.add(current)
                copy_cells[name] = (master, pins)
                stack.extend(pins[p] for p in pins if p in DATA_PINS)
                continue
            copy_driven.add(current)
            copy_cells[name] = (master, pins)
            stack.extend(pins[p] for p in sorted(target.cells[master]["inputs"]) if p in pins)

    copy_driven = set()
    for key, reason in changed:
        if key[0] == "input" and key[1] not in routed.instances:
            master, pins = target.instances[key[1]]
            new_registers.add(key[1])
            copy_cells[key[1]] = (master, pins)
            copy_driven.update(pins[p] for p in target.cells[master]["outputs"] if p in pins)
        take(target_points[key])

    # Tcl for the ECO stage
    def tcl_word(text):
        return "{" + text + "}"

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by eco/cones.py from the routed netlist and the patched RTL's netlist\n")
        out.write("set eco_changed {\n")
        for key, reason in changed:
            if key[0] == "input":
                out.write(f"    {{{reason} {tcl_word(key[1])} {key[2]} {tcl_word(target_points[key])}}}\n")
            else:
                out.write(f"    {{{reason} {{}} {tcl_word(key[1])} {tcl_word(target_points[key])}}}\n")
        out.write("}\n")
        out.write("set eco_reuse {\n")
        for net, found in sorted(reuse.items()):
            out.write(f"    {{{tcl_word(net)} {tcl_word(found)}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, (master, pins) in sorted(copy_cells.items()):
            kind = "register" if name in new_registers else "gate"
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"    {{{kind} {tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"patterns {PATTERN_BITS}\n")
        report.write(f"endpoints routed {len(routed_points)} target {len(target_points)}\n")
        report.write(f"changed {len(changed)}\n")
        for key, reason in changed:
            report.write(f"  {reason} {' '.join(key)}\n")
        report.write(f"routed endpoints without a target {len(unmatched)}\n")
        for key in unmatched[:20]:
            report.write(f"  {' '.join(key)}\n")
        report.write(f"cells copied {len(copy_cells)} registers {len(new_registers)}\n")
        for name, (master, pins) in sorted(copy_cells.items()):
            report.write(f"  {master} {name}\n")
        report.write(f"routed nets reused {len(reuse)}\n")
        for net, found in sorted(reuse.items()):
            report.write(f"  {net} -> {found}\n")
    print(open(arguments.report).read(), end="")
    if unmatched:
        sys.exit("cones: routed endpoints without a target, see the report")


if __name__ == "__main__":
    main()
