#!/usr/bin/env python3
"""Maps release 1.4's stall flag onto spare cells of layout L2.

The new logic is written below in the functions of the spare cells. Its inputs
are taken from routed nets whose values over random patterns equal the RTL
signals they stand for, and the result is simulated against the patched RTL's
netlist before anything is written. Each gate goes to the nearest free spare
that can do its function with its other inputs left on their ties.
"""

import argparse
import hashlib
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
import cones  # noqa: E402

MASK = cones.MASK
BITS = cones.PATTERN_BITS

# New logic, in order of mapping
# Each gate: name, function, inputs by pin of the function, output signal, group.
# Signals are roles (routed nets found by value), the flop's QN, or other gates.
FLOP = ("stall_seen", "flag_d", "flag_n", "east")
GATES = [
    ("flag_set", "aoi21", {"A1": "stall_far", "A2": "keep", "B": "reset"}, "flag_d", "east"),
    ("flag_keep", "nand2", {"A": "sample_east_n", "B": "flag"}, "keep", "east"),
    ("stall_form", "nand2", {"A": "rep_valid", "B": "ready_n"}, "stall_n", "port"),
    ("ready_invert", "inv", {"A": "rep_ready"}, "ready_n", "port"),
    ("flag_invert", "inv", {"A": "flag_n"}, "flag", "east"),
    ("flag_send", "buf", {"A": "flag"}, "flag_sent", "east"),
    ("sample_state", "nand2", {"A": "state2_n", "B": "state1_n"}, "state_high", "west"),
    ("sample_low", "nor2", {"A": "state0_n", "B": "op0_n"}, "low_ones", "west"),
    ("sample_op", "nand2", {"A": "low_ones", "B": "op1_n"}, "low_miss", "west"),
    ("sample_form", "nor2", {"A": "state_high", "B": "low_miss"}, "sample_early", "west"),
    ("sample_invert", "inv", {"A": "sample_early"}, "sample_early_n", "west"),
    ("sample_send", "buf", {"A": "sample_early_n"}, "sample_sent", "west"),
    ("read_merge", "aoi21", {"A1": "sample", "A2": "flag_far", "B": "old_d"}, "read_n", "west"),
    ("read_invert", "inv", {"A": "read_n"}, "read_d", "west"),
]

# Crossings between the ends: the signal sent, and the one that arrives after
# spare BUFx2 repeaters set about one span apart
CROSSINGS = [("flag_sent", "flag_far"), ("sample_sent", "sample_east_n"), ("stall_n", "stall_far")]
REPEATER_SPAN = 120.0

# Share of the way from the ready port to the register port at which the flop
# is taken. With the flop beside the port, the ready path had 115 ps left and
# the sample path -50 ps, at about 1.2 ps a micron of crossing.
FLOP_SHARE = 0.30
READ_REGISTER = r"u_regs\.response_rdata\[22\]\$.*"
NEW_REGISTER = r"u_regs\.stall_seen\$.*"
# The flag takes the reorder buffer's copy of the synchronized rst_n
RESET_REGISTER = r"reset_copy\[19\]\$.*"

# Spare cells that can do each function: kind, pin of the spare for each pin
# of the function. The spare's other inputs stay on their ties (NAND2 and the
# AOI's AND inputs high, NOR2 and the AOI's OR inputs low).
TEMPLATES = {
    "inv": [("inv", {"A": "A"}), ("nand2", {"A": "A"}), ("nor2", {"A": "A"}),
            ("aoi21", {"A": "A1"}), ("aoi22", {"A": "A1"})],
    "nand2": [("nand2", {"A": "A", "B": "B"}), ("aoi21", {"A": "A1", "B": "A2"}), ("aoi22", {"A": "A1", "B": "A2"})],
    "nor2": [("nor2", {"A": "A", "B": "B"}), ("aoi21", {"A": "A1", "B": "B"})],
    "aoi21": [("aoi21", {"A1": "A1", "A2": "A2", "B": "B"}), ("aoi22", {"A1": "B1", "A2": "B2", "B": "A1"})],
    "buf": [("buf", {"A": "A"})],
}
FROZEN_LAYERS = {"M7", "M8", "M9"}
TIMED_TAPS = {"rep_ready"}
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+)$")


class Fault(Exception):
    pass


