#!/usr/bin/env python3
"""Compare two DEFs of one design: the nets whose wires changed, and the layers whose shapes differ."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Sections held as text and compared whole
TEXT_SECTIONS = {"VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "STYLES"}
SHAPE_SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS"}
REQUIRED = ["DESIGN", "DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"]
SETUP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                    "GCELLGRID", "TECHNOLOGY", "HISTORY"}

# Net options that carry no shapes
NET_OPTIONS = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1,
               "ESTCAP": 1, "FREQUENCY": 1, "SHIELDNET": 1, "VOLTAGE": 1, "FIXEDBUMP": 0, "PROPERTY": 2}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
CATEGORIES = ["wires", "patches", "vias", "special_wires", "special_vias", "fill"]

TOKEN = re.compile(r"[()]|[^\s()]+")


class DefError(Exception):
    pass


def read_tech(path):
    """Layer order, cut layers, and the cut layer of each via of a technology LEF."""
    order, cuts, vias = [], set(), {}
    layer = via = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
                layer = words[1]
                order.append(layer)
            elif layer is not None and words[:2] == ["TYPE", "CUT"]:
                cuts.add(layer)
            elif layer is not None and words == ["END", layer]:
                layer = None
            elif words[0] == "VIA" and layer is None and via is None:
                via = words[1]
            elif via is not None and words[0] == "LAYER":
                if words[1].rstrip(";") in cuts:
                    vias[via] = words[1].rstrip(";")
            elif via is not None and words == ["END", via]:
                via = None
    if not cuts or not vias:
        raise DefError(f"{path}: no cut layers or vias")
    return order, cuts, vias


class Statements:
    """The statements of a DEF, each with its first line number."""

    def __init__(self, path):
        self.path = path

    def __iter__(self):
        text, first = [], None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                stripped = line.strip()
                if not stripped and not text:
                    continue
                if first is None:
                    first = number
                text.append(stripped)
                words = stripped.split()
                # END lines close a section and have no semicolon
                if stripped.endswith(";") or (len(text) == 1 and words and words[0] == "END"):
                    yield first, " ".join(text)
                    text, first = [], None
        if text:
            raise DefError(f"{self.path}:{first}: statement without an end: {text[0][:80]}")


class Layout:
    def __init__(self, path, tech):
        self.path = path
        self.order, self.cuts, self.via_cut = tech[0], tech[1], dict(tech[2])
        self.setup = []
        self.text_sections = defaultdict(list)
        self.components = {}
        self.pins = {}
        self.special = {}
        self.nets = {}
        self.connections = {}
        self.fill = Counter()
        self.seen = set()
        self.read()

    def fail(self, line, message):
        raise DefError(f"{self.path}:{line}: {message}")

    def read(self):
        section = None
        for line, statement in Statements(self.path):
            words = statement.split()
            keyword = words[0]
            if section is None:
                if keyword == "END" and words[1:] == ["DESIGN"]:
                    self.seen.add("END DESIGN")
                    continue
                if keyword in TEXT_SECTIONS | SHAPE_SECTIONS:
                    section = keyword
                    self.seen.add(keyword)
                    continue
                if keyword not in SETUP_STATEMENTS:
                    self.fail(line, f"unknown statement {keyword}")
                self.seen.add(keyword)
                self.setup.append(statement)
                continue
            if words == ["END", section]:
                section = None
                continue
            if keyword != "-":
                self.fail(line, f"expected an entry of {section}: {statement[:80]}")
            if section in TEXT_SECTIONS:
                self.text_sections[section].append(statement)
                if section == "VIAS":
                    self.read_via(line, words)
            elif section == "COMPONENTS":
                self.components[words[1]] = statement
            elif section == "PINS":
                self.pins[words[1]] = statement
            elif section == "SPECIALNETS":
                self.special[words[1]] = self.read_net(line, statement, special=True)[1]
            elif section == "NETS":
                pins, shapes = self.read_net(line, statement, special=False)
                self.connections[words[1]] = pins
                self.nets[words[1]] = shapes
            elif section == "FILLS":
                self.read_fill(line, statement)
        if section is not None:
            self.fail("end", f"section {section} does not end")
        missing = [name for name in REQUIRED + ["END DESIGN"] if name not in self.seen]
        if missing:
            self.fail("end", f"missing {', '.join(missing)}")

    def read_via(self, line, words):
        if "LAYERS" in words:
            index = words.index("LAYERS")
            self.via_cut[words[1]] = words[index + 2]
            return
        cuts = {words[i + 1] for i, word in enumerate(words) if word == "RECT" and words[i + 1] in self.cuts}
        if len(cuts) != 1:
            self.fail(line, f"via {words[1]} has no single cut layer")
        self.via_cut[words[1]] = cuts.pop()

    def cut_of(self, line, via):
        if via not in self.via_cut:
            self.fail(line, f"unknown via {via}")
        return self.via_cut[via]

    def read_fill(self, line, statement):
        tokens = TOKEN.findall(statement.rstrip(";"))
        if tokens[1] == "LAYER":
            layer = tokens[2]
            points = [value for value in tokens[3:] if value not in ("(", ")", "RECT", "+", "MASK", "OPC")]
            self.fill[(layer, "fill", " ".join(points))] += 1
        elif tokens[1] == "VIA":
            self.fill[(self.cut_of(line, tokens[2]), "fill_via", " ".join(tokens[2:]))] += 1
        else:
            self.fail(line, f"unknown fill {tokens[1]}")

    def read_net(self, line, statement, special):
        tokens = TOKEN.findall(statement.rstrip(";"))
        position = 2
        pins = []
        while position < len(tokens) and tokens[position] == "(":
            end = tokens.index(")", position)
            pins.append(" ".join(tokens[position + 1:end]))
            position = end + 1
        shapes = Counter()
        while position < len(tokens):
            if tokens[position] != "+":
                self.fail(line, f"unparsed {' '.join(tokens[position:position + 4])}")
            option = tokens[position + 1]
            position += 2
            if option in WIRE_STATUS:
                position = self.read_wiring(line, tokens, position, special, shapes)
            elif option == "SHAPE" and special:
                self.fail(line, "SHAPE outside wiring")
            elif option in NET_OPTIONS:
                position += NET_OPTIONS[option]
            elif option in ("RECT", "POLYGON", "VIA") and special:
                position = self.read_special_shape(line, tokens, position, option, shapes)
            else:
                self.fail(line, f"unknown net option {option}")
        return sorted(pins), shapes

    def read_point(self, line, tokens, position, last):
        end = tokens.index(")", position)
        values = tokens[position + 1:end]
        if len(values) not in (2, 3):
            self.fail(line, f"bad point {' '.join(values)}")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = values[2] if len(values) == 3 else ""
        return (x, y, extension), end + 1

    def read_wiring(self, line, tokens, position, special, shapes):
        """One wiring statement, its elements joined by NEW, up to the next net option."""
        while True:
            layer = tokens[position]
            position += 1
            width = ""
            if special:
                width = tokens[position]
                position += 1
            style = []
            last = via = None
            while position < len(tokens) and tokens[position] != "NEW" and \
                    not (tokens[position] == "+" and tokens[position + 1] not in ("SHAPE", "STYLE", "MASK")):
                token = tokens[position]
                if token == "(":
                    point, position = self.read_point(line, tokens, position, last)
                    if last is not None and "VIRTUAL" not in style:
                        shapes[self.segment(layer, width, style, last, point, special)] += 1
                    if "VIRTUAL" in style:
                        style.remove("VIRTUAL")
                    last = point
                elif token == "TAPER":
                    style.append(token)
                    position += 1
                elif token in ("TAPERRULE", "STYLE", "MASK"):
                    style.append(f"{token}={tokens[position + 1]}")
                    position += 2
                elif token == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                    style.append(f"{tokens[position + 1]}={tokens[position + 2]}")
                    position += 3
                elif token == "VIRTUAL":
                    style.append("VIRTUAL")
                    position += 1
                elif token == "RECT":
                    if last is None or tokens[position + 1] != "(":
                        self.fail(line, "RECT without a point")
                    end = tokens.index(")", position + 1)
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:end])
                    box = (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
                    shapes[(layer, "patches", box, tuple(style))] += 1
                    position = end + 1
                elif token == "DO":
                    # A via array replaces the single via just read
                    if via is None or tokens[position + 2] != "BY" or tokens[position + 4] != "STEP":
                        self.fail(line, "bad via array")
                    shapes[via] -= 1
                    shapes[via[:-1] + (tuple(tokens[position + 1:position + 7]),)] += 1
                    via = None
                    position += 7
                elif re.match(r"^[A-Za-z_]", token):
                    if last is None:
                        self.fail(line, f"via {token} without a point")
                    orient = ""
                    if position + 1 < len(tokens) and tokens[position + 1] in ORIENTS:
                        orient = tokens[position + 1]
                        position += 1
                    kind = "special_vias" if special else "vias"
                    via = (self.cut_of(line, token), kind, token, orient, last[:2], tuple(style), ())
                    shapes[via] += 1
                    position += 1
                else:
                    self.fail(line, f"unparsed wiring at {' '.join(tokens[position:position + 4])}")
            if position < len(tokens) and tokens[position] == "NEW":
                position += 1
                continue
            return position

    def segment(self, layer, width, style, start, end, special):
        ends = tuple(sorted([start, end]))
        kind = "special_wires" if special else "wires"
        return (layer, kind, ends, width, tuple(style))

    def read_special_shape(self, line, tokens, position, option, shapes):
        layer = tokens[position]
        end = position + 1
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        body = " ".join(tokens[position + 1:end])
        if option == "VIA":
            shapes[(self.cut_of(line, layer), "special_vias", layer, body)] += 1
        else:
            shapes[(layer, "special_wires", option, body)] += 1
        return end


def layer_counts(shapes, counts, index):
    for shape, number in shapes.items():
        counts[(shape[0], shape[1])][index] += number


def compare(before, after):
    """Changed nets, layers whose shapes differ, and the count of each kind of shape on each layer."""
    counts = defaultdict(lambda: [0, 0])
    differing = defaultdict(set)
    changed = []

    def difference(name, old, new):
        for shape in (old - new) + (new - old):
            differing[shape[0]].add(name)
        return old != new

    for index, layout in enumerate((before, after)):
        for shapes in list(layout.nets.values()) + list(layout.special.values()):
            layer_counts(shapes, counts, index)
        layer_counts(layout.fill, counts, index)

    for kind, old_nets, new_nets in (("signal", before.nets, after.nets), ("special", before.special, after.special)):
        for name in sorted(set(old_nets) | set(new_nets)):
            old = old_nets.get(name, Counter())
            new = new_nets.get(name, Counter())
            wired = difference(name, old, new)
            pins_old = before.connections.get(name, []) if kind == "signal" else []
            pins_new = after.connections.get(name, []) if kind == "signal" else []
            if name not in old_nets:
                status = "added"
            elif name not in new_nets:
                status = "removed"
            elif wired or pins_old != pins_new:
                status = "changed"
            else:
                continue
            changed.append((name, kind, status, len(pins_old), len(pins_new), "yes" if pins_old != pins_new else "no",
                            "yes" if wired else "no", layers_of(old, before.order), layers_of(new, after.order)))
    if before.fill != after.fill:
        difference("FILLS", before.fill, after.fill)
    return changed, differing, counts


def layers_of(shapes, order):
    layers = {shape[0] for shape in shapes}
    return ",".join(sorted(layers, key=lambda layer: order.index(layer) if layer in order else len(order))) or "-"


def base_differences(before, after):
    problems = []
    for title, old, new in (("setup", before.setup, after.setup),
                            ("components", before.components, after.components),
                            ("pins", before.pins, after.pins)):
        if old != new:
            if isinstance(old, dict):
                names = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
                problems.append(f"{len(names)} {title} differ, first {names[0]}")
            else:
                problems.append(f"{title} statements differ")
    for section in TEXT_SECTIONS:
        if before.text_sections.get(section) != after.text_sections.get(section):
            problems.append(f"section {section} differs")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the start")
    parser.add_argument("--after", required=True, help="DEF of the change")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for layers and vias")
    parser.add_argument("--nets-out", required=True, help="TSV of the nets whose wires or pins changed")
    parser.add_argument("--layers-out", required=True, help="TSV of the shapes on each layer")
    parser.add_argument("--frozen-layers", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--keep-base", action="store_true", help="cells, pins, outline and tracks must not change")
    args = parser.parse_args()

    try:
        tech = read_tech(args.tech_lef)
        before = Layout(args.before, tech)
        after = Layout(args.after, tech)
    except (DefError, OSError, ValueError, IndexError, TypeError) as error:
        sys.exit(f"eco_layout_diff: {error}")
    changed, differing, counts = compare(before, after)
    header = f"# Generated by scripts/eco_layout_diff.py from {args.before} and {args.after}\n"

    with open(args.nets_out, "w") as out:
        out.write(header)
        out.write("net\tkind\tchange\tpins_before\tpins_after\tpins_changed\twires_changed\tlayers_before\tlayers_after\n")
        for row in changed:
            out.write("\t".join(str(value) for value in row) + "\n")

    layers = [layer for layer in before.order if any(key[0] == layer for key in counts) or layer in differing]
    with open(args.layers_out, "w") as out:
        out.write(header)
        columns = [f"{category}_{when}" for category in CATEGORIES for when in ("before", "after")]
        out.write("\t".join(["layer", "kind", *columns, "nets_changed", "differs"]) + "\n")
        for layer in layers:
            values = []
            for category in CATEGORIES:
                pair = counts.get((layer, category), [0, 0])
                if category == "fill":
                    pair = [sum(counts.get((layer, kind), [0, 0])[i] for kind in ("fill", "fill_via")) for i in (0, 1)]
                values += pair
            kind = "cut" if layer in before.cuts else "routing"
            out.write("\t".join([layer, kind, *map(str, values), str(len(differing.get(layer, ()))),
                                 "yes" if layer in differing else "no"]) + "\n")

    rerouted = [row for row in changed if row[6] == "yes"]
    print(f"{len(changed)} nets changed ({len(rerouted)} with new wires), layers that differ: "
          f"{' '.join(layer for layer in layers if layer in differing) or 'none'}")

    failures = []
    unknown = [layer for layer in args.frozen_layers if layer not in before.order]
    if unknown:
        failures.append(f"unknown frozen layers {' '.join(unknown)}")
    frozen = [layer for layer in args.frozen_layers if layer in differing]
    if frozen:
        failures.append(f"frozen layers differ: " + ", ".join(
            f"{layer} ({len(differing[layer])} nets, first {sorted(differing[layer])[0]})" for layer in frozen))
    if args.keep_base:
        failures += base_differences(before, after)
    if failures:
        sys.exit("eco_layout_diff: " + "; ".join(failures))


if __name__ == "__main__":
    main()
