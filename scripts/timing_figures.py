#!/usr/bin/env python3
"""Worst slacks of srstx by clock and by interface, quoted from the sign-off command's timing output."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk_core", "clk_meas")

# Port prefixes of the interfaces, by mode. In functional mode and shift,
# scan_en and test_mode are held by case analysis, and shift holds the reset
# pins too. Capture holds only test_mode and times the rest at the tester's
# rate, scan_en and the reset pins against both clocks.
INTERFACES = {
    "func": ("cmd_", "ifft_", "ta_", "meas_", "rst_"),
    "shift": ("scan_",),
    "capture": ("scan_en", "rst_", "scan_in", "scan_out", "cmd_", "ifft_", "ta_", "meas_"),
}

# The functional constraints drop the hold checks from the reset pins, which
# are asynchronous to both clocks there.
UNTIMED_HOLD = {("func", "rst_")}

# Modes in which a port may be the worst start or end of no endpoint: in
# capture the test controls' paths take every input's endpoints. The table
# then says "not worst", and the endpoints' own worst slack bounds them.
LOOSE_MODES = {"capture"}

# Rows of sta.tsv that these tables do not use
OTHER_ROWS = {"call", "cell", "cell_arc", "loaded", "macro_pin", "nearest", "reference", "register", "width",
              "warning", "included", "pin_latency", "no_view", "unannotated", "derived", "pad", "diode"}

# The path reports print slacks to 0.1 ps, the table to 1 fs.
REPORT_TOLERANCE_NS = 0.00006


class TimingError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise TimingError(f"{where}: '{text}' is not a number") from None


class Facts:
    """The rows of one sta.tsv that the tables need."""

    def __init__(self, path):
        self.path = path
        self.slacks = []          # (side, is_port, slack ns, endpoint, startpoint)
        self.clock_of_instance = {}
        self.ports = {}           # name: (direction, constant, is_clock)
        self.delays = []          # (command, value ns, clock, min or max, port)
        self.periods = {}
        self.worst = {}
        if not path.is_file():
            raise TimingError(f"missing file {path}")
        lines = path.read_text().splitlines()
        if not lines or lines[-1] != "end":
            raise TimingError(f"{path} does not end with its end row, so it is cut short")
        for index, line in enumerate(lines[:-1], 1):
            self.read_row(line.split("\t"), f"{path}:{index}")
        for side in ("max", "min"):
            if side not in self.worst:
                raise TimingError(f"{path} has no worst {side} row")
            if not any(row[0] == side for row in self.slacks):
                raise TimingError(f"{path} has no {side} slack rows")

    def read_row(self, fields, where):
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise TimingError(f"{where}: cannot read the slack row {fields}")
            role = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}[fields[1]]
            if fields[2] not in role:
                raise TimingError(f"{where}: unexpected check '{fields[2]}' in a {fields[1]} row")
            self.slacks.append((fields[1], fields[3] == "1", number(fields[4], where), fields[5], fields[6]))
        elif kind == "sink":
            if len(fields) != 4:
                raise TimingError(f"{where}: cannot read the sink row {fields}")
            number(fields[3], where)
            instance = fields[2].rpartition("/")[0]
            known = self.clock_of_instance.setdefault(instance, fields[1])
            if known != fields[1]:
                raise TimingError(f"{where}: {instance} is clocked by both {known} and {fields[1]}")
        elif kind == "port":
            if len(fields) < 6 or fields[2] not in ("input", "output", "inout"):
                raise TimingError(f"{where}: cannot read the port row {fields}")
            self.ports[fields[1]] = (fields[2], fields[4] == "1", fields[5] == "1")
        elif kind == "sdc":
            if len(fields) < 2:
                raise TimingError(f"{where}: empty sdc row")
            if fields[1] in ("set_input_delay", "set_output_delay"):
                self.read_delay(fields, where)
        elif kind == "clock":
            if len(fields) < 3:
                raise TimingError(f"{where}: cannot read the clock row {fields}")
            self.periods[fields[1]] = number(fields[2], where)
        elif kind == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise TimingError(f"{where}: cannot read the worst row {fields}")
            self.worst[fields[1]] = number(fields[2], where)
        elif kind not in OTHER_ROWS:
            raise TimingError(f"{where}: unknown row kind '{kind}'")

    def read_delay(self, fields, where):
        words = fields[2:]
        try:
            value = number(words[0], where)
            clock = words[words.index("-clock") + 1]
        except (IndexError, ValueError):
            raise TimingError(f"{where}: cannot read the delay row {fields}") from None
        side = "max" if "-max" in words else "min" if "-min" in words else None
        targets = [word for word in words if word.startswith("ports:")]
        if side is None or not clock.startswith("clocks:") or len(targets) != 1:
            raise TimingError(f"{where}: cannot read the delay row {fields}")
        self.delays.append((fields[1], value, clock[len("clocks:"):], side, targets[0][len("ports:"):]))

    def port_clocks(self):
        clocks = defaultdict(set)
        for _, _, clock, _, port in self.delays:
            clocks[port].add(clock)
        return clocks

    def endpoint_clock(self, endpoint, startpoint, port_clocks):
        """The clock of an endpoint's own clock pin, else its startpoint's."""
        for pin in (endpoint, startpoint):
            if pin in port_clocks:
                if len(port_clocks[pin]) == 1:
                    return next(iter(port_clocks[pin]))
                continue
            instance = pin.rpartition("/")[0]
            if instance in self.clock_of_instance:
                return self.clock_of_instance[instance]
        if len(port_clocks.get(startpoint, ())) > 1:
            return "+".join(sorted(port_clocks[startpoint]))
        raise TimingError(f"{self.path}: no clock found for the endpoint {endpoint} (startpoint {startpoint})")


def read_build(signoff_dir):
    facts = {}
    for mode in MODES:
        for corner in CORNERS:
            facts[mode, corner] = Facts(signoff_dir / "timing" / mode / corner / "sta.tsv")
    return facts


def by_clock(facts):
    """Worst slack of each side at each clock, checked against the file's own worst row."""
    port_clocks = facts.port_clocks()
    worst = {}
    for side, _, slack, endpoint, startpoint in facts.slacks:
        clock = facts.endpoint_clock(endpoint, startpoint, port_clocks)
        key = (side, clock)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, endpoint)
    for side in ("max", "min"):
        found = min(value[0] for key, value in worst.items() if key[0] == side)
        if abs(found - facts.worst[side]) > 1e-6:
            raise TimingError(f"{facts.path}: worst {side} slack by clock is {found}, "
                              f"the file's worst row {facts.worst[side]}")
        for clock in CLOCKS:
            if (side, clock) not in worst:
                raise TimingError(f"{facts.path}: no {side} slack on {clock}")
    return worst