def read_def(path):
    """Placement origin of every component and position of every pin, in um."""
    places = {}
    pins = {}
    scale = None
    section = None
    pending = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] == "NETS":
                break
            elif section:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                text, pending = pending, ""
                name = text.split()[1].replace("\\", "")
                found = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                if not found:
                    if section == "COMPONENTS":
                        raise Fault(f"{path}: {name} is not placed")
                    continue
                point = (int(found[1]) / scale, int(found[2]) / scale)
                if section == "COMPONENTS":
                    places[name] = point
                else:
                    pins[name] = point
    if scale is None or not places:
        raise Fault(f"{path}: no units or no components")
    return places, pins


def net_layers(path, names):
    """Routing layers of the wiring of some nets, from the DEF's NETS section."""
    layers = {name: set() for name in names}
    current = None
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                current = name if name in layers else None
            if current is not None:
                layers[current].update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", text))
                layers[current].update(f"M{int(v[0]) + 1}" for v in re.findall(r"VIA(\d)(\d)", text))
            if text.endswith(";"):
                current = None
    return layers


def leaf_values_for(seed):
    words = {}

    def values(key):
        # Functional mode: scan_en low; test_mode takes both values
        if key[0] == "port" and key[1] == "scan_en":
            return 0
        if key not in words:
            digest = hashlib.sha256(f"{seed} {' '.join(key)}".encode()).digest()
            words[key] = random.Random(digest).getrandbits(BITS)
        return words[key]
    return values


def find_instance(netlist, pattern, what):
    names = [name for name in netlist.instances if re.fullmatch(pattern, name)]
    if len(names) != 1:
        raise Fault(f"{what}: {len(names)} instances match {pattern}")
    return names[0]


def register_value(netlist, values, pattern):
    """Value that a register holds, from its QN leaf."""
    name = find_instance(netlist, pattern, "register")
    master, pins = netlist.instances[name]
    if "QN" not in pins:
        raise Fault(f"{name} ({master}) has no QN")
    return ~values(("output", name, "QN")) & MASK


