#!/usr/bin/env python3
"""Regions of the registers behind the grade's copied clock gates.

The regions come from release 1.1's routed DEF. The bank row splits the core
into a south and a north band, and each band into eight stretches along x, so
the grade's tree has sixteen taps. Each gate below gets one copy for every
region that holds eight or more of its registers. A region with fewer joins
the copy whose registers have the nearest centroid. The result is a
SystemVerilog package of tables that the grade's RTL reads.
"""

import argparse
import hashlib
import math
import os
import re
import sys

STRETCHES = 8
SMALLEST_GROUP = 8
BANK_MACRO = "fakeram_256x128"
ROTATED = {"E", "W", "FE", "FW"}


# Gates and the registers that each clocks. Bit lists are (name in the
# netlist, width), with width 0 for a single bit.
def gates(num_slots):
    table = []
    for bank in range(8):
        table.append((f"banks[{bank}].u_bank.u_read_gate",
                      [(f"banks[{bank}].u_bank.bank_rdata", 256)]))
    for slot in range(num_slots):
        for position in range(4):
            for group in range(4):
                prefix = f"slots[{slot}].u_slot.position[{position}].group[{group}]"
                table.append((f"{prefix}.u_accumulate_gate", [(f"{prefix}.accumulator_group", 64)]))
    table.append(("u_rob.u_write_gate", [("u_rob.write_data", 256)]))
    table.append(("u_rob.u_output_gate", [("u_rob.rep_data", 256), ("u_rob.rep_esi", 24), ("u_rob.rep_last", 0)]))
    table.append(("u_sym_load.u_late_gate", [("u_sym_load.load_data_late", 256)]))
    return table


def macro_size(lef_path, name):
    with open(lef_path) as handle:
        text = handle.read()
    match = re.search(rf"MACRO\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"{lef_path}: no SIZE for {name}")
    return float(match.group(1)), float(match.group(2))


def read_def(path):
    """Placement points of every component, the core rows and the DEF's hash."""
    digest = hashlib.sha256()
    places = {}
    macros = []
    row_left = math.inf
    row_right = -math.inf
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    in_components = False
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            line = raw.decode()
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                match = component.match(line)
                if not match:
                    continue
                name = match.group(1).replace("\\", "")
                cell = match.group(2)
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                places[re.sub(r"\$_\w+_$", "", name)] = (x, y)
                if cell == BANK_MACRO:
                    macros.append((x, y, match.group(5)))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                left = int(fields[3]) / units
                right = left + int(fields[7]) * int(fields[11]) / units
                row_left = min(row_left, left)
                row_right = max(row_right, right)
    return places, macros, (row_left, row_right), digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="release 1.1's final DEF")
    parser.add_argument("output", help="package to write")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef", BANK_MACRO + ".lef"))
    parser.add_argument("--slots", type=int, default=7)
    args = parser.parse_args()

    places, macros, (core_left, core_right), digest = read_def(args.def_file)
    if not macros:
        sys.exit(f"{args.def_file}: no {BANK_MACRO} instances")
    width, height = macro_size(args.lef, BANK_MACRO)
    tops = [y + (width if orientation in ROTATED else height) for x, y, orientation in macros]
    band_edge = (min(y for x, y, orientation in macros) + max(tops)) / 2
    stretch_width = (core_right - core_left) / STRETCHES

    def region(x, y):
        band = 0 if y < band_edge else 1
        stretch = min(max(int((x - core_left) / stretch_width), 0), STRETCHES - 1)
        return band * STRETCHES + stretch

    copies = {}
    report = []
    for gate, registers in gates(args.slots):
        if gate + ".u_icg" not in places:
            sys.exit(f"{args.def_file}: no gate {gate}")

        # Registers by region
        bits = []
        for name, bus_width in registers:
            names = [name] if bus_width == 0 else [f"{name}[{index}]" for index in range(bus_width)]
            for bit_name in names:
                if bit_name not in places:
                    sys.exit(f"{args.def_file}: no register {bit_name}")
                bits.append(places[bit_name])
        groups = {}
        for index, (x, y) in enumerate(bits):
            groups.setdefault(region(x, y), []).append(index)

        # Small groups join the nearest large one
        def centroid(members):
            return (sum(bits[i][0] for i in members) / len(members),
                    sum(bits[i][1] for i in members) / len(members))

        large = {key: members for key, members in groups.items() if len(members) >= SMALLEST_GROUP}
        if not large:
            large = {min(groups): [i for members in groups.values() for i in members]}
        centres = {key: centroid(members) for key, members in large.items()}
        for key, members in sorted(groups.items()):
            if key in large:
                continue
            x, y = centroid(members)
            nearest = min(centres, key=lambda k: (math.hypot(centres[k][0] - x, centres[k][1] - y), k))
            large[nearest] = large[nearest] + members

        # Copies in region order
        copy_of = [0] * len(bits)
        for number, key in enumerate(sorted(large)):
            for index in large[key]:
                copy_of[index] = number
        copies[gate] = (len(large), copy_of)
        report.append(f"{gate}: {len(large)} copies, regions {sorted(large)}")

    write_package(args.output, args.slots, copies, digest, band_edge, (core_left, core_right))
    print("\n".join(report))


