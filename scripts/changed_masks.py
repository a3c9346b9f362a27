#!/usr/bin/env python3
"""Masks that differ between two DEFs of one block, for the hand-off set."""

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import time
from array import array
from collections import Counter

WIRE, VIA, SPECIAL, FILL, PIN = range(5)
COLUMNS = ("wires", "vias", "special", "fill", "pins")
ORIENTS = {name: index for index, name in enumerate(("N", "S", "E", "W", "FN", "FS", "FE", "FW"))}
NO_EXTENSION = -(1 << 40)
# Coordinates are shifted before hashing, because hash(-1) equals hash(-2)
OFFSET = 1 << 32
COMPONENT_LINES = 200
DEFAULT_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"

# Statements and sections compared as text
HEADER_KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                   "GCELLGRID", "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}
TEXT_SECTIONS = {"NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "PROPERTYDEFINITIONS",
                 "STYLES", "SLOTS", "PINPROPERTIES", "VIAS"}

# Sections read shape by shape
SHAPE_SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS"}
QUOTED = re.compile(r'"[^"]*"|#.*|[^\s"]+')


class DefError(Exception):
    pass


def stable_id(text):
    return int.from_bytes(hashlib.blake2b(text.encode(), digest_size=8).digest(), "little", signed=True)


# Technology LEF
def read_technology(path):
    layers = {}
    kinds = {}
    vias = {}
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    text = re.sub(r"#[^\n]*", "", text)
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", match.group(2), re.MULTILINE)
        if kind and kind.group(1) in ("ROUTING", "CUT") and match.group(1) not in layers:
            layers[match.group(1)] = len(layers)
            kinds[match.group(1)] = kind.group(1)
    if not layers:
        raise DefError(f"no routing or cut layers in {path}")
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        used = re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.MULTILINE)
        vias[match.group(1)] = via_layers(used, layers, kinds, f"LEF via {match.group(1)}") + \
            (stable_id("LEF " + " ".join(match.group(2).split())),)
    return layers, kinds, vias


def via_layers(names, layers, kinds, what):
    unknown = [name for name in names if name not in layers]
    if unknown:
        raise DefError(f"{what} uses unknown layer {unknown[0]}")
    cuts = {layers[name] for name in names if kinds[name] == "CUT"}
    metals = sorted({layers[name] for name in names if kinds[name] == "ROUTING"})
    if len(cuts) != 1 or not metals:
        raise DefError(f"{what} has cut layers {sorted(cuts)} and metal layers {metals}")
    return metals[0], cuts.pop(), metals[-1]


# Statements of a DEF, as token lists with the line each starts on
def statements(path):
    tokens = []
    start = 0
    with open(path, encoding="utf-8", errors="surrogateescape") as source:
        for number, line in enumerate(source, 1):
            if '"' in line or "#" in line:
                parts = [part for part in QUOTED.findall(line) if not part.startswith("#")]
            else:
                parts = line.split()
            if not parts:
                continue
            if not tokens:
                start = number
            while ";" in parts:
                end = parts.index(";")
                tokens.extend(parts[:end])
                if not tokens:
                    raise DefError(f"{path}:{number}: empty statement")
                yield start, tokens
                tokens = []
                start = number
                parts = parts[end + 1:]
            if parts:
                if not tokens and parts[0] == "END":
                    if len(parts) != 2:
                        raise DefError(f"{path}:{number}: cannot parse '{line.strip()}'")
                    yield number, parts
                else:
                    tokens.extend(parts)
    if tokens:
        raise DefError(f"{path}:{start}: statement not closed at the end of the file")