def by_interface(facts, prefix, untimed_hold=False, strict=True):
    """Budget and worst slacks of the timed ports of one prefix, by direction and clock. A port timed against
    several clocks with one budget goes by all of them."""
    timed = {name: entry for name, entry in facts.ports.items()
             if name.startswith(prefix) and not entry[1] and not entry[2]}
    if not timed:
        raise TimingError(f"{facts.path}: no timed port named {prefix}*")
    groups = {}
    budgets = defaultdict(set)
    for command, value, clock, side, port in facts.delays:
        if port not in timed:
            continue
        direction = timed[port][0]
        if (command == "set_input_delay") != (direction == "input"):
            raise TimingError(f"{facts.path}: {command} on the {direction} port {port}")
        budgets[port, side].add((clock, value))
    for port, (direction, _, _) in timed.items():
        for side in ("max", "min"):
            if not budgets[port, side]:
                raise TimingError(f"{facts.path}: port {port} has no {side} delay")
        clocks = {clock for clock, _ in budgets[port, "max"]}
        values = {side: {value for _, value in budgets[port, side]} for side in ("max", "min")}
        if clocks != {clock for clock, _ in budgets[port, "min"]} or any(len(values[side]) != 1 for side in values):
            raise TimingError(f"{facts.path}: port {port} has delays {sorted(budgets[port, 'max'])} and "
                              f"{sorted(budgets[port, 'min'])}, not one pair on each of its clocks")
        clock = "+".join(sorted(clocks))
        (high,), (low,) = values["max"], values["min"]
        group = groups.setdefault((direction, clock), {"ports": set(), "max": set(), "min": set(),
                                                       "slack": {}, "seen": defaultdict(set)})
        group["ports"].add(port)
        group["max"].add(high)
        group["min"].add(low)
    owner = {port: key for key, group in groups.items() for port in group["ports"]}
    for side, is_port, slack, endpoint, startpoint in facts.slacks:
        port = endpoint if is_port else startpoint
        if port not in owner:
            continue
        group = groups[owner[port]]
        group["seen"][side].add(port)
        if side not in group["slack"] or slack < group["slack"][side][0]:
            group["slack"][side] = (slack, endpoint if not is_port else startpoint)
    for (direction, clock), group in groups.items():
        for side in ("max", "min") if not untimed_hold else ("max",):
            if side not in group["slack"] and strict:
                raise TimingError(f"{facts.path}: no {side} slack on a path "
                                  f"{'from' if direction == 'input' else 'to'} the {prefix}* {direction}s")
    return groups


