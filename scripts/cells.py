"""Kit cells for the gate-level checks: settings, Liberty, netlists and simulation models."""

import gzip
import os
import re
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "flow" / "config.mk"
TOOLS_MAKE = ROOT / "tools" / "tools.mk"


class CheckError(Exception):
    """A check that cannot run: a missing file, setting, cell or tool."""


# Settings

def make_settings(names, makefiles=(CONFIG,), assignments=(), optional=()):
    """Variables as make expands them from the given makefiles. Optional ones may be empty."""
    names = list(names) + list(optional)
    rules = "".join(f"print-{name}:\n\t@echo '{name}=$({name})'\n" for name in names)
    command = ["make", "--no-print-directory", "-s"]
    for makefile in makefiles:
        command += ["-f", str(makefile)]
    command += ["-f", "-", *assignments, *(f"print-{name}" for name in names)]
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(command, input=rules, capture_output=True, text=True, cwd=ROOT, env=environment)
    if result.returncode != 0:
        raise CheckError(f"cannot read {', '.join(map(str, makefiles))}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    missing = [name for name in names if not settings.get(name) and name not in optional]
    if missing:
        raise CheckError(f"settings not set: {' '.join(missing)}")
    return settings


def existing(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise CheckError(f"missing file {' '.join(missing)}")
    return [Path(path) for path in paths]


def numbers(values, where, line):
    """Fields of a table's line as floats. A field that is no number fails the line."""
    try:
        return [float(value) for value in values]
    except ValueError:
        raise CheckError(f"{where}: cannot read {line!r}") from None


def timing_libraries(settings):
    return existing(settings["SLOW_LIB_FILES"].split() + settings["DRIVER_LIB_FILES"].split())


def simulator():
    """The simulator wrapper of tools/, which runs four-state simulation."""
    command = os.environ.get("SIMULATE", str(ROOT / "tools" / "simulate.sh"))
    if not Path(command.split()[0]).is_file():
        raise CheckError(f"no simulator wrapper at {command}")
    return command.split()


# Liberty

@dataclass
class Cell:
    name: str
    area: float = 0.0
    pins: dict = field(default_factory=dict)        # pin or bus name: direction
    functions: dict = field(default_factory=dict)   # output pin: Liberty expression
    clock_pins: set = field(default_factory=set)
    state: tuple = ()                               # variables of an ff or latch group
    next_state: str = ""
    sequential: str = ""                            # ff, latch, statetable or empty
    clock_gate: bool = False

    def inputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "output")


GROUP = re.compile(r"^\s*(\w+)\s*\((.*?)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    """Cells of the given Liberty files, with pins, functions and state."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        stack = []
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                opened = GROUP.match(line)
                if opened:
                    kind, name = opened.groups()
                    name = name.replace('"', "").strip()
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                        pin = name
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                        cell.sequential = kind
                        cell.state = tuple(part.strip() for part in name.split(","))
                    elif cell is not None and kind == "statetable" and len(stack) == 3:
                        cell.sequential = cell.sequential or "statetable"
                    depth_change = line.count("{") - 1 - line.count("}")
                else:
                    depth_change = line.count("{") - line.count("}")
                    attribute = ATTRIBUTE.match(line)
                    if attribute and cell is not None:
                        key, value = attribute.groups()
                        value = value.strip()
                        if len(stack) == 2:
                            if key == "area":
                                cell.area = float(value)
                            elif key == "clock_gating_integrated_cell":
                                cell.clock_gate = True
                        elif len(stack) == 3 and pin is not None and stack[-1] in ("pin", "bus"):
                            if key == "direction":
                                cell.pins[pin] = value
                            elif key == "function":
                                cell.functions[pin] = value
                            elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                                cell.clock_pins.add(pin)
                        elif len(stack) == 3 and stack[-1] in ("ff", "latch") and key in ("next_state", "data_in"):
                            cell.next_state = value
                for _ in range(depth_change, 0):
                    if not stack:
                        break
                    kind = stack.pop()
                    if len(stack) == 2 and kind in ("pin", "bus"):
                        pin = None
                    elif len(stack) == 1 and kind == "cell":
                        cell = None
                for _ in range(depth_change):
                    stack.append("")
    return cells


EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!*+^()&|]))")


def verilog_expression(text, names):
    """A Liberty function as a Verilog expression over the given names."""
    out = []
    position = 0
    previous_operand = False
    while position < len(text):
        if text[position:].isspace():
            break
        match = EXPRESSION_TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"cannot read the function '{text}'")
        name, constant, operator = match.groups()
        position = match.end()
        if name or constant:
            if previous_operand:
                raise CheckError(f"implicit AND in the function '{text}'")
            if name and name not in names:
                raise CheckError(f"the function '{text}' names {name}, not a pin or state")
            out.append(name if name else f"1'b{constant}")
            previous_operand = True
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(operator, operator))
            previous_operand = operator == ")"
    return " ".join(out)


def evaluate(text, values):
    """Value (0 or 1) of a Liberty function for the given pin values."""
    expression = verilog_expression(text, set(values))
    expression = expression.replace("1'b", "")
    return eval(expression, {"__builtins__": {}}, dict(values)) & 1


# Netlists

@dataclass
class Netlist:
    module: str
    ports: dict      # port name: (direction, list of bit names)
    instances: dict  # instance name: (master, {pin: [bit names]})
    aliases: list    # (left bits, right bits) of assign statements


NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, name, number, symbol in NETLIST_TOKEN.findall(text):
        if escaped:
            yield ("name", "\\" + escaped)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def read_netlist(path):
    """The single flat module of a netlist written by synthesis or the router."""
    stream = list(tokens(Path(path).read_text()))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise CheckError(f"{path}: expected {expected!r}, found {token[1]!r} at token {position}")
        position += 1
        return token[1]

    ranges = {}

    def bits(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def constant_bits(number):
        if "'" not in number:
            return [f"1'b{bit}" for bit in format(int(number), "032b")]
        width, value = number.lower().split("'")
        value = value.lstrip("s")
        base, digits = value[0], value[1:].replace("_", "")
        if base != "b":
            raise CheckError(f"{path}: constant {number} is not binary")
        digits = digits.rjust(int(width), "0")[-int(width):]
        return [f"1'b{bit}" for bit in digits]

    def expression():
        token = peek()
        if token[1] == "{":
            take("{")
            parts = []
            while True:
                parts += expression()
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return parts
        if token[0] == "number":
            return constant_bits(take())
        name = take()
        if peek()[1] == "[":
            take("[")
            msb = int(take())
            if peek()[1] == ":":
                take(":")
                lsb = int(take())
                take("]")
                return bits(name, msb, lsb)
            take("]")
            return [f"{name}[{msb}]"]
        if name in ranges:
            return bits(name, *ranges[name])
        return [name]

    def declared_range():
        if peek()[1] != "[":
            return None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    ports = {}
    instances = {}
    aliases = []
    module = None
    while peek()[0] != "end":
        word = take()
        if word == "module":
            if module is not None:
                raise CheckError(f"{path}: more than one module")
            module = take()
            while take() != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            span = declared_range()
            while True:
                name = take()
                if span:
                    ranges[name] = span
                if word != "wire":
                    ports[name] = (word, bits(name, *span) if span else [name])
                if take() == ";":
                    break
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            aliases.append((left, right))
        elif word == "endmodule":
            continue
        else:
            master = word
            if peek()[1] == "#":
                raise CheckError(f"{path}: parameters on instance of {master}")
            name = take()
            take("(")
            connections = {}
            while peek()[1] != ")":
                take(".")
                pin = take()
                take("(")
                connections[pin] = expression() if peek()[1] != ")" else []
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            instances[name] = (master, connections)
    if module is None:
        raise CheckError(f"{path}: no module")
    return Netlist(module, ports, instances, aliases)


def masters_used(netlist):
    return sorted({master for master, _ in netlist.instances.values()})


# Simulation models

CLOCK_TO_Q_NS = 0.01

# The flops take 10 ps from clock to output. With zero-delay cells the clock
# tree settles in delta cycles, so a flop with fewer buffers before it would
# otherwise change its output before a later flop has sampled it.
SCAN_FLOP = """module {name} (input CLK, input D, input SE, input SI, output QN);
  reg state;
  always @(posedge CLK) state <= #{delay} ~(SE ? SI : D);
  assign QN = state;
endmodule
"""

FLOP = """module {name} (input CLK, input D, output QN);
  reg state;
  always @(posedge CLK) state <= #{delay} ~D;
  assign QN = state;
endmodule
"""

# Latch open while the clock is low, as the kit's precontrol gate. An
# always_latch also runs once at time 0, so the gate sees scan_en from the
# first edge on.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

TEMPLATES = [
    (re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$"), SCAN_FLOP, {"CLK", "D", "SE", "SI", "QN"}),
    (re.compile(r"^DFFHQNx\d+_ASAP7_75t_\w+$"), FLOP, {"CLK", "D", "QN"}),
    (re.compile(r"^ICGx\w+_ASAP7_75t_\w+$"), CLOCK_GATE, {"CLK", "ENA", "SE", "GCLK"}),
]


def model(cell):
    for pattern, template, pins in TEMPLATES:
        if pattern.match(cell.name):
            if set(cell.inputs()) | set(cell.outputs()) != pins:
                raise CheckError(f"{cell.name} has pins {sorted(cell.pins)}, not those of its model")
            return template.format(name=cell.name, delay=CLOCK_TO_Q_NS)
    if cell.sequential or cell.clock_gate:
        raise CheckError(f"no model for the sequential cell {cell.name}")
    ports = [f"input {pin}" for pin in cell.inputs()] + [f"output {pin}" for pin in cell.outputs()]
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for pin in cell.outputs():
        if pin not in cell.functions:
            raise CheckError(f"{cell.name}/{pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(cell.functions[pin], set(cell.inputs()))};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def write_models(path, names, cells, physical=()):
    """Models of the named kit cells. Physical-only cells get an empty module."""
    text = [f"// Generated by scripts/cells.py from the kit's Liberty\n`timescale 1ns/100fs\n"]
    for name in sorted(names):
        if name in cells:
            text.append(model(cells[name]))
        elif name in physical:
            text.append(f"module {name} ();\nendmodule\n")
        else:
            raise CheckError(f"no Liberty for the cell {name}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(text))


# LEF

def read_lef_masters(paths):
    """Class and size (um) of every master in the given LEF files."""
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters


def def_components(path):
    """Master of every component of a DEF file."""
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    components[words[1]] = words[2]
    if not inside:
        raise CheckError(f"{path} has no COMPONENTS section")
    return components
