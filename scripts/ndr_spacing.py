#!/usr/bin/env python3
"""Places where routed wire of a net with a non-default rule comes nearer to another net than the rule's spacing."""

import argparse
import math
import re
import sys
from array import array
from collections import defaultdict

BIN = 2000
LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FREQUENCY", "XTALK",
               "FIXEDBUMP", "SHIELDNET", "VOLTAGE"}


class InputError(Exception):
    pass


def transform(orient, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return y, x
    if orient == "FE":
        return -y, -x
    raise InputError(f"unknown orientation {orient}")


def transform_rect(orient, rect):
    x1, y1 = transform(orient, rect[0], rect[1])
    x2, y2 = transform(orient, rect[2], rect[3])
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def shifted(rect, at):
    return rect[0] + at[0], rect[1] + at[1], rect[2] + at[0], rect[3] + at[1]


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return math.hypot(dx, dy)


def midpoint(a, b, axis):
    low = max(a[axis], b[axis])
    high = min(a[axis + 2], b[axis + 2])
    return (low + high) / 2


def bins(rect, margin=0):
    for bin_x in range((rect[0] - margin) // BIN, (rect[2] + margin) // BIN + 1):
        for bin_y in range((rect[1] - margin) // BIN, (rect[3] + margin) // BIN + 1):
            yield bin_x, bin_y


# LEF

class Library:
    """Layers, vias and cell views of the LEF files, in microns."""

    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        self.path = path
        self.tokens = [token for token in LEF_TOKEN.findall(text) if not token.startswith("#")]
        self.position = 0
        while self.position < len(self.tokens):
            keyword = self.take()
            if keyword == "END" and self.peek() == "LIBRARY":
                break
            if keyword == "LAYER":
                self.read_layer(self.take())
            elif keyword == "VIA":
                self.read_via(self.take())
            elif keyword == "MACRO":
                self.read_macro(self.take())
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                self.skip_block(self.take())
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                self.skip_block(keyword)
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLEARANCEMEASURE", "USEMINSPACING",
                             "MANUFACTURINGGRID", "NOWIREEXTENSIONATPIN", "NAMESCASESENSITIVE"):
                self.statement()
            else:
                self.fail(f"unknown statement {keyword}")

    def fail(self, message):
        raise InputError(f"{self.path}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("file ends inside a statement")
        return self.tokens[self.position]

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.position += 1
        return words

    def at_end(self, name):
        if self.peek() != "END":
            return False
        if name is None:
            self.position += 1
            return True
        if self.tokens[self.position + 1] != name:
            self.fail(f"END {self.tokens[self.position + 1]} inside {name}")
        self.position += 2
        return True

    def skip_block(self, name):
        while not (self.peek() == "END" and self.tokens[self.position + 1] == name):
            self.position += 1
        self.position += 2

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            self.fail(f"expected a number, found {word}")

    def rect(self, words):
        if words[:1] == ["MASK"]:
            words = words[2:]
        if len(words) != 4:
            self.fail(f"cannot read RECT {' '.join(words)}")
        x1, y1, x2, y2 = (self.number(word) for word in words)
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)

    def read_layer(self, name):
        layer = {"type": None, "width": None, "spacing": None}
        while not self.at_end(name):
            words = self.statement()
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2:
                layer["width"] = self.number(words[1])
            elif words[0] == "SPACING" and len(words) == 2 and layer["spacing"] is None:
                layer["spacing"] = self.number(words[1])
            elif words[0] == "SPACINGTABLE" and "WIDTH" in words and layer["spacing"] is None:
                layer["spacing"] = self.number(words[words.index("WIDTH") + 2])
        if layer["type"] == "ROUTING" and (layer["width"] is None or layer["spacing"] is None):
            self.fail(f"routing layer {name} has no WIDTH or SPACING")
        self.layers[name] = layer

    def read_via(self, name):
        if self.peek().upper() == "DEFAULT":
            self.position += 1
        self.vias[name] = self.read_geometry(name, f"via {name}")

    def read_geometry(self, name, owner):
        shapes, layer = [], None
        while not self.at_end(name):
            words = self.statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, self.rect(words[1:])))
            elif words[0] in ("CLASS", "RESISTANCE", "PROPERTY"):
                continue
            else:
                self.fail(f"{owner}: cannot read {words[0]}")
        return shapes

    def read_macro(self, name):
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "supply": set()}
        while not self.at_end(name):
            if self.peek() == "PIN":
                self.position += 1
                pin = self.take()
                macro["pins"][pin] = self.read_pin(pin, name, macro)
            elif self.peek() == "OBS":
                self.position += 1
                self.read_geometry(None, f"{name} OBS")
            else:
                words = self.statement()
                if words[0] == "SIZE":
                    macro["size"] = (self.number(words[1]), self.number(words[3]))
                elif words[0] == "ORIGIN":
                    macro["origin"] = (self.number(words[1]), self.number(words[2]))
        if macro["size"] is None:
            self.fail(f"macro {name} has no SIZE")
        self.macros[name] = macro

    def read_pin(self, pin, name, macro):
        shapes = []
        while not self.at_end(pin):
            if self.peek() == "PORT":
                self.position += 1
                shapes.extend(self.read_geometry(None, f"{name} {pin}"))
                continue
            words = self.statement()
            if words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                macro["supply"].add(pin)
        return shapes


