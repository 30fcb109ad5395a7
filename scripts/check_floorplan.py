#!/usr/bin/env python3
"""Hold the placed srstx and the layout settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of the specification
UTILIZATION_PCT = 53
ASPECT = 1.5
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
CORE_CHAINS = 15
MEAS_CHAINS = 1

# The outline grid moves the starting utilization by up to 0.8 points, and
# placement repair adds cells on top, so the placed figure may lie a little
# below the target and up to this much above it.
UTILIZATION_BELOW = 1.5
UTILIZATION_ABOVE = 7.0

SETTINGS = [
    "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "CORE_UTILIZATION", "DIE_ASPECT",
    "DIE_AREA", "MACRO_HALO", "MACRO_CHANNEL", "MIN_ROUTING_LAYER",
    "MAX_ROUTING_LAYER", "IO_PLACER_V", "SCAN_CHAINS_CORE", "SCAN_CHAINS_MEAS",
    "SCAN_ASYNC_PORTS", "PIN_ORDER_FILE", "LAYOUT_DIR", "SPARE_PREFIX",
]

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|ASYNC)")
ORIENT_FLIPS_X = {"N": False, "FN": True, "S": True, "FS": False}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_settings(config):
    """Settings as make expands them from the configuration."""
    rules = "".join(f"print-{name}:\n\t@echo '{name}=$({name})'\n" for name in SETTINGS)
    command = ["make", "--no-print-directory", "-s", "-f", str(config), "-f", "-"]
    command += [f"print-{name}" for name in SETTINGS]
    result = subprocess.run(command, input=rules, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    return settings


def read_lef(paths):
    """Masters: size, class and pins (direction, rectangles of the first port layer)."""
    masters = {}
    layers = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        in_layer = None
        for raw in Path(path).read_text().splitlines():
            words = raw.split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and len(words) == 2:
                in_layer = words[1]
            elif in_layer and words[0] == "DIRECTION":
                layers[in_layer] = words[1]
            elif in_layer and words[0] == "END" and words[1:2] == [in_layer]:
                in_layer = None
            elif words[0] == "MACRO":
                master = {"name": words[1], "pins": {}, "class": "", "size": (0.0, 0.0)}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "", "rects": []}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in master["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                master = None
    return masters, layers


def def_statements(lines, start):
    """Statements of a DEF section from line index start, each as one string."""
    statement = []
    for index in range(start, len(lines)):
        line = lines[index].strip()
        if line.startswith("END "):
            break
        statement.append(line)
        if line.endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    lines = Path(path).read_text().splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "tracks": {}, "special": defaultdict(set), "supply_pins": defaultdict(set)}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step))
        elif words[0] == "TRACKS":
            design["tracks"][(words[8], words[1])] = (int(words[2]), int(words[6]))
        elif words[0] == "COMPONENTS":
            for statement in def_statements(lines, index + 1):
                match = re.match(r"- (\S+) (\S+)(.*)", statement)
                name, master, rest = match.groups()
                place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
                design["components"][name] = {
                    "master": master,
                    "status": place.group(1) if place else "UNPLACED",
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                    "orient": place.group(4) if place else None,
                }
        elif words[0] == "PINS":
            for statement in def_statements(lines, index + 1):
                name = statement.split()[1]
                layer = re.search(r"\+ LAYER (\S+)", statement)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
                use = re.search(r"\+ USE (\w+)", statement)
                if use and use.group(1) in ("POWER", "GROUND"):
                    for supply_layer in re.findall(r"\+ LAYER (\S+)", statement):
                        design["supply_pins"][name].add(supply_layer)
                    continue
                direction = re.search(r"\+ DIRECTION (\w+)", statement)
                design["pins"][name] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "layer": layer.group(1) if layer else None,
                    "x": int(place.group(2)) if place else None,
                    "y": int(place.group(3)) if place else None,
                }
        elif words[0] == "NETS":
            for statement in def_statements(lines, index + 1):
                name = statement.split()[1]
                body = statement.split("+", 1)[0]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body)
        elif words[0] == "SPECIALNETS":
            for statement in def_statements(lines, index + 1):
                name = statement.split()[1]
                for layer in re.findall(r"(?:NEW|ROUTED) (\S+) ", statement):
                    design["special"][name].add(layer)
        elif words[0] == "BLOCKAGES":
            for statement in def_statements(lines, index + 1):
                if "PLACEMENT" in statement:
                    box = [int(word) for word in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
                    design["blockages"].append(tuple(box[:4]))
    return design


def component_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def check_outline(design, masters, settings, failures):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    failures.check(abs(aspect - ASPECT) < 0.001, f"die aspect {aspect:.4f}, not {ASPECT}")
    failures.check(float(settings["DIE_ASPECT"]) == ASPECT, f"DIE_ASPECT is {settings['DIE_ASPECT']}")
    if settings["DIE_AREA"]:
        frozen = [round(float(value) * dbu) for value in settings["DIE_AREA"].split()]
        failures.check(tuple(frozen) == design["die"], f"die {design['die']} differs from DIE_AREA")

    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]))
    row_height = round(masters[next(iter(
        name for name, master in masters.items() if master["class"] == "CORE WELLTAP"))]["size"][1] * dbu)
    core = core[:3] + (core[3] + row_height,)

    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        if masters[component["master"]]["class"].startswith("BLOCK"):
            macro_area += width * height
        else:
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["CORE_UTILIZATION"])
    failures.check(target == UTILIZATION_PCT, f"CORE_UTILIZATION is {target}, not {UTILIZATION_PCT}")
    failures.check(target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
                   f"utilization {utilization:.1f}% outside {target - UTILIZATION_BELOW} to "
                   f"{target + UTILIZATION_ABOVE}%")
    print(f"outline {(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um, core "
          f"{(core[2] - core[0]) / dbu:.3f} x {(core[3] - core[1]) / dbu:.3f} um, "
          f"utilization {utilization:.1f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros)")
    return core


def macro_unit(name):
    for unit, prefix in (("schedule", "u_sched"), ("table", "u_table"), ("history", "u_tracker")):
        if re.match(prefix + r"[./]", name):
            return unit
    return None


def pin_centres(master, dbu):
    """Heights of the signal pin centres above the macro's origin, in database units."""
    return [round((rect[2] + rect[4]) / 2 * dbu) for pin in master["pins"].values()
            if pin["use"] not in ("POWER", "GROUND") for rect in pin["rects"]]