def clock_path(netlist, net, clock="clk"):
    """Cells from a clock pin's net back to the clock port, and whether a gate is among them."""
    path = []
    for _ in range(64):
        if netlist.ports.get(net) == "input":
            if net != clock:
                raise Fault(f"clock net reaches port {net}, not {clock}")
            return path, any(master.startswith("ICG") for _, master in path)
        if net not in netlist.drivers:
            raise Fault(f"clock net {net} has no driver")
        name, pin = netlist.drivers[net]
        master, pins = netlist.instances[name]
        path.append((name, master))
        if master.startswith("ICG"):
            net = pins["CLK"]
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = pins["A"]
        else:
            raise Fault(f"clock net {net} is driven by {master} {name}")
    raise Fault(f"clock path from {net} is too long")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of L2")
    parser.add_argument("--target", required=True, help="netlist of the patched RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of L2")
    parser.add_argument("--liberty", required=True, help="file that lists the Liberty files")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--renamed", help="list of the spare flop and the RTL register it takes")
    parser.add_argument("--seed", type=int, default=6330)
    parser.add_argument("--flop", help="take this spare flop (for the check of a gated one)")
    parser.add_argument("--exclude", nargs="*", default=[], help="spares not to take")
    parser.add_argument("--role-net", nargs="*", default=[], metavar="ROLE=NET",
                        help="take this routed net for a role, if its values are the role's")
    arguments = parser.parse_args()
    report = []

    cells = {}
    for line in Path(arguments.liberty).read_text().splitlines():
        if line.strip():
            cones.read_liberty(line.strip(), cells)
    for name, cell in cells.items():
        cones.FUNCTIONS[name] = {}
        for output, function in cell["outputs"].items():
            if function and not cell["sequential"]:
                cones.FUNCTIONS[name][output] = cones.compile_function(function)
    routed = cones.Netlist(arguments.routed, cells)
    target = cones.Netlist(arguments.target, cells)
    places, pin_places = read_def(arguments.def_path)
    values = leaf_values_for(arguments.seed)
    routed.simulate(values)
    target.simulate(values)

    # Changed endpoints: the read register's data and the new register alone
    routed_points = routed.endpoints()
    target_points = target.endpoints()
    changed = []
    for key, net in sorted(target_points.items()):
        if key[0] == "port" and key[1].startswith("scan_out"):
            continue
        target.visit(net)
        if key not in routed_points:
            changed.append(("new", key))
            continue
        routed.visit(routed_points[key])
        if target.values[net] != routed.values[routed_points[key]]:
            changed.append(("differs", key))
    report.append(f"changed endpoints {len(changed)}")
    report += [f"  {reason} {' '.join(key)}" for reason, key in changed]
    read_register = find_instance(routed, READ_REGISTER, "read register")
    new_register = find_instance(target, NEW_REGISTER, "new register")
    expected = {("differs", ("input", read_register, "D")), ("new", ("input", new_register, "D"))}
    if set(changed) != expected:
        raise Fault("the changed endpoints are not the read register's D and the new register's D")

    # Values of the roles, from the RTL's definitions
    def state(name, index):
        return register_value(routed, values, rf"u_regs\.{name}\[{index}\]\$.*")

    main_state = [state("main_state", index) for index in range(3)]
    work_op = [state("work_op", index) for index in range(2)]
    test_mode = values(("port", "test_mode"))
    reset = (test_mode & ~values(("port", "rst_n")) | ~test_mode & register_value(routed, values, RESET_REGISTER)) & MASK
    roles = {
        "rep_valid": None,
        "rep_ready": values(("port", "rep_ready")),
        "sample": ~main_state[2] & ~main_state[1] & main_state[0] & ~work_op[1] & work_op[0] & MASK,
        "reset": reset,
        "old_d": None,
    }
    # The state and the operation straight from their registers, which the
    # sample sent east is formed from, some 90 ps before the routed sample
    for index in range(3):
        roles[f"state{index}_n"] = ~main_state[index] & MASK
    for index in range(2):
        roles[f"op{index}_n"] = ~work_op[index] & MASK
    routed.visit("rep_valid")
    roles["rep_valid"] = routed.values["rep_valid"]
    old_d = routed.instances[read_register][1]["D"]
    routed.visit(old_d)
    roles["old_d"] = routed.values[old_d]

    # Routed nets of each role: the clock tree and the scan path are not taken
    # A register's output that also starts a scan hop stays usable; a net with
    # only scan hops or hold buffers on it does not.
    shunned = set()
    functional = set()
    for name, (master, pins) in routed.instances.items():
        for pin, net in pins.items():
            if master.startswith(("HB", "ICG")):
                if pin in cells[master]["outputs"]:
                    shunned.add(net)
            elif pin in ("CLK", "SE"):
                shunned.add(net)
            elif pin != "SI" and pin in cells[master]["inputs"]:
                functional.add(net)
    shunned |= {net for net in routed.drivers if net not in functional and net not in routed.ports}
    by_value = {}
    for net in list(routed.drivers) + [port for port, way in routed.ports.items() if way == "input"]:
        if net in shunned or net.startswith("clknet") or net in ("scan_en", "test_mode"):
            continue
        routed.visit(net)
        by_value.setdefault(routed.values[net], []).append(net)
    role_nets = {}
    for role, value in roles.items():
        if role == "old_d":
            role_nets[role] = [old_d]
        elif role in ("rep_valid", "rep_ready"):
            # Not the port's own net: the input's is driven by the SDC's BUFx2
            # outside, and the output's load is the port budget's
            role_nets[role] = sorted(net for net in by_value.get(value, []) if net not in routed.ports)
        else:
            role_nets[role] = sorted(by_value.get(value, []))
        if not role_nets[role]:
            raise Fault(f"no routed net carries {role}")

    # The router takes up the whole wiring of a net that gains a pin, so a net
    # with wiring on the frozen layers, or on M6, which we aim to keep, is
    # taken only where no other carries the role. The ready tap may use M6:
    # the port buffer's output crosses on it, and the next branch of that tree
    # leaves the stall term 54 ps later, which the ready path cannot spare.
    wiring = net_layers(arguments.def_path, {net for nets in role_nets.values() for net in nets})
    for role, nets in role_nets.items():
        high = FROZEN_LAYERS if role in TIMED_TAPS else FROZEN_LAYERS | {"M6"}
        low = [net for net in nets if not wiring[net] & high]
        role_nets[role] = low or nets

    # Pin places of each routed net
    loads = {}
    for name, (master, pins) in routed.instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    def net_points(net):
        points = [places[name] for name, _ in loads.get(net, []) if name in places]
        if net in pin_places:
            points.append(pin_places[net])
        return points

    # Free spares: every input on a tie net, the output unused
    tie_nets = {net for net in loads if re.fullmatch(r"spare_\d+_\d+_(low|high)", net)}
    spares = {}
    for name, (master, pins) in routed.instances.items():
        match = SPARE.match(name)
        if not match or match[3] in ("tielo", "tiehi"):
            continue
        if name in arguments.exclude:
            continue
        kind = match[3]
        if kind == "flop":
            free = pins.get("D") in tie_nets
        else:
            inputs = [pin for pin in pins if pin in cells[master]["inputs"]]
            outputs = [pin for pin in pins if pin in cells[master]["outputs"]]
            free = all(pins[pin] in tie_nets for pin in inputs) and not outputs
        if free:
            spares[name] = (kind, master, places[name])
    report.append(f"free spares {len(spares)}")

    # Spare flops: only one whose clock reaches clk through no gate
    flops = {}
    for name, (kind, master, place) in spares.items():
        if kind != "flop":
            continue
        clock_net = routed.instances[name][1]["CLK"]
        path, gated = clock_path(routed, clock_net)
        flops[name] = (clock_net, path, gated)
    gated_count = sum(1 for entry in flops.values() if entry[2])
    report.append(f"spare flops {len(flops)}, on gated leaves {gated_count}")

    def distance(one, other):
        return abs(one[0] - other[0]) + abs(one[1] - other[1])

    def nearest_point(net, anchor):
        return min(net_points(net), key=lambda point: distance(point, anchor))

    # Group anchors: the repair output's ready port at the east end, the read
    # register at the register port
    # The flop goes a share of the way from the ready port toward the register
    # port, where the sample from the west and the ready from the east are left
    # about equal slack; the gates then gather round it.
    ready_pin = pin_places["rep_ready"]
    read_place = places[read_register]
    anchors = {"east": (ready_pin[0] + FLOP_SHARE * (read_place[0] - ready_pin[0]),
                        ready_pin[1] + FLOP_SHARE * (read_place[1] - ready_pin[1])),
               "west": read_place, "port": ready_pin}
    chosen = {}

    if arguments.flop:
        if arguments.flop not in flops:
            raise Fault(f"{arguments.flop} is not a free spare flop")
        candidates = [arguments.flop]
    else:
        candidates = sorted(flops, key=lambda name: distance(spares[name][2], anchors["east"]))
    flop = None
    for name in candidates:
        clock_net, path, gated = flops[name]
        if gated:
            if arguments.flop:
                gates = ", ".join(cell for cell, master in path if master.startswith("ICG"))
                raise Fault(f"spare flop {name} is clocked through the gate {gates} on leaf {clock_net}")
            continue
        flop = name
        break
    if flop is None:
        raise Fault("no spare flop is clocked from clk through no gate")
    chosen[FLOP[0]] = (flop, "flop", {"D": "D"})
    anchors["east"] = spares[flop][2]
    used = {flop}

    # Gates, each at the nearest spare to the mean of what it joins
    signal_place = {FLOP[2]: spares[flop][2], FLOP[1]: spares[flop][2]}
    gate_by_output = {gate[3]: gate for gate in GATES}
    # A signal from the other group crosses, and does not pull
    signal_group = {gate[3]: gate[4] for gate in GATES}
    signal_group.update({FLOP[1]: FLOP[3], FLOP[2]: FLOP[3]})
    sinks = {FLOP[1]: spares[flop][2], "read_d": places[read_register]}
    for name, function, inputs, output, group in GATES:
        anchor = anchors[group]
        points = []
        for signal in list(inputs.values()) + [output]:
            if signal_group.get(signal, group) != group:
                continue
            if signal in signal_place:
                points.append(signal_place[signal])
            elif signal in role_nets:
                points.append(min((nearest_point(net, anchor) for net in role_nets[signal]),
                                  key=lambda point: distance(point, anchor)))
            if signal in sinks:
                points.append(sinks[signal])
        for other, (spare, _, _) in chosen.items():
            consumer = next((gate for gate in GATES if gate[0] == other), None)
            if consumer and output in consumer[2].values():
                points.append(spares[spare][2])
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points \
            else anchor
        best = None
        for order, (kind, pin_map) in enumerate(TEMPLATES[function]):
            for spare, (spare_kind, master, place) in spares.items():
                if spare_kind != kind or spare in used:
                    continue
                key = (round(distance(place, centre), 1), order, spare)
                if best is None or key < best[0]:
                    best = (key, spare, kind, pin_map)
        if best is None:
            raise Fault(f"no free spare can do {function} for {name}")
        _, spare, kind, pin_map = best
        used.add(spare)
        chosen[name] = (spare, kind, pin_map)
        signal_place[output] = spares[spare][2]
    del gate_by_output

    # Repeaters on each crossing, at the free BUFx2 nearest to points set
    # evenly on the way
    gates = list(GATES)
    users = {}
    for name, function, inputs, output, group in GATES:
        for signal in inputs.values():
            users.setdefault(signal, []).append(name)
    for sent, far in CROSSINGS:
        driver = next(gate for gate in GATES if gate[3] == sent)
        start = spares[chosen[driver[0]][0]][2]
        ends = [spares[chosen[user][0]][2] for user in users[far]]
        end = (sum(p[0] for p in ends) / len(ends), sum(p[1] for p in ends) / len(ends))
        count = max(1, math.ceil(distance(start, end) / REPEATER_SPAN)) - 1
        previous = sent
        for index in range(1, count + 1):
            point = (start[0] + (end[0] - start[0]) * index / (count + 1),
                     start[1] + (end[1] - start[1]) * index / (count + 1))
            best = min((spare for spare, entry in spares.items() if entry[0] == "buf" and spare not in used),
                       key=lambda spare: (round(distance(spares[spare][2], point), 1), spare), default=None)
            if best is None:
                raise Fault(f"no free BUFx2 for a repeater of {sent}")
            output = far if index == count else f"{far}_{index}"
            repeater = (f"{far}_repeat{index}", "buf", {"A": previous}, output, driver[4])
            gates.append(repeater)
            used.add(best)
            chosen[repeater[0]] = (best, "buf", {"A": "A"})
            signal_place[output] = spares[best][2]
            previous = output
        if count == 0:
            # No repeater: the users take the sent signal itself
            gates = [(name, function, {pin: (sent if signal == far else signal) for pin, signal in inputs.items()},
                      output, group) for name, function, inputs, output, group in gates]

    # Role nets: the one with a pin nearest to the spare that takes it
    def spare_place(signal_user):
        return spares[chosen[signal_user][0]][2]

    role_choice = {}
    for entry in arguments.role_net:
        role, _, net = entry.partition("=")
        if role not in role_nets or net not in role_nets[role]:
            raise Fault(f"{net} does not carry {role}")
        role_choice[role] = net
    for name, function, inputs, output, group in gates:
        for pin, signal in inputs.items():
            if signal not in role_nets:
                continue
            place = spare_place(name)
            best = min(role_nets[signal], key=lambda net: (distance(nearest_point(net, place), place), net))
            if signal in role_choice and role_choice[signal] != best:
                # one net a role, the nearer to the first user
                continue
            role_choice.setdefault(signal, best)

    # Simulation of the mapped logic against the patched RTL's netlist
    def tie_level(spare, pin):
        net = routed.instances[spare][1][pin]
        if net.endswith("_low"):
            return 0
        if net.endswith("_high"):
            return MASK
        raise Fault(f"{spare}/{pin} is on {net}, not a tie")

    flag_n = values(("output", new_register, "QN"))
    signal_values = {FLOP[2]: flag_n}
    for role, net in role_choice.items():
        routed.visit(net)
        signal_values[role] = routed.values[net]
    pending = list(gates)
    while pending:
        ready = [gate for gate in pending if all(signal in signal_values for signal in gate[2].values())]
        if not ready:
            raise Fault("the new logic has a loop without the flop")
        name, function, inputs, output, group = ready[0]
        pending.remove(ready[0])
        spare, kind, pin_map = chosen[name]
        master = routed.instances[spare][0]
        pin_values = {}
        for pin in cells[master]["inputs"]:
            pin_values[pin] = tie_level(spare, pin)
        for pin, signal in inputs.items():
            pin_values[pin_map[pin]] = signal_values[signal]
        pin_values["MASK"] = MASK
        out_pin = next(iter(cells[master]["outputs"]))
        signal_values[output] = eval(cones.FUNCTIONS[master][out_pin], {"MASK": MASK}, {"v": pin_values}) & MASK
    target_flag = target.instances[new_register][1]["D"]
    target_read = target.instances[find_instance(target, READ_REGISTER, "read register")][1]["D"]
    for label, mine, theirs in (("stall_seen D", signal_values[FLOP[1]], target.values[target_flag]),
                                ("response_rdata[22] D", signal_values["read_d"], target.values[target_read])):
        if mine != theirs:
            raise Fault(f"mapped {label} differs from the patched RTL's on {bin(mine ^ theirs).count('1')} patterns")
        report.append(f"mapped {label} equals the patched RTL's on all {BITS} patterns")

    # Connections for the ECO stage
    net_of = dict(role_choice)
    for name, function, inputs, output, group in gates:
        net_of.setdefault(output, f"eco2_{output}")
    net_of[FLOP[1]] = f"eco2_{FLOP[1]}"
    flop_qn = routed.instances[flop][1].get("QN")
    if flop_qn is None:
        raise Fault(f"{flop} QN drives nothing; the scan chain should take it")
    net_of[FLOP[2]] = flop_qn
    lines = ["# Generated by eco2/map.py from L2's netlist and DEF and the patched RTL's netlist",
             "# instance, pin and the net it joins; a net that L2 lacks is created"]
    lines.append("set eco2_connections {")
    lines.append(f"    {{{{{flop}}} D {{{net_of[FLOP[1]]}}}}}")
    for name, function, inputs, output, group in gates:
        spare, kind, pin_map = chosen[name]
        master = routed.instances[spare][0]
        for pin, signal in inputs.items():
            lines.append(f"    {{{{{spare}}} {pin_map[pin]} {{{net_of[signal]}}}}}")
        out_pin = next(iter(cells[master]["outputs"]))
        lines.append(f"    {{{{{spare}}} {out_pin} {{{net_of[output]}}}}}")
    lines.append(f"    {{{{{read_register}}} D {{{net_of['read_d']}}}}}")
    lines.append("}")
    lines.append(f"set eco2_spares {{{' '.join(sorted(used))}}}")
    lines.append(f"set eco2_flop {{{flop}}}")
    lines.append(f"set eco2_port_taps {{{' '.join(sorted(set(role_choice.values())))}}}")
    crossing_nets = []
    for sent, far in CROSSINGS:
        crossing_nets += [net_of[gate[3]] for gate in gates if gate[3] == sent or gate[0].startswith(f"{far}_repeat")]
    lines.append(f"set eco2_crossing_nets {{{' '.join(crossing_nets)}}}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")
    if arguments.renamed:
        Path(arguments.renamed).write_text("# Generated by eco2/map.py: the spare flop and the RTL register it takes\n"
                                           f"{flop} {new_register}\n")

    # Report
    report.append("")
    report.append("roles: routed nets with the RTL signal's values, and the one taken")
    for role in roles:
        taken = role_choice.get(role, "-")
        report.append(f"  {role:10s} {len(role_nets[role]):3d} nets, taken {taken}"
                      f"  ({', '.join(role_nets[role][:6])}{' ...' if len(role_nets[role]) > 6 else ''})")
    report.append("")
    report.append("spares taken: logic, spare, function, x, y (um), distance to what it joins (um)")
    clock_net, path, gated = flops[flop]
    report.append(f"  {FLOP[0]:14s} {flop:20s} flop   {spares[flop][2][0]:8.3f} {spares[flop][2][1]:8.3f}"
                  f"  leaf {clock_net} from {path[0][1]} {path[0][0]}, {'gated' if gated else 'free'}"
                  f" through {len(path)} cells")
    for name, function, inputs, output, group in gates:
        spare, kind, pin_map = chosen[name]
        place = spares[spare][2]
        reach = []
        for signal in inputs.values():
            if signal in role_choice:
                reach.append(distance(nearest_point(role_choice[signal], place), place))
            elif signal in signal_place:
                reach.append(distance(signal_place[signal], place))
        report.append(f"  {name:14s} {spare:20s} {function:6s} {place[0]:8.3f} {place[1]:8.3f}"
                      f"  {kind} {' '.join(f'{p}={q}' for p, q in pin_map.items())}"
                      f"  inputs at {', '.join(f'{value:.1f}' for value in reach)}")
    for sent, far in CROSSINGS:
        hops = [gate for gate in gates if gate[0].startswith(f"{far}_repeat")]
        report.append(f"  crossing {sent} to {far}: {len(hops)} repeaters")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        sys.exit(f"map: {fault}")