def ps(value_ns):
    return f"{value_ns * 1000:+.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def print_report(*blocks):
    """Prints the paragraphs and tables of a report with a blank line between them."""
    print("\n\n".join(blocks))


def run_script(main, name, *errors):
    """Exits with the status of main, or with 1 and the message of one of the errors that stops it."""
    try:
        sys.exit(main())
    except errors as error:
        print(f"{name}: {error}", file=sys.stderr)
        sys.exit(1)


def clock_table(facts):
    rows = []
    for mode in MODES:
        worst = {corner: by_clock(facts[mode, corner]) for corner in CORNERS}
        labels = [{clock for _, clock in worst[corner]} for corner in CORNERS]
        shared = sorted(set.intersection(*labels) - set(CLOCKS))
        for clock in CLOCKS + tuple(shared):
            row = [mode, clock]
            row += [ps(worst[corner]["max", clock][0]) for corner in ("SS", "TT")]
            row += [ps(worst[corner]["min", clock][0]) for corner in ("SS", "TT", "FF")]
            row.append(worst["SS"]["max", clock][1])
            row.append(worst["FF"]["min", clock][1])
            rows.append(row)
    header = ["Mode", "Clock", "Setup SS", "Setup TT", "Hold SS", "Hold TT", "Hold FF",
              "Worst setup endpoint at SS", "Worst hold endpoint at FF"]
    return table(header, rows)


def worst_of(group, side):
    return ps(group["slack"][side][0]) if side in group["slack"] else "not worst"


def interface_table(facts):
    rows = []
    for mode in MODES:
        for prefix in INTERFACES[mode]:
            untimed_hold = (mode, prefix) in UNTIMED_HOLD
            groups = {corner: by_interface(facts[mode, corner], prefix, untimed_hold, mode not in LOOSE_MODES)
                      for corner in ("SS", "FF")}
            for key in sorted(groups["SS"]):
                if key not in groups["FF"]:
                    raise TimingError(f"{mode}: the {prefix}* {key[0]}s on {key[1]} are timed at SS only")
                direction, clock = key
                group = groups["SS"][key]
                period = max((facts[mode, "SS"].periods.get(name) or 0) for name in clock.split("+"))
                if not period:
                    raise TimingError(f"{mode}: no period for {clock}")
                high = max(group["max"])
                low = min(group["min"])
                spread = "" if len(group["max"]) == 1 else f" to {min(group['max']) * 1000:.0f}"
                seen = groups["SS"][key]["seen"]["max"] & groups["FF"][key]["seen"]["max"]
                if not untimed_hold:
                    seen &= groups["SS"][key]["seen"]["min"] & groups["FF"][key]["seen"]["min"]
                hold = [worst_of(groups[corner][key], "min") if not untimed_hold else "false path"
                        for corner in ("SS", "FF")]
                rows.append([
                    mode, f"{prefix}*", direction, clock, f"{len(group['ports'])} ({len(seen)})",
                    f"{high * 1000:.0f}{spread}", f"{low * 1000:.0f}", f"{100 * high / period:.1f}%",
                    worst_of(groups["SS"][key], "max"), worst_of(groups["FF"][key], "max"),
                    *hold,
                ])
    header = ["Mode", "Ports", "Dir", "Clock", "Count (seen)", "Delay max", "Delay min", "Share",
              "Setup SS", "Setup FF", "Hold SS", "Hold FF"]
    return table(header, rows)


def untimed_ports(facts):
    notes = []
    for mode in MODES:
        ports = facts[mode, "SS"].ports
        held = sorted(name for name, entry in ports.items() if entry[1] and not entry[2])
        notes.append(f"In mode {mode}, held constant and not timed: {', '.join(held) if held else 'none'}.")
    return notes


# Worst paths, from the sign-off path reports

PATH_LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
SLACK_LINE = re.compile(r"^\s*([-\d.]+)\s+slack\s+\((MET|VIOLATED)\)")


def split_paths(path):
    if not path.is_file():
        raise TimingError(f"missing file {path}")
    blocks = []
    current = []
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:") and current:
            blocks.append(current)
            current = []
        current.append(line)
    if current:
        blocks.append(current)
    paths = []
    for block in blocks:
        slacks = [SLACK_LINE.match(line) for line in block]
        slacks = [match for match in slacks if match]
        if block[0].startswith("Startpoint:") and len(slacks) == 1:
            paths.append((float(slacks[0].group(1)), block))
    if not paths:
        raise TimingError(f"{path} holds no path")
    return paths


def field(block, name):
    for line in block:
        if line.startswith(name + ":"):
            return line.split(":", 1)[1].strip()
    raise TimingError(f"path report without a {name} line")