def values(numbers, indent, per_line=32):
    lines = []
    for start in range(0, len(numbers), per_line):
        lines.append(indent + ", ".join(str(n) for n in numbers[start:start + per_line]))
    return ",\n".join(lines)


def nested(items, indent, leaf):
    """An assignment pattern over a list, one element per line."""
    inner = indent + "  "
    body = ",\n".join(leaf(item, inner) for item in items)
    return f"{indent}'{{\n{body}\n{indent}}}"


def write_package(path, num_slots, copies, digest, band_edge, core):
    def counts_of(gate):
        return copies[gate][0]

    def bits_of(gate, indent):
        return f"{indent}'{{\n{values(copies[gate][1], indent + '  ')}\n{indent}}}"

    banks = [f"banks[{bank}].u_bank.u_read_gate" for bank in range(8)]
    slots = [[[f"slots[{slot}].u_slot.position[{position}].group[{group}].u_accumulate_gate"
               for group in range(4)] for position in range(4)] for slot in range(num_slots)]
    output_count, output_copy = copies["u_rob.u_output_gate"]

    text = [
        f"// Generated by grade/gate_regions.py from release 1.1's final DEF (sha256 {digest})",
        "// Clock gate copies by region: south band below y = "
        f"{band_edge:.3f} um, eight stretches of {(core[1] - core[0]) / STRETCHES:.4f} um from x = {core[0]:.2f} um",
        "package rqe_gate_regions_pkg;",
        "",
        "  // Bank read gates, per bank",
        "  localparam int BANK_READ_COPIES [8] = '{" + ", ".join(str(counts_of(g)) for g in banks) + "};",
        "",
        "  localparam int BANK_READ_COPY [8][256] = '{",
        ",\n".join(bits_of(gate, "    ") for gate in banks),
        "  };",
        "",
        f"  // Accumulator gates, per slot, word position and group",
        f"  localparam int ACCUMULATE_COPIES [{num_slots}][4][4] = " + nested(
            slots, "  ", lambda slot, i1: nested(
                slot, i1, lambda position, i2: i2 + "'{" + ", ".join(str(counts_of(g)) for g in position) + "}")
        ).lstrip() + ";",
        "",
        f"  localparam int ACCUMULATE_COPY [{num_slots}][4][4][64] = " + nested(
            slots, "  ", lambda slot, i1: nested(
                slot, i1, lambda position, i2: nested(
                    position, i2, lambda gate, i3: bits_of(gate, i3)))
        ).lstrip() + ";",
        "",
        "  // Lookups for generate loops",
        "  // Not every simulator takes an element of a multi-dimensional parameter array as a",
        "  // constant, but each takes a function's result, so generate loops read the tables here.",
        "  function automatic int bank_read_copies(int bank);",
        "    return BANK_READ_COPIES[bank];",
        "  endfunction",
        "",
        "  function automatic int bank_read_copy(int bank, int index);",
        "    return BANK_READ_COPY[bank][index];",
        "  endfunction",
        "",
        "  function automatic int accumulate_copies(int slot, int word, int group);",
        "    return ACCUMULATE_COPIES[slot][word][group];",
        "  endfunction",
        "",
        "  function automatic int accumulate_copy(int slot, int word, int group, int index);",
        "    return ACCUMULATE_COPY[slot][word][group][index];",
        "  endfunction",
        "",
        "  // Reorder buffer write register",
        f"  localparam int ROB_WRITE_COPIES = {counts_of('u_rob.u_write_gate')};",
        "",
        "  localparam int ROB_WRITE_COPY [256] = '{",
        values(copies["u_rob.u_write_gate"][1], "    "),
        "  };",
        "",
        "  // Reorder buffer output register",
        f"  localparam int ROB_OUTPUT_COPIES = {output_count};",
        "",
        "  localparam int ROB_OUTPUT_DATA_COPY [256] = '{",
        values(output_copy[:256], "    "),
        "  };",
        "",
        "  localparam int ROB_OUTPUT_ESI_COPY [24] = '{",
        values(output_copy[256:280], "    "),
        "  };",
        "",
        f"  localparam int ROB_OUTPUT_LAST_COPY = {output_copy[280]};",
        "",
        "  // Symbol loader late data register",
        f"  localparam int LOAD_LATE_COPIES = {counts_of('u_sym_load.u_late_gate')};",
        "",
        "  localparam int LOAD_LATE_COPY [256] = '{",
        values(copies["u_sym_load.u_late_gate"][1], "    "),
        "  };",
        "",
        "endpackage",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