# DEF

class Layout:
    """Wire, vias and pins of a routed DEF, in DEF units."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.scale = None
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.nets = []
        self.net_index = {}
        self.pin_net = {}
        self.supply_pins = {}
        self.io_pins = defaultdict(list)
        self.shapes = defaultdict(lambda: array("q"))
        self.pieces = []
        self.net_rule = {}
        self.net_cells = {}
        self.net_words = {}
        self.widths = {}
        self.sections = set()
        self.line = 0

    def fail(self, message):
        raise InputError(f"{self.path}:{self.line}: {message}")

    def units(self, value):
        return round(value * self.scale)

    def net_id(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.nets)
            self.nets.append(name)
        return self.net_index[name]

    def statements(self):
        words = []
        try:
            handle = open(self.path)
        except OSError as error:
            raise InputError(f"{self.path}: {error.strerror}")
        with handle:
            for self.line, text in enumerate(handle, 1):
                tokens = text.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                if not words and tokens[0] == "END":
                    yield tokens
                    continue
                if ";" not in tokens:
                    words.extend(tokens)
                    continue
                for token in tokens:
                    if token == ";":
                        yield words
                        words = []
                    else:
                        words.append(token)
        if words:
            self.fail("file ends inside a statement")

    def read(self):
        handlers = {"VIAS": self.read_via, "NONDEFAULTRULES": self.read_rule, "COMPONENTS": self.read_component,
                    "PINS": self.read_pin, "SPECIALNETS": self.read_special_net, "NETS": self.read_net}
        skipped = {"PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS",
                   "PINPROPERTIES", "SLOTS"}
        header = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
                  "TECHNOLOGY", "HISTORY"}
        section = None
        for words in self.statements():
            if section is not None:
                if words == ["END", section]:
                    section = None
                elif section in handlers:
                    if words[0] != "-":
                        self.fail(f"expected an entry of {section}")
                    handlers[section](words)
                continue
            if words[0] in handlers or words[0] in skipped:
                section = words[0]
                self.sections.add(section)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.scale = int(words[3])
            elif words == ["END", "DESIGN"]:
                self.sections.add("END DESIGN")
            elif words[0] not in header:
                self.fail(f"unknown statement {words[0]}")
        missing = {"COMPONENTS", "PINS", "NETS", "END DESIGN"} - self.sections
        if missing or self.scale is None:
            self.fail(f"missing {', '.join(sorted(missing)) or 'UNITS'}")

    # Vias and rules

    def read_via(self, words):
        name = words[1]
        options = self.options(words, 2)
        shapes = []
        if "VIARULE" in options:
            cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
            bottom, _, top = options["LAYERS"]
            space_x, space_y = (int(value) for value in options["CUTSPACING"])
            enclosure = [int(value) for value in options["ENCLOSURE"]]
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            origin = [int(value) for value in options.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for index, layer in ((0, bottom), (2, top)):
                x = origin[0] + offset[index]
                y = origin[1] + offset[index + 1]
                grow_x, grow_y = half_x + enclosure[index], half_y + enclosure[index + 1]
                shapes.append((layer, (round(x - grow_x), round(y - grow_y), round(x + grow_x), round(y + grow_y))))
        elif "POLYGON" in options:
            self.fail(f"via {name}: polygons are not read")
        else:
            shapes = options.get("RECT", [])
        self.vias[name] = [(layer, rect) for layer, rect in shapes if self.is_metal(layer)]

    def options(self, words, position):
        found = {}
        while position < len(words):
            if words[position] != "+":
                self.fail(f"expected + at {' '.join(words[position:position + 3])}")
            key = words[position + 1]
            end = position + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values = [word for word in words[position + 2:end] if word not in ("(", ")")]
            if key == "RECT":
                if values[1] == "MASK":
                    del values[1:3]
                if len(values) != 5:
                    self.fail(f"cannot read RECT {' '.join(values)}")
                x1, y1, x2, y2 = (int(value) for value in values[1:])
                found.setdefault("RECT", []).append((values[0], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                found[key] = values
            position = end
        return found

    def is_metal(self, layer):
        return self.library.layers.get(layer, {}).get("type") == "ROUTING"

    def via_shapes(self, name):
        if name not in self.vias:
            if name not in self.library.vias:
                self.fail(f"unknown via {name}")
            self.vias[name] = [(layer, tuple(self.units(value) for value in rect))
                               for layer, rect in self.library.vias[name] if self.is_metal(layer)]
        return self.vias[name]

    def read_rule(self, words):
        name = words[1]
        layers = {}
        position = 2
        while position < len(words):
            if words[position:position + 2] != ["+", "LAYER"]:
                position += 1
                continue
            layer = words[position + 2]
            entry = {}
            position += 3
            while position < len(words) and words[position] != "+":
                entry[words[position]] = int(words[position + 1])
                position += 2
            if "WIDTH" not in entry:
                self.fail(f"rule {name} has no width on {layer}")
            if "SPACING" not in entry:
                entry["SPACING"] = self.units(self.library.layers[layer]["spacing"])
            layers[layer] = entry
        self.rules[name] = layers

    # Cells and pins

    def read_component(self, words):
        name, master = words[1], words[2]
        if master not in self.library.macros:
            self.fail(f"cell {master} of {name} is in no LEF")
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                self.components[name] = (master, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                return

    def cell_box(self, name):
        if name not in self.components:
            self.fail(f"instance {name} is not placed")
        master, x, y, orient = self.components[name]
        width, height = self.library.macros[master]["size"]
        box = transform_rect(orient, (0, 0, self.units(width), self.units(height)))
        return (x, y, x + box[2] - box[0], y + box[3] - box[1]), box

    def cell_pin_shapes(self, name, pin):
        _, box = self.cell_box(name)
        master, x, y, orient = self.components[name]
        macro = self.library.macros[master]
        if pin not in macro["pins"]:
            self.fail(f"cell {master} has no pin {pin}")
        origin_x, origin_y = macro["origin"]
        shapes = []
        for layer, rect in macro["pins"][pin]:
            local = (self.units(rect[0] + origin_x), self.units(rect[1] + origin_y),
                     self.units(rect[2] + origin_x), self.units(rect[3] + origin_y))
            moved = transform_rect(orient, local)
            shapes.append((layer, (moved[0] - box[0] + x, moved[1] - box[1] + y,
                                   moved[2] - box[0] + x, moved[3] - box[1] + y)))
        return shapes

    def read_pin(self, words):
        if "NET" not in words:
            self.fail(f"pin {words[1]} has no net")
        net = words[words.index("NET") + 1]
        ports, current = [], None
        position = 2
        while position < len(words):
            word = words[position]
            if word == "PORT" or (word == "LAYER" and current is None):
                current = {"rects": [], "place": None}
                ports.append(current)
            if word == "LAYER":
                layer = words[position + 1]
                position = words.index("(", position)
                numbers = [int(value) for value in words[position:position + 8] if value not in ("(", ")")]
                current["rects"].append((layer, (numbers[0], numbers[1], numbers[2], numbers[3])))
                position += 8
                continue
            if word in ("PLACED", "FIXED", "COVER") and current is not None:
                current["place"] = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
                position += 5
            elif word in ("POLYGON", "VIA"):
                self.fail(f"pin {words[1]}: {word} is not read")
            position += 1
        for port in ports:
            if port["place"] is None:
                if port["rects"]:
                    self.fail(f"pin {words[1]} is not placed")
                continue
            x, y, orient = port["place"]
            for layer, rect in port["rects"]:
                shape = shifted(transform_rect(orient, rect), (x, y))
                self.io_pins[net].append((layer, shape))
                self.add_shape(layer, shape, net)

    # Wiring

    def add_shape(self, layer, rect, net):
        self.shapes[layer].extend((rect[0], rect[1], rect[2], rect[3], self.net_id(net)))

    def connections(self, words, net):
        position = 2
        while position < len(words) and words[position] == "(":
            end = words.index(")", position)
            instance, pin = words[position + 1], words[position + 2]
            if instance == "*":
                self.supply_pins[pin] = net
            elif instance != "PIN":
                self.pin_net[(instance, pin)] = net
            position = end + 1
        return position

    def point(self, words, position, previous):
        end = words.index(")", position)
        values = words[position + 1:end]
        if len(values) not in (2, 3) or (previous is None and "*" in values):
            self.fail(f"cannot read point {' '.join(values)}")
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
        return (x, y, extension), end + 1

    def segment(self, start, end, width, extension):
        half = width // 2
        start_extension = extension if start[2] is None else start[2]
        end_extension = extension if end[2] is None else end[2]
        if start[1] == end[1]:
            if start[0] > end[0]:
                start, end, start_extension, end_extension = end, start, end_extension, start_extension
            return start[0] - start_extension, start[1] - half, end[0] + end_extension, start[1] + half
        if start[0] == end[0]:
            if start[1] > end[1]:
                start, end, start_extension, end_extension = end, start, end_extension, start_extension
            return start[0] - half, start[1] - start_extension, start[0] + half, end[1] + end_extension
        self.fail(f"diagonal wire from {start[:2]} to {end[:2]}")

    def read_special_net(self, words):
        net = words[1]

        def wiring(position):
            return self.wiring(words, position, net, special=True)

        readers = dict.fromkeys(("ROUTED", "FIXED", "COVER"), wiring)
        # The shielded net comes before the wiring of a shield
        readers["SHIELD"] = lambda position: wiring(position + 1)
        readers["RECT"] = lambda position: self.special_rect(words, position, net)
        self.net_options(words, self.connections(words, net), net, readers)

    def special_rect(self, words, position, net):
        layer = words[position]
        end = words.index(")", words.index(")", position) + 1)
        x1, y1, x2, y2 = (int(value) for value in words[position + 1:end] if value not in ("(", ")"))
        self.add_shape(layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), net)
        return end + 1

    def read_net(self, words):
        net = words[1]
        position = self.connections(words, net)
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        carries = rule is not None or "TAPERRULE" in words
        if carries:
            self.net_words[net] = words
            self.net_rule[net] = rule or words[words.index("TAPERRULE") + 1]
            if self.net_rule[net] not in self.rules:
                self.fail(f"net {net}: unknown rule {self.net_rule[net]}")
            self.net_cells[net] = [(words[index + 1], words[index + 2]) for index in range(2, position)
                                   if words[index] == "(" and words[index + 1] != "PIN"]

        def wiring(position):
            return self.wiring(words, position, net, rule, carries)

        self.net_options(words, position, net, dict.fromkeys(("ROUTED", "FIXED", "COVER", "NOSHIELD"), wiring))

    def net_options(self, words, position, net, readers):
        """Options of a net from position on. Readers take the position after an option's name and return the next."""
        while position < len(words):
            if words[position] != "+":
                self.fail(f"net {net}: expected + at {' '.join(words[position:position + 3])}")
            option = words[position + 1]
            position += 2
            if option in readers:
                position = readers[option](position)
            elif option in NET_OPTIONS:
                while position < len(words) and words[position] != "+":
                    position += 1
            elif option == "PROPERTY":
                position += 2
            else:
                self.fail(f"net {net}: cannot read {option}")

    def width_of(self, layer, rule):
        if (layer, rule) not in self.widths:
            if rule is None:
                if not self.is_metal(layer):
                    self.fail(f"layer {layer} is no routing layer")
                width = self.units(self.library.layers[layer]["width"])
                self.widths[(layer, rule)] = (width, width // 2)
            else:
                if layer not in self.rules.get(rule, {}):
                    self.fail(f"rule {rule} has no entry for {layer}")
                entry = self.rules[rule][layer]
                self.widths[(layer, rule)] = (entry["WIDTH"], entry.get("WIREEXT", entry["WIDTH"] // 2))
        return self.widths[(layer, rule)]

    def wiring(self, words, position, net, rule=None, carries=False, special=False):
        """Wire of one routing option, up to the next option. Special wire gives its own width."""
        while True:
            layer = words[position]
            position += 1
            wire_rule = rule
            if special:
                # Special wire is flush at its points, as the database writes it
                width, extension = int(words[position]), 0
                position += 1
                while words[position] == "+":
                    if words[position + 1] not in ("SHAPE", "STYLE", "MASK"):
                        self.fail(f"net {net}: cannot read wire option {words[position + 1]}")
                    position += 3
            else:
                if words[position] == "TAPER":
                    wire_rule = None
                    position += 1
                elif words[position] == "TAPERRULE":
                    wire_rule = words[position + 1]
                    position += 2
                if words[position] == "STYLE":
                    self.fail(f"net {net}: styled wire is not read")
            tapered = wire_rule is None
            previous = None
            while position < len(words) and words[position] not in ("NEW", "+"):
                word = words[position]
                if word == "(":
                    point, position = self.point(words, position, previous)
                    if previous is not None:
                        if not special:
                            width, extension = self.width_of(layer, wire_rule)
                        rect = self.segment(previous, point, width, extension)
                        self.add_piece(layer, rect, net, carries, tapered, None)
                    previous = point
                elif word == "MASK":
                    position += 2
                elif word == "VIRTUAL" and not special:
                    previous, position = self.point(words, position + 1, previous)
                elif word == "RECT" and not special:
                    if previous is None or words[position + 1] != "(":
                        self.fail(f"net {net}: RECT without a point")
                    numbers = [int(value) for value in words[position + 2:position + 6]]
                    self.add_piece(layer, shifted(numbers, previous), net, carries, tapered, None)
                    position += 7
                else:
                    if previous is None:
                        self.fail(f"net {net}: via {word} without a point")
                    position += 1
                    if position < len(words) and words[position] in ORIENTS:
                        self.fail(f"net {net}: rotated via {word} is not read")
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if special and words[position:position + 1] == ["DO"]:
                        columns, rows = int(words[position + 1]), int(words[position + 3])
                        step_x, step_y = int(words[position + 5]), int(words[position + 6])
                        position += 7
                    via = len(self.pieces)
                    for column in range(columns):
                        for row in range(rows):
                            at = (previous[0] + column * step_x, previous[1] + row * step_y)
                            for via_layer, rect in self.via_shapes(word):
                                self.add_piece(via_layer, shifted(rect, at), net, carries, tapered, via)
                    if not special:
                        metals = [via_layer for via_layer, _ in self.via_shapes(word)]
                        if layer in metals and len(metals) == 2:
                            layer = metals[1] if metals[0] == layer else metals[0]
            if position >= len(words) or words[position] == "+":
                return position
            position += 1

    def add_piece(self, layer, rect, net, carries, tapered, via):
        self.add_shape(layer, rect, net)
        if carries:
            self.pieces.append((layer, rect, net, tapered, via))

    def rerouted_nets(self, path):
        """Nets that carry a rule and whose statement differs from the one in an earlier DEF."""
        earlier = Layout(path, self.library)
        same = set()
        section = None
        for words in earlier.statements():
            if words[0] in ("NETS", "END"):
                section = words[0] if words[0] == "NETS" else None
                earlier.sections.add(words[0])
            elif section == "NETS" and words[1] in self.net_rule and words == self.net_words[words[1]]:
                same.add(words[1])
        if "NETS" not in earlier.sections:
            earlier.fail("no NETS section")
        return set(self.net_rule) - same


# Places

class Groups:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def join_touching(groups, pieces, members):
    by_layer = defaultdict(list)
    for index in members:
        by_layer[(pieces[index][0], pieces[index][2])].append(index)
    for indexes in by_layer.values():
        for position, first in enumerate(indexes):
            for second in indexes[position + 1:]:
                if gap(pieces[first][1], pieces[second][1]) == 0:
                    groups.join(first, second)


# Pin access is default-width wire (TAPER) that lies over a cell of its own net or reaches one of the net's pins
# through default-width wire and vias alone.
def pin_access(layout, checked):
    pieces = layout.pieces
    groups = Groups(len(pieces))
    tapered = [index for index, piece in enumerate(pieces) if piece[3] and piece[2] in checked]
    join_touching(groups, pieces, tapered)
    for index in tapered:
        if pieces[index][4] is not None:
            groups.join(index, pieces[index][4])
    pins = {}
    cells = {}
    for net in checked:
        pins[net] = list(layout.io_pins.get(net, []))
        cells[net] = []
        for instance, pin in layout.net_cells[net]:
            pins[net].extend(layout.cell_pin_shapes(instance, pin))
            cells[net].append(layout.cell_box(instance)[0])
    reached = set()
    over_cell = set()
    for index in tapered:
        layer, rect, net = pieces[index][:3]
        if any(pin_layer == layer and gap(rect, pin_rect) == 0 for pin_layer, pin_rect in pins[net]):
            reached.add(groups.find(index))
        if any(box[0] <= rect[2] and rect[0] <= box[2] and box[1] <= rect[3] and rect[1] <= box[3]
               for box in cells[net]):
            over_cell.add(index)
    return {index for index in tapered if index in over_cell or groups.find(index) in reached}


def near_shapes(layout, checked):
    """Each piece of a checked net with the shapes of other nets that are nearer than its rule's spacing."""
    pieces = layout.pieces
    grid = defaultdict(list)
    limit = {}
    for index, (layer, rect, net, _, _) in enumerate(pieces):
        if net in checked:
            limit[index] = layout.rules[layout.net_rule[net]][layer]["SPACING"]
            for key in bins(rect):
                grid[(layer,) + key].append(index)
    reach = defaultdict(int)
    for index, spacing in limit.items():
        reach[pieces[index][0]] = max(reach[pieces[index][0]], spacing)
    hits = defaultdict(list)

    def test(layer, rect, other):
        candidates = set()
        for key in bins(rect, reach[layer]):
            candidates.update(grid.get((layer,) + key, ()))
        for index in candidates:
            if pieces[index][2] != other:
                distance = gap(pieces[index][1], rect)
                if distance < limit[index]:
                    hits[index].append((distance, other, rect))

    for layer in reach:
        flat = layout.shapes[layer]
        for start in range(0, len(flat), 5):
            rect = tuple(flat[start:start + 4])
            if any((layer,) + key in grid for key in bins(rect, reach[layer])):
                test(layer, rect, layout.nets[flat[start + 4]])

    # Cell pins of other nets
    occupied = {key[1:] for key in grid}
    widest = max(reach.values(), default=0)
    for instance, (master, _, _, _) in layout.components.items():
        box, _ = layout.cell_box(instance)
        if not any(key in occupied for key in bins(box, widest)):
            continue
        macro = layout.library.macros[master]
        for pin in macro["pins"]:
            other = layout.pin_net.get((instance, pin))
            if other is None and pin in macro["supply"]:
                other = layout.supply_pins.get(pin)
            other = other or f"{instance}/{pin}"
            for layer, rect in layout.cell_pin_shapes(instance, pin):
                if layer in reach:
                    test(layer, rect, other)
    return hits


def find_places(layout, checked):
    pieces = layout.pieces
    hits = near_shapes(layout, checked)
    access = pin_access(layout, checked)
    found = [index for index in hits if index not in access]
    groups = Groups(len(pieces))
    join_touching(groups, pieces, found)
    places = defaultdict(list)
    for index in found:
        places[groups.find(index)].append(index)
    rows = []
    for members in places.values():
        near = sorted((distance, other, rect, index) for index in members for distance, other, rect in hits[index])
        distance, other, rect, index = near[0]
        layer, piece, net = pieces[index][:3]
        others = []
        for _, name, _, _ in near:
            if name not in others:
                others.append(name)
        rows.append((net, layer, midpoint(piece, rect, 0), midpoint(piece, rect, 1), distance,
                     layout.rules[layout.net_rule[net]][layer]["SPACING"], ",".join(others)))
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="routed DEF")
    parser.add_argument("lef_files", metavar="LEF", nargs="+", help="technology LEF first, then the cell LEFs")
    parser.add_argument("--since", metavar="DEF", help="check only nets whose wiring differs from this earlier DEF")
    parser.add_argument("--fail", action="store_true", help="exit with 1 when a place is found")
    arguments = parser.parse_args()

    try:
        library = Library()
        for path in arguments.lef_files:
            library.read(path)
        layout = Layout(arguments.def_file, library)
        layout.read()
        if not layout.pieces:
            raise InputError(f"{arguments.def_file}: no routed wire of a net with a non-default rule")
        checked = set(layout.net_rule)
        if arguments.since:
            checked = layout.rerouted_nets(arguments.since)
        rows = find_places(layout, checked)
    except InputError as error:
        print(f"ndr_spacing: {error}", file=sys.stderr)
        return 2
    # Anything else that stops the reading must not end with status 1, which means places were found
    except Exception as error:
        print(f"ndr_spacing: cannot read the input: {error!r}", file=sys.stderr)
        return 2

    to_um = 1 / layout.scale
    to_nm = 1000 / layout.scale
    print(f"{'net':40} {'layer':6} {'x_um':>10} {'y_um':>10} {'distance_nm':>12} {'spacing_nm':>11}  other_net")
    for net, layer, x, y, distance, spacing, others in rows:
        print(f"{net:40} {layer:6} {x * to_um:10.3f} {y * to_um:10.3f} {distance * to_nm:12.1f} "
              f"{spacing * to_nm:11.1f}  {others}")
    print(f"Places where the rule's spacing is not kept: {len(rows)} "
          f"({len(checked)} of {len(layout.net_rule)} nets with a rule checked)")
    return 1 if rows and arguments.fail else 0


if __name__ == "__main__":
    sys.exit(main())