def pin_edge(master, orient):
    """Edge of the placed macro that holds its signal pins."""
    width = master["size"][0]
    xs = [rect[1] for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND")
          for rect in pin["rects"]]
    side = "west" if max(xs) < width / 2 else "east"
    if ORIENT_FLIPS_X.get(orient, False):
        side = "east" if side == "west" else "west"
    return side


def check_macros(design, masters, settings, core, failures):
    dbu = design["dbu"]
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    channel = round(float(settings["MACRO_CHANNEL"]) * dbu)
    macros = {name: component for name, component in design["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    failures.check(len(macros) == 6, f"{len(macros)} macros, not 6")

    m4_offset, m4_pitch = design["tracks"].get(("M4", "Y"), (0, 1))
    row = []
    for name, component in macros.items():
        box = component_box(component, masters, dbu)
        unit = macro_unit(name)
        failures.check(unit is not None, f"macro {name} belongs to no unit")
        failures.check(component["status"] in ("FIXED", "FIRM"), f"macro {name} is {component['status']}")
        failures.check(component["orient"] in ("N", "FN"), f"macro {name} turned {component['orient']}")
        failures.check(box[0] >= core[0] and box[2] <= core[2] and box[1] >= core[1],
                       f"macro {name} outside the core")
        failures.check(box[3] == core[3], f"macro {name} not flush with the core's north edge")
        failures.check(all((box[1] + centre - m4_offset) % m4_pitch == 0
                           for centre in pin_centres(masters[component["master"]], dbu)),
                       f"macro {name} pins off the M4 tracks")
        row.append((box[0], name, unit, box, pin_edge(masters[component["master"]], component["orient"])))
    row.sort()
    for first, second in zip(row, row[1:]):
        failures.check(first[3][2] <= second[3][0], f"macros {first[1]} and {second[1]} overlap")

    units = [item[2] for item in row]
    failures.check(units == ["schedule"] * 4 + ["table", "history"],
                   f"macro row west to east is {units}")
    if len(row) != 6:
        return row, []
    pairs = [row[0:2], row[2:4], row[4:6]]
    channels = []
    for west, east in pairs:
        failures.check(west[4] == "east" and east[4] == "west",
                       f"pair {west[1]}, {east[1]} does not face its channel")
        width = east[3][0] - west[3][2]
        failures.check(width == channel, f"channel of {west[1]} is {width / dbu} um, not {channel / dbu}")
        channels.append((west[3][2], max(west[3][1], east[3][1]), east[3][0], core[3]))
    gap = pairs[2][0][3][0] - pairs[1][1][3][2]
    failures.check(gap > 2 * channel, f"middle gap of {gap / dbu} um")

    # Keep-outs: no cell within a halo of a macro, some placement blockage in every channel
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        box = component_box(component, masters, dbu)
        for _, macro, _, macro_box, _ in row:
            if (box[0] < macro_box[2] + halo and box[2] > macro_box[0] - halo and
                    box[1] < macro_box[3] + halo and box[3] > macro_box[1] - halo):
                failures.check(False, f"cell {name} in the halo of {macro}")
    for channel_box in channels:
        covered = any(block[0] >= channel_box[0] and block[2] <= channel_box[2] and
                      block[1] >= channel_box[1] - halo for block in design["blockages"])
        failures.check(covered, f"no placement blockage in the channel at x {channel_box[0] / dbu}")
    for _, name, _, box, _ in row:
        print(f"macro {name} {design['components'][name]['master']} {design['components'][name]['orient']} "
              f"at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f})")
    return row, channels


def check_pins(design, settings, layers, row, failures):
    dbu = design["dbu"]
    order = defaultdict(list)
    for line in (ROOT / settings["PIN_ORDER_FILE"]).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            edge, name = line.split()
            order[edge].append(name)
    listed = {name for names in order.values() for name in names}
    failures.check(listed == set(design["pins"]),
                   f"ports and pin-order file differ: {sorted(listed ^ set(design['pins']))[:10]}")
    x0, y0, x1, y1 = design["die"]
    edge_y = {"south": y0, "north": y1}
    for edge, names in order.items():
        positions = []
        for name in names:
            pin = design["pins"].get(name)
            if pin is None or pin["x"] is None:
                failures.check(False, f"pin {name} not placed")
                continue
            failures.check(abs(pin["y"] - edge_y[edge]) <= dbu // 2, f"pin {name} not on the {edge} edge")
            failures.check(pin["layer"] == settings["IO_PLACER_V"] and layers.get(pin["layer"]) == "VERTICAL",
                           f"pin {name} on {pin['layer']}")
            positions.append(pin["x"])
        failures.check(positions == sorted(positions) and len(set(positions)) == len(positions),
                       f"{edge} pins out of order")
        if positions:
            print(f"{edge} edge: {len(names)} pins from x {min(positions) / dbu:.3f} "
                  f"to {max(positions) / dbu:.3f}")
    if len(row) == 6:
        gap = (row[3][3][2], row[4][3][0])
        for name in order["north"]:
            pin = design["pins"].get(name)
            if pin and pin["x"] is not None:
                failures.check(gap[0] <= pin["x"] <= gap[1], f"north pin {name} outside the middle gap")
        clock = design["pins"].get("clk_core")
        if clock and clock["x"] is not None:
            middle = (gap[0] + gap[1]) / 2
            failures.check(abs(clock["x"] - middle) <= 2 * dbu, "clk_core not in the middle of the gap")


def check_layers(design, settings, failures):
    failures.check(settings["MAX_ROUTING_LAYER"] == TOP_SIGNAL_LAYER,
                   f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}")
    failures.check(re.fullmatch(r"M[12]", settings["MIN_ROUTING_LAYER"]) is not None,
                   f"MIN_ROUTING_LAYER is {settings['MIN_ROUTING_LAYER']}")
    top = int(TOP_SIGNAL_LAYER[1:])
    for name, pin in design["pins"].items():
        if pin["layer"] and pin["layer"].startswith("M"):
            failures.check(int(pin["layer"][1:]) <= top, f"signal pin {name} on {pin['layer']}")
    for net in ("VDD", "VSS"):
        failures.check(design["supply_pins"].get(net) == {SUPPLY_LAYERS[-1]},
                       f"{net} pins on {sorted(design['supply_pins'].get(net, []))}, not {SUPPLY_LAYERS[-1]}")
        straps = design["special"].get(net, set())
        failures.check(set(SUPPLY_LAYERS) <= straps, f"{net} has no straps on {SUPPLY_LAYERS}")


def check_scan(design, masters, settings, failures):
    components = design["components"]
    driver = {}
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if design["pins"].get(pin) is not None:
                    if design["pins"][pin]["direction"] == "INPUT":
                        driver[net] = ("PIN", pin)
                    else:
                        loads[net].append(("PIN", pin))
                continue
            net_of[(instance, pin)] = net
            direction = masters[components[instance]["master"]]["pins"][pin]["direction"]
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def master_name(instance):
        return components[instance]["master"]

    # Spare flops stay off the chains and the scan_en tree until an ECO takes them
    def is_spare(instance):
        return instance.startswith(settings["SPARE_PREFIX"])

    def is_flop(instance):
        return instance != "PIN" and master_name(instance).startswith("SDFH") and not is_spare(instance)

    def is_repeater(instance):
        return instance != "PIN" and re.match(r"^(BUF|HB|INV)", master_name(instance)) is not None

    def inverts(instance):
        return master_name(instance).startswith("INV")

    def clock_port(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            cell = master_name(source[0])
            if cell.startswith("ICG"):
                net = net_of.get((source[0], "CLK"))
            elif re.match(r"^(BUF|INV|HB)", cell):
                net = net_of.get((source[0], "A"))
            else:
                return None
        return None

    flops = [name for name in components if is_flop(name)]
    plain = [name for name in components
             if SEQUENTIAL.match(master_name(name)) and not is_flop(name) and not is_spare(name)
             and not master_name(name).startswith("ICG")]
    failures.check(not plain, f"{len(plain)} registers without scan, such as {plain[:3]}")
    domain = {flop: clock_port(flop) for flop in flops}

    # Crossing endpoints, as the stitching script defines them
    crossing = set()
    for clock in ("clk_core", "clk_meas"):
        queue = [net_of.get((flop, "QN")) for flop in flops if domain[flop] == clock]
        if clock == "clk_core":
            queue += [net for (instance, pin), net in net_of.items()
                      if masters[master_name(instance)]["class"].startswith("BLOCK")
                      and masters[master_name(instance)]["pins"][pin]["direction"] == "OUTPUT"]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                if instance == "PIN":
                    continue
                cell = master_name(instance)
                if is_flop(instance):
                    if pin == "D" and domain[instance] != clock:
                        crossing.add(instance)
                elif not SEQUENTIAL.match(cell) and not masters[cell]["class"].startswith("BLOCK"):
                    for output, spec in masters[cell]["pins"].items():
                        if spec["direction"] == "OUTPUT":
                            queue.append(net_of.get((instance, output)))
    for port in settings["SCAN_ASYNC_PORTS"].split():
        queue = [net for net, source in driver.items() if source == ("PIN", port)]
        while queue:
            net = queue.pop()
            for instance, pin in loads[net]:
                if instance == "PIN":
                    continue
                if is_flop(instance) and pin == "D":
                    crossing.add(instance)
                elif re.match(r"^(BUF|INV)", master_name(instance)):
                    queue.append(net_of.get((instance, "Y")))

    def scan_hops(net):
        """Scan inputs and scan outputs that a net reaches through repeaters."""
        hops = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                if instance == "PIN" and pin.startswith("scan_out["):
                    hops.append(("PIN", pin))
                elif instance != "PIN" and pin == "SI":
                    hops.append((instance, pin))
                elif is_repeater(instance) and pin == "A":
                    queue.append(net_of.get((instance, "Y")))
        return hops

    # Trace each chain from scan_in to scan_out
    chained = set()
    lengths = defaultdict(list)
    chain_count = len([name for name in design["pins"] if name.startswith("scan_in[")])
    for index in range(chain_count):
        net = next((net for net, source in driver.items() if source == ("PIN", f"scan_in[{index}]")), None)
        chain = []
        end = None
        for _ in range(len(flops) + 1):
            hops = scan_hops(net)
            if len(hops) != 1:
                end = f"{len(hops)} scan loads after {chain[-1] if chain else 'the port'}"
                break
            if hops[0][0] == "PIN":
                end = hops[0][1]
                break
            chain.append(hops[0][0])
            net = net_of.get((hops[0][0], "QN"))
        if not failures.check(end == f"scan_out[{index}]", f"chain {index} ends at {end}, not scan_out[{index}]"):
            continue
        clocks = {domain[flop] for flop in chain}
        failures.check(len(clocks) == 1, f"chain {index} crosses clocks {sorted(clocks, key=str)}")
        failures.check(chain[-1] not in crossing, f"chain {index} ends on crossing endpoint {chain[-1]}")
        failures.check(not chained & set(chain), f"chain {index} shares flops with another chain")
        chained |= set(chain)
        lengths[next(iter(clocks))].append(len(chain))
    failures.check(chained == set(flops), f"{len(set(flops) - chained)} scan flops on no chain")
    failures.check(len(lengths["clk_core"]) == CORE_CHAINS and len(lengths["clk_meas"]) == MEAS_CHAINS,
                   f"chains by clock {dict((k, len(v)) for k, v in lengths.items())}")
    failures.check(int(settings["SCAN_CHAINS_CORE"]) == CORE_CHAINS and
                   int(settings["SCAN_CHAINS_MEAS"]) == MEAS_CHAINS, "scan chain settings")
    if lengths["clk_core"]:
        failures.check(max(lengths["clk_core"]) - min(lengths["clk_core"]) <= 1,
                       f"clk_core chains unbalanced: {sorted(lengths['clk_core'])}")

    # scan_en reaches every SE through buffers, or inverters in pairs
    reached = set()
    inverted = set()
    queue = [(net, False) for net, source in driver.items() if source == ("PIN", "scan_en")]
    buffers = 0
    while queue:
        net, parity = queue.pop()
        for instance, pin in loads[net]:
            if instance == "PIN":
                continue
            if is_repeater(instance):
                buffers += 1
                queue.append((net_of.get((instance, "Y")), parity ^ inverts(instance)))
            elif pin == "SE":
                (inverted if parity else reached).add(instance)
    failures.check(not inverted, f"{len(inverted)} SE pins see scan_en inverted")
    enables = {instance for (instance, pin) in net_of if pin == "SE" and not is_spare(instance)}
    failures.check(enables and reached == enables,
                   f"{len(enables - reached)} SE pins not on the scan_en tree")
    failures.check(buffers > 0, "scan_en has no buffer tree")
    print(f"scan: {len(flops)} flops, chains on clk_core {sorted(set(lengths['clk_core']))} long, "
          f"on clk_meas {lengths['clk_meas']}, {len(crossing)} crossing endpoints, "
          f"scan_en through {buffers} buffers to {len(reached)} pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default=ROOT / "flow" / "config.mk", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="placed DEF; default 5_place.def in LAYOUT_DIR")
    args = parser.parse_args()

    settings = read_settings(args.config)
    def_file = args.def_file or ROOT / settings["LAYOUT_DIR"] / "5_place.def"
    if not def_file.is_file():
        sys.exit(f"check_floorplan: FAIL, no placed DEF at {def_file}")
    lefs = [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()
    missing = [lef for lef in lefs if not os.path.isfile(lef)]
    if missing:
        sys.exit(f"check_floorplan: FAIL, missing LEF {missing}")
    masters, layers = read_lef(lefs)
    design = read_def(def_file)

    failures = Failures()
    unplaced = [name for name, component in design["components"].items() if component["x"] is None]
    failures.check(not unplaced, f"{len(unplaced)} cells unplaced, such as {unplaced[:3]}")
    core = check_outline(design, masters, settings, failures)
    row, _ = check_macros(design, masters, settings, core, failures)
    check_pins(design, settings, layers, row, failures)
    check_layers(design, settings, failures)
    check_scan(design, masters, settings, failures)

    for item in failures.items[:50]:
        print(f"FAIL {item}")
    if len(failures.items) > 50:
        print(f"... and {len(failures.items) - 50} more")
    print(f"check_floorplan: {'FAIL' if failures.items else 'PASS'} ({def_file})")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