def describe_path(slack, block):
    """Depth and the report lines that carry the time of one path."""
    steps = []
    for index, line in enumerate(block):
        match = PATH_LINE.match(line)
        if match:
            steps.append((index, float(match.group(4)), match.group(7), match.group(8)))
    arrival = next((i for i, line in enumerate(block) if line.strip().endswith("data arrival time")), None)
    if arrival is None:
        raise TimingError("path report without a data arrival time")
    launch = [step for step in steps if step[0] < arrival]
    capture = [step for step in steps if step[0] > arrival]
    clock_pins = [position for position, step in enumerate(launch) if step[2].endswith("/CLK") or step[2].endswith("/clk")]
    start = clock_pins[-1] + 1 if clock_pins else 0
    data = launch[start:]
    if not data:
        raise TimingError("path report without a data path")
    logic = [step for step in data[1:-1] if not re.match(r"^(BUF|HB)", step[3])]
    buffers = [step for step in data[1:-1] if re.match(r"^(BUF|HB)", step[3])]
    holds = [step for step in buffers if re.match(r"^hold\d+/", step[2])]
    chosen = set()
    if clock_pins:
        chosen.add(launch[clock_pins[-1]][0])
    chosen.add(data[0][0])
    for step in sorted(data[1:-1], key=lambda step: -step[1])[:2]:
        chosen.add(step[0])
    chosen.add(data[-1][0])
    capture_clock = [step for step in capture if step[2].endswith("/CLK") or step[2].endswith("/clk")]
    if capture_clock:
        chosen.add(capture_clock[-1][0])
    for index, line in enumerate(block):
        text = line.strip()
        if any(text.endswith(label) for label in ("clock uncertainty", "clock reconvergence pessimism",
                                                  "library setup time", "library hold time", "slack (MET)",
                                                  "slack (VIOLATED)", "output external delay",
                                                  "input external delay")):
            chosen.add(index)
    excerpt = []
    previous = None
    for index in sorted(chosen):
        if previous is not None and index > previous + 1:
            excerpt.append("  ...")
        excerpt.append(block[index].rstrip())
        previous = index
    return {
        "start": field(block, "Startpoint"), "end": field(block, "Endpoint"), "group": field(block, "Path Group"),
        "slack": slack, "logic": len(logic), "buffers": len(buffers), "holds": len(holds), "excerpt": excerpt,
    }


def worst_paths(signoff_dir, facts):
    out = []
    for mode in MODES:
        for corner, side, report in (("SS", "max", "setup.rpt"), ("FF", "min", "hold.rpt")):
            path = signoff_dir / "timing" / mode / corner / report
            slack, block = min(split_paths(path), key=lambda entry: entry[0])
            expected = facts[mode, corner].worst[side]
            if abs(slack - expected) > REPORT_TOLERANCE_NS:
                raise TimingError(f"{path}: its worst path has {ps(slack)} ps but the worst {side} slack is "
                                  f"{ps(expected)} ps, so the worst path is not in the report")
            found = describe_path(slack, block)
            check = "setup" if side == "max" else "hold"
            out.append(f"{mode}, {check} at {corner}: slack {ps(expected)} ps (sign-off worst), group {found['group']}")
            out.append("")
            out.append(f"* from {found['start']}")
            out.append(f"* to {found['end']}")
            out.append(f"* {found['logic']} logic cells and {found['buffers']} buffers on the data path "
                       f"({found['holds']} of them hold buffers)")
            out.append("")
            out.append("::")
            out.append("")
            out.extend("  " + line for line in found["excerpt"])
            out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", required=True, type=Path, help="BUILD/signoff/srstx")
    parser.add_argument("--paths", action="store_true", help="also the worst setup and hold path of each mode")
    args = parser.parse_args()
    if not args.signoff_dir.is_dir():
        raise TimingError(f"no folder {args.signoff_dir}")

    facts = read_build(args.signoff_dir)
    print(f".. Generated by scripts/timing_figures.py from {args.signoff_dir}")
    print()
    print("Slack (ps) by the clock of the endpoint, over all path groups:")
    print()
    print(clock_table(facts))
    print()
    print("Port budgets (ps) and worst slack (ps) on paths from input ports and to output ports. "
          "Count (seen) gives the timed ports and how many of them are the worst startpoint or endpoint of "
          "some endpoint's path at both SS and FF:")
    print()
    print(interface_table(facts))
    print()
    for note in untimed_ports(facts):
        print(note)
    if args.paths:
        print()
        for line in worst_paths(args.signoff_dir, facts):
            print(line)
    return 0


if __name__ == "__main__":
    run_script(main, "timing_figures", TimingError)