class Layout:
    def __init__(self, path, technology):
        self.path = path
        self.layers, self.kinds, lef_vias = technology
        self.vias = dict(lef_vias)
        self.rules = {}
        self.design = None
        self.units = None
        self.text = {}
        self.components = {}
        self.owners = {"net": {}, "special": {}, "pin": {}, "fill": {}}
        self.connections = {}
        self.attributes = {}
        self.where = ""
        self.counts = {}

    def fail(self, message):
        raise DefError(f"{self.path}:{self.where}: {message}")

    def layer(self, name):
        index = self.layers.get(name)
        if index is None:
            self.fail(f"unknown layer {name}")
        return index

    def number(self, token):
        try:
            return int(token)
        except ValueError:
            try:
                value = float(token)
            except ValueError:
                self.fail(f"expected a number, found '{token}'")
            if value != int(value):
                self.fail(f"coordinate {token} is not whole")
            return int(value)

    def point(self, tokens, index, last):
        # ( x y [extension] ) with * for a repeated coordinate
        if tokens[index] != "(":
            self.fail(f"expected '(', found '{tokens[index]}'")
        x = tokens[index + 1]
        y = tokens[index + 2]
        x = last[0] if x == "*" and last else self.number(x) + OFFSET
        y = last[1] if y == "*" and last else self.number(y) + OFFSET
        if tokens[index + 3] == ")":
            return (x, y, NO_EXTENSION), index + 4
        if tokens[index + 4] != ")":
            self.fail(f"cannot parse point {' '.join(tokens[index:index + 5])}")
        return (x, y, self.number(tokens[index + 3]) + OFFSET), index + 5

    def points(self, tokens, index):
        found = []
        while index < len(tokens) and tokens[index] == "(":
            point, index = self.point(tokens, index, found[-1] if found else None)
            found.append(point[:2])
        return found, index

    def add_via(self, store, category, name, x, y, orient, mask):
        via = self.vias.get(name)
        if via is None:
            self.fail(f"unknown via {name}")
        bottom, cut, top, ident = via
        for layer in (cut, bottom, top):
            key = layer * 8 + category
            shape = hash((layer, category, 2, x, y, ident, orient, mask))
            if key in store:
                store[key].append(shape)
            else:
                store[key] = [shape]
        return bottom, top

    def add_shape(self, store, layer, category, shape):
        key = layer * 8 + category
        if key in store:
            store[key].append(hash(shape))
        else:
            store[key] = [hash(shape)]

    def owner(self, kind, name):
        owners = self.owners[kind]
        if name in owners:
            self.fail(f"{kind} {name} appears twice")
        store = {}
        owners[name] = store
        return store

    # Header and text sections
    def keep_text(self, section, tokens):
        self.text.setdefault(section, Counter())[" ".join(tokens)] += 1

    def read_via(self, tokens):
        name = tokens[1]
        layers = []
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            layers = tokens[at + 1:at + 4]
        for at, token in enumerate(tokens):
            if token in ("RECT", "POLYGON") and tokens[at - 1] == "+":
                layers.append(tokens[at + 1])
        if not layers:
            self.fail(f"via {name} has no layers")
        self.vias[name] = via_layers(layers, self.layers, self.kinds, f"via {name}") + \
            (stable_id(" ".join(tokens[2:])),)

    def read_rule(self, tokens):
        self.rules[tokens[1]] = stable_id(" ".join(tokens[2:]))

    # COMPONENTS
    def read_component(self, tokens):
        if len(tokens) < 3:
            self.fail("component without a master")
        name = tokens[1]
        if name in self.components:
            self.fail(f"component {name} appears twice")
        self.components[name] = " ".join(tokens[2:])

    # PINS
    # Port shapes are kept with their port's placement, which may come before
    # or after them
    def read_pin(self, tokens):
        name = tokens[1]
        store = self.owner("pin", name)
        attributes = []
        port = []
        placement = None
        index = 2
        count = len(tokens)

        def close():
            for layer, shape in port:
                self.add_shape(store, layer, PIN, shape + (placement or ((0, 0), len(ORIENTS))))
            port.clear()

        while index < count:
            if tokens[index] != "+":
                self.fail(f"pin {name}: expected '+', found '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "PORT":
                close()
                placement = None
            elif keyword in ("LAYER", "POLYGON"):
                layer = self.layer(tokens[index])
                index += 1
                mask = 0
                while index < count and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    if tokens[index] == "MASK":
                        mask = self.number(tokens[index + 1])
                    index += 2
                corners, index = self.points(tokens, index)
                if (keyword == "LAYER" and len(corners) != 2) or len(corners) < 2:
                    self.fail(f"pin {name}: {keyword} on {tokens[index - 1]} has {len(corners)} points")
                port.append((layer, (layer, PIN, keyword == "LAYER", mask, tuple(corners))))
            elif keyword == "VIA":
                via = tokens[index]
                index += 1
                mask = 0
                if tokens[index] == "MASK":
                    mask = self.number(tokens[index + 1])
                    index += 2
                corners, index = self.points(tokens, index)
                if len(corners) != 1 or via not in self.vias:
                    self.fail(f"pin {name}: cannot parse VIA {via}")
                bottom, cut, top, ident = self.vias[via]
                for layer in (cut, bottom, top):
                    port.append((layer, (layer, PIN, 2, ident, mask, corners[0])))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                corners, index = self.points(tokens, index)
                if len(corners) != 1 or index >= count or tokens[index] not in ORIENTS or placement:
                    self.fail(f"pin {name}: cannot parse {keyword}")
                placement = (corners[0], ORIENTS[tokens[index]])
                index += 1
                attributes.append(keyword)
            else:
                start = index
                while index < count and tokens[index] != "+":
                    index += 1
                attributes.append(" ".join([keyword] + tokens[start:index]))
        close()
        self.attributes[("pin", name)] = " ".join(attributes)

    # NETS and SPECIALNETS
    def read_connections(self, tokens, index):
        pins = []
        count = len(tokens)
        while index < count and tokens[index] in ("(", "MUSTJOIN"):
            if tokens[index] == "MUSTJOIN":
                index += 1
            if tokens[index] != "(":
                self.fail(f"expected '(', found '{tokens[index]}'")
            end = index + 3
            if tokens[end] == "+":
                end += 2
            if end >= count or tokens[end] != ")":
                self.fail(f"cannot parse connection {' '.join(tokens[index:index + 6])}")
            pins.append(" ".join(tokens[index + 1:end]))
            index = end + 1
        return pins, index

    def regular_wiring(self, tokens, index, rule, store):
        count = len(tokens)
        vias = self.vias
        while True:
            layer = self.layer(tokens[index])
            index += 1
            path_rule = rule
            style = 0
            mask = 0
            last = None
            while index < count:
                token = tokens[index]
                if token == "(":
                    point, index = self.point(tokens, index, last)
                    if last is not None:
                        first, second = (last, point) if last <= point else (point, last)
                        shape = hash((layer, WIRE, first, second, path_rule, mask, style))
                        key = layer * 8 + WIRE
                        if key in store:
                            store[key].append(shape)
                        else:
                            store[key] = [shape]
                        mask = 0
                    last = point
                elif token == "NEW":
                    index += 1
                    break
                elif token == "+":
                    return index
                elif token == "MASK":
                    mask = self.number(tokens[index + 1])
                    index += 2
                elif token == "RECT":
                    if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        self.fail(f"cannot parse RECT {' '.join(tokens[index:index + 7])}")
                    box = tuple(self.number(value) for value in tokens[index + 2:index + 6])
                    self.add_shape(store, layer, WIRE, (layer, WIRE, 1, last[0] + box[0], last[1] + box[1],
                                                        last[0] + box[2], last[1] + box[3], mask))
                    mask = 0
                    index += 7
                elif token == "VIRTUAL":
                    point, index = self.point(tokens, index + 1, last)
                    last = point
                elif token == "TAPER":
                    path_rule = 0
                    index += 1
                elif token == "TAPERRULE":
                    path_rule = self.rule_id(tokens[index + 1])
                    index += 2
                elif token == "STYLE":
                    style = self.number(tokens[index + 1])
                    index += 2
                elif token in vias:
                    if last is None:
                        self.fail(f"via {token} before any point")
                    orient = 0
                    index += 1
                    if index < count and tokens[index] in ORIENTS:
                        orient = ORIENTS[tokens[index]]
                        index += 1
                    bottom, top = self.add_via(store, VIA, token, last[0], last[1], orient, mask)
                    mask = 0
                    layer = top if layer == bottom else bottom
                else:
                    self.fail(f"cannot parse '{token}' in wiring")
            else:
                return index

    def special_wiring(self, tokens, index, store):
        count = len(tokens)
        while True:
            layer = self.layer(tokens[index])
            width = self.number(tokens[index + 1])
            index += 2
            style = 0
            mask = 0
            last = None
            while index < count:
                token = tokens[index]
                if token == "(":
                    point, index = self.point(tokens, index, last)
                    if last is not None:
                        first, second = (last, point) if last <= point else (point, last)
                        self.add_shape(store, layer, SPECIAL, (layer, SPECIAL, first, second, width, mask, style))
                        mask = 0
                    last = point
                elif token == "NEW":
                    index += 1
                    break
                elif token == "+":
                    keyword = tokens[index + 1]
                    if keyword == "SHAPE":
                        index += 3
                    elif keyword == "STYLE":
                        style = self.number(tokens[index + 2])
                        index += 3
                    elif keyword == "MASK":
                        mask = self.number(tokens[index + 2])
                        index += 3
                    else:
                        return index
                elif token == "MASK":
                    mask = self.number(tokens[index + 1])
                    index += 2
                elif token in self.vias:
                    if last is None:
                        self.fail(f"via {token} before any point")
                    index += 1
                    columns = rows = 1
                    step_x = step_y = 0
                    if index < count and tokens[index] == "DO":
                        if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                            self.fail(f"cannot parse via array {' '.join(tokens[index:index + 7])}")
                        columns, rows, step_x, step_y = (self.number(tokens[index + offset]) for offset in (1, 3, 5, 6))
                        index += 7
                    for column in range(columns):
                        for row in range(rows):
                            bottom, top = self.add_via(store, SPECIAL, token, last[0] + column * step_x,
                                                       last[1] + row * step_y, 0, mask)
                    mask = 0
                    layer = top if layer == bottom else bottom
                else:
                    self.fail(f"cannot parse '{token}' in special wiring")
            else:
                return index

    def rule_id(self, name):
        if name not in self.rules:
            self.fail(f"unknown nondefault rule {name}")
        return self.rules[name]

    def read_net(self, tokens, special):
        name = tokens[1]
        kind = "special" if special else "net"
        store = self.owner(kind, name)
        pins, index = self.read_connections(tokens, 2)
        self.connections[(kind, name)] = pins
        rule = 0
        if "NONDEFAULTRULE" in tokens:
            at = tokens.index("NONDEFAULTRULE")
            if tokens[at - 1] == "+":
                rule = self.rule_id(tokens[at + 1])
        attributes = []
        count = len(tokens)
        while index < count:
            if tokens[index] != "+":
                self.fail(f"net {name}: expected '+', found '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                if special:
                    index = self.special_wiring(tokens, index, store)
                else:
                    index = self.regular_wiring(tokens, index, rule, store)
            elif special and keyword in ("RECT", "POLYGON"):
                layer = self.layer(tokens[index])
                index += 1
                mask = 0
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    mask = self.number(tokens[index + 2])
                    index += 3
                corners, index = self.points(tokens, index)
                if (keyword == "RECT" and len(corners) != 2) or len(corners) < 2:
                    self.fail(f"net {name}: {keyword} has {len(corners)} points")
                self.add_shape(store, layer, SPECIAL, (layer, SPECIAL, keyword == "RECT", tuple(corners), mask))
            elif special and keyword == "VIA":
                via = tokens[index]
                index += 1
                orient = 0
                if tokens[index] in ORIENTS:
                    orient = ORIENTS[tokens[index]]
                    index += 1
                corners, index = self.points(tokens, index)
                if not corners:
                    self.fail(f"net {name}: VIA {via} without a point")
                for x, y in corners:
                    self.add_via(store, SPECIAL, via, x, y, orient, 0)
            elif keyword == "SUBNET":
                subnet = tokens[index]
                pins, index = self.read_connections(tokens, index + 1)
                attributes.append(f"SUBNET {subnet} {' '.join(pins)}")
                subnet_rule = rule
                if tokens[index] == "NONDEFAULTRULE":
                    subnet_rule = self.rule_id(tokens[index + 1])
                    index += 2
                if index < count and tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = self.regular_wiring(tokens, index + 1, subnet_rule, store)
            elif keyword == "VPIN":
                vpin = tokens[index]
                index += 1
                layer = None
                if tokens[index] == "LAYER":
                    layer = self.layer(tokens[index + 1])
                    index += 2
                corners, index = self.points(tokens, index)
                placement = ()
                if index < count and tokens[index] in ("PLACED", "FIXED", "COVER"):
                    placed, index = self.points(tokens, index + 1)
                    placement = (tuple(placed), ORIENTS.get(tokens[index], -1))
                    index += 1
                if len(corners) != 2:
                    self.fail(f"net {name}: cannot parse VPIN {vpin}")
                if layer is not None:
                    self.add_shape(store, layer, WIRE, (layer, WIRE, 3, tuple(corners), placement))
                attributes.append(f"VPIN {vpin}")
            else:
                start = index
                while index < count and tokens[index] != "+":
                    index += 1
                attributes.append(" ".join([keyword] + tokens[start:index]))
        self.attributes[(kind, name)] = " ".join(sorted(attributes))

    # FILLS
    def read_fill(self, tokens):
        store = self.owners["fill"].setdefault("fill", {})
        index = 2
        count = len(tokens)
        mask = 0
        if tokens[1] == "LAYER":
            layer = self.layer(tokens[2])
            index = 3
            while index < count:
                token = tokens[index]
                if token == "+":
                    if tokens[index + 1] == "MASK":
                        mask = self.number(tokens[index + 2])
                        index += 3
                    elif tokens[index + 1] == "OPC":
                        index += 2
                    else:
                        self.fail(f"cannot parse fill option {tokens[index + 1]}")
                elif token in ("RECT", "POLYGON"):
                    corners, index = self.points(tokens, index + 1)
                    if (token == "RECT" and len(corners) != 2) or len(corners) < 2:
                        self.fail(f"fill {token} has {len(corners)} points")
                    self.add_shape(store, layer, FILL, (layer, FILL, token == "RECT", tuple(corners), mask))
                else:
                    self.fail(f"cannot parse '{token}' in fill")
        elif tokens[1] == "VIA":
            via = tokens[2]
            index = 3
            while index < count and tokens[index] == "+":
                if tokens[index + 1] == "MASK":
                    mask = self.number(tokens[index + 2])
                    index += 3
                elif tokens[index + 1] == "OPC":
                    index += 2
                else:
                    self.fail(f"cannot parse fill option {tokens[index + 1]}")
            corners, index = self.points(tokens, index)
            if not corners or index != count:
                self.fail(f"cannot parse fill via {via}")
            for x, y in corners:
                self.add_via(store, FILL, via, x, y, 0, mask)
        else:
            self.fail(f"cannot parse fill '{tokens[1]}'")

    # Whole file
    def read(self):
        reader = statements(self.path)
        readers = {"VIAS": self.read_via, "NONDEFAULTRULES": self.read_rule, "COMPONENTS": self.read_component,
                   "PINS": self.read_pin, "SPECIALNETS": lambda tokens: self.read_net(tokens, True),
                   "NETS": lambda tokens: self.read_net(tokens, False), "FILLS": self.read_fill}
        ended = False
        for line, tokens in reader:
            self.where = line
            keyword = tokens[0]
            if ended:
                self.fail(f"'{keyword}' after END DESIGN")
            if keyword == "END":
                if tokens[1] != "DESIGN":
                    self.fail(f"END {tokens[1]} outside its section")
                ended = True
            elif keyword in HEADER_KEYWORDS:
                if keyword == "DESIGN":
                    self.design = tokens[1]
                if keyword == "UNITS":
                    self.units = tokens[-1]
                self.keep_text(keyword, tokens)
            elif keyword in TEXT_SECTIONS or keyword in SHAPE_SECTIONS:
                expected = None
                if len(tokens) == 2:
                    expected = self.number(tokens[1])
                elif len(tokens) != 1:
                    self.fail(f"cannot parse section header '{' '.join(tokens)}'")
                if keyword in TEXT_SECTIONS:
                    self.text.setdefault(keyword, Counter())
                found = 0
                for line, body in reader:
                    self.where = line
                    if body[0] == "END":
                        if body[1] != keyword:
                            self.fail(f"END {body[1]} inside {keyword}")
                        break
                    if keyword != "PROPERTYDEFINITIONS" and (body[0] != "-" or len(body) < 2):
                        self.fail(f"{keyword} statement does not start with '- name'")
                    found += 1
                    self.where = f"{line} ({keyword} {body[1]})"
                    if keyword in readers:
                        try:
                            readers[keyword](body)
                        except IndexError:
                            self.fail(f"{keyword} statement {body[1]} ends early")
                    if keyword in TEXT_SECTIONS:
                        self.keep_text(keyword, body)
                else:
                    self.fail(f"{keyword} not closed")
                if expected is not None and found != expected:
                    self.fail(f"{keyword} holds {found} statements, its header says {expected}")
                self.counts[keyword] = found
            else:
                self.fail(f"unknown statement '{keyword}'")
        if not ended:
            raise DefError(f"{self.path}: no END DESIGN")
        if self.design is None:
            raise DefError(f"{self.path}: no DESIGN statement")

    def summary(self):
        for owners in self.owners.values():
            for store in owners.values():
                for key, shapes in store.items():
                    shapes.sort()
                    store[key] = array("q", shapes)
        return {"design": self.design, "units": self.units, "text": self.text, "components": self.components,
                "owners": self.owners, "counts": self.counts, "connections": self.connections,
                "attributes": self.attributes}


def read_layout(arguments):
    path, technology = arguments
    try:
        layout = Layout(path, technology)
        layout.read()
        return layout.summary()
    except DefError as error:
        return str(error)
    except (OSError, IndexError, UnicodeError) as error:
        return f"{path}: {type(error).__name__} while reading: {error}"


# Comparison
def multiset_difference(before, after):
    if before == after:
        return 0, 0
    old = Counter(before)
    new = Counter(after)
    return sum((new - old).values()), sum((old - new).values())


def compare(reference, candidate):
    # Added and removed shapes by layer and column
    added = Counter()
    removed = Counter()
    changed_owners = {}
    empty = array("q")
    for kind in ("net", "special", "pin", "fill"):
        before_owners = reference["owners"][kind]
        after_owners = candidate["owners"][kind]
        for name in sorted(set(before_owners) | set(after_owners)):
            before = before_owners.get(name, {})
            after = after_owners.get(name, {})
            layers = set()
            for key in set(before) | set(after):
                plus, minus = multiset_difference(before.get(key, empty), after.get(key, empty))
                if plus or minus:
                    layer, category = divmod(key, 8)
                    added[(layer, category)] += plus
                    removed[(layer, category)] += minus
                    layers.add(layer)
            if layers:
                changed_owners[(kind, name)] = layers

    # Nets with other connections or attributes
    for kind in ("net", "special", "pin"):
        names = {name for owner_kind, name in list(reference["attributes"]) + list(candidate["attributes"])
                 if owner_kind == kind}
        for name in names:
            key = (kind, name)
            if (sorted(reference["connections"].get(key, [])) != sorted(candidate["connections"].get(key, []))
                    or reference["attributes"].get(key) != candidate["attributes"].get(key)):
                changed_owners.setdefault(key, set())

    # Base layers
    before = reference["components"]
    after = candidate["components"]
    base = Counter()
    for name in set(before) | set(after):
        if name not in after:
            base["removed"] += 1
        elif name not in before:
            base["added"] += 1
        elif before[name] != after[name]:
            old = before[name].split()
            new = after[name].split()
            if old[0] != new[0]:
                base["changed master"] += 1
            elif placement(old) != placement(new):
                base["moved"] += 1
            else:
                base["changed otherwise"] += 1

    # Statements added and removed by section, by name where they have one
    sections = {}
    for section in sorted(set(reference["text"]) | set(candidate["text"])):
        old = reference["text"].get(section, Counter())
        new = candidate["text"].get(section, Counter())
        sections[section] = (sum(new.values()), sum((new - old).values()), sum((old - new).values()))
    named = {"COMPONENTS": lambda layout: layout["components"], "NETS": lambda layout: layout["owners"]["net"],
             "SPECIALNETS": lambda layout: layout["owners"]["special"], "PINS": lambda layout: layout["owners"]["pin"]}
    for section in sorted(set(reference["counts"]) | set(candidate["counts"])):
        if section in named:
            old = named[section](reference)
            new = named[section](candidate)
            sections[section] = (len(new), len(set(new) - set(old)), len(set(old) - set(new)))
        elif section not in sections:
            sections[section] = (candidate["counts"].get(section, 0), None, None)
    return added, removed, changed_owners, base, sections


def placement(fields):
    for index, field in enumerate(fields):
        if field in ("PLACED", "FIXED", "COVER", "UNPLACED") and fields[index - 1] == "+":
            return fields[index:index + 6]
    return None


def write_report(arguments, reference, candidate, layer_names, result, channel):
    added, removed, changed_owners, base, sections = result
    rows = []
    changed_layers = []
    totals = Counter()
    for owners in candidate["owners"].values():
        for store in owners.values():
            for key, shapes in store.items():
                totals[key // 8] += len(shapes)
    for name, layer in sorted(layer_names.items(), key=lambda item: item[1]):
        counts = [f"+{added[(layer, category)]} -{removed[(layer, category)]}" for category in range(len(COLUMNS))]
        nets = sum(1 for (kind, _), layers in changed_owners.items() if kind in ("net", "special") and layer in layers)
        changed = any(added[(layer, category)] or removed[(layer, category)] for category in range(len(COLUMNS)))
        if changed:
            changed_layers.append(name)
        rows.append([name, "changed" if changed else "same", str(totals[layer])] + counts + [str(nets)])
    base_changed = sum(base.values()) > 0
    base_text = ", ".join(f"{count} {what}" for what, count in sorted(base.items())) or "no difference"
    rows.append(["base", "changed" if base_changed else "same",
                 f"{len(candidate['components'])} components: {base_text}"])

    print(f"# Changed masks of {candidate['design']}", file=channel)
    print(f"# reference {arguments.reference}", file=channel)
    print(f"# candidate {arguments.candidate}", file=channel)
    print("# Shapes added (+) and removed (-) on each layer. A via counts on its cut layer and on the", file=channel)
    print("# two metal layers it lands on. Shapes counts all of the candidate's shapes on the layer.", file=channel)
    print("# The base row compares the COMPONENTS section.", file=channel)
    header = ["layer", "mask", "shapes"] + list(COLUMNS) + ["nets"]
    widths = [max(len(row[column]) for row in rows[:-1] + [header]) for column in range(len(header))]
    print("  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), file=channel)
    for row in rows:
        print("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip(), file=channel)

    print("", file=channel)
    print("section              statements    added  removed", file=channel)
    for section, (count, plus, minus) in sections.items():
        if plus is None:
            print(f"{section:<20} {count:>10}        -        -", file=channel)
        else:
            print(f"{section:<20} {count:>10} {plus:>8} {minus:>8}", file=channel)

    print("", file=channel)
    print(f"changed nets and pins: {len(changed_owners)}", file=channel)
    inverse = {index: name for name, index in layer_names.items()}
    for (kind, name), layers in sorted(changed_owners.items()):
        notes = []
        key = (kind, name)
        before = reference["connections"].get(key)
        after = candidate["connections"].get(key)
        if kind != "fill":
            present = [name in reference["owners"][kind], name in candidate["owners"][kind]]
            if present == [False, True]:
                notes.append("added")
            elif present == [True, False]:
                notes.append("removed")
        if before is not None and after is not None and sorted(before) != sorted(after):
            plus = len(Counter(after) - Counter(before))
            minus = len(Counter(before) - Counter(after))
            notes.append(f"connections +{plus} -{minus}")
        if reference["attributes"].get(key) != candidate["attributes"].get(key) and "added" not in notes \
                and "removed" not in notes:
            notes.append("attributes")
        layer_list = " ".join(inverse[layer] for layer in sorted(layers)) or "-"
        print(f"{kind:<8} {name}  {layer_list}  {' '.join(notes)}".rstrip(), file=channel)

    # Components, which a metal-only change keeps as they are
    before = reference["components"]
    after = candidate["components"]
    names = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    print("", file=channel)
    print(f"changed components: {len(names)}", file=channel)
    for name in names[:COMPONENT_LINES]:
        print(f"{name}  {before.get(name, '(none)')}  ->  {after.get(name, '(none)')}", file=channel)
    if len(names) > COMPONENT_LINES:
        print(f"and {len(names) - COMPONENT_LINES} more", file=channel)
    return changed_layers, base_changed, base_text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF of the released layout")
    parser.add_argument("candidate", help="DEF of the changed layout")
    parser.add_argument("-o", "--output", help="table to write (default: standard output)")
    parser.add_argument("--lef", help="technology LEF (default: the kit's under FLOW_HOME)")
    parser.add_argument("--metal-only", action="store_true", help="fail where the COMPONENTS section differs")
    parser.add_argument("--nets", help="list of the nets that may change, one a line; fail where another does")
    parser.add_argument("--frozen-layers", nargs="*", default=[], help="layers that must not change")
    arguments = parser.parse_args()

    lef = arguments.lef or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), DEFAULT_LEF)
    started = time.time()
    try:
        technology = read_technology(lef)
        for path in (arguments.reference, arguments.candidate):
            if not os.path.isfile(path):
                raise DefError(f"no DEF {path}")
        with multiprocessing.get_context("fork").Pool(2) as pool:
            reference, candidate = pool.map(read_layout, [(arguments.reference, technology),
                                                          (arguments.candidate, technology)])
        for layout in (reference, candidate):
            if isinstance(layout, str):
                raise DefError(layout)
        if reference["units"] != candidate["units"]:
            raise DefError(f"database units differ: {reference['units']} against {candidate['units']}")
    except DefError as error:
        print(f"changed_masks: cannot run: {error}")
        sys.exit(2)

    result = compare(reference, candidate)
    if arguments.output:
        with open(arguments.output + ".part", "w") as channel:
            outcome = write_report(arguments, reference, candidate, technology[0], result, channel)
        os.replace(arguments.output + ".part", arguments.output)
    else:
        outcome = write_report(arguments, reference, candidate, technology[0], result, sys.stdout)
    changed_layers, base_changed, base_text = outcome
    nets = sum(1 for kind, _ in result[2] if kind in ("net", "special"))
    print(f"changed_masks: layers changed: {' '.join(changed_layers) or 'none'}; {nets} nets changed; "
          f"base layers: {base_text} ({time.time() - started:.0f} s)")
    failed = False
    if arguments.metal_only:
        print(f"changed_masks: metal-only: {'FAIL' if base_changed else 'PASS'}")
        failed |= bool(base_changed)
    if arguments.frozen_layers:
        touched = sorted(set(arguments.frozen_layers) & set(changed_layers))
        print(f"changed_masks: frozen layers {' '.join(arguments.frozen_layers)}: "
              f"{'FAIL, ' + ' '.join(touched) + ' changed' if touched else 'PASS'}")
        failed |= bool(touched)
    if arguments.nets:
        try:
            with open(arguments.nets) as listing:
                allowed = {line.split()[0] for line in listing if line.strip() and not line.startswith("#")}
        except OSError as error:
            print(f"changed_masks: cannot run: {error}")
            sys.exit(2)
        others = sorted(name for kind, name in result[2] if kind in ("net", "special") and name not in allowed)
        print(f"changed_masks: nets outside {arguments.nets}: {len(others)}"
              f"{' (' + ', '.join(others[:10]) + ')' if others else ''}")
        failed |= bool(others)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
