#!/usr/bin/env python3
"""Where the hold buffers of a final srstx netlist sit, and the hold checks that call for them."""

import argparse
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

from cells import ROOT, CheckError, existing, make_settings, read_liberty, read_netlist
from timing_figures import table

# Hold uncertainty of the constraints, which also shows the report is in ps
HOLD_UNCERTAINTY_PS = 8.0

HOLD_NAME = re.compile(r"^(hold\d+|(scan_en|rst_core_n|rst_meas_n)_root_delay\d*)$")

# Test controls whose trees are counted apart, by the kind of tree
TEST_TREES = {"scan_en": "scan_en tree", "rst_core_n": "reset tree", "rst_meas_n": "reset tree"}
BYPASS_NAME = re.compile(r"u_bypass$")
SCRIPT = ROOT / "scripts" / "hold_buffers.tcl"
OPENROAD = ["openroad", "-no_splash", "-exit"]
LAYOUT_SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "SDC_FILE", "SLOW_LIB_FILES", "DRIVER_LIB_FILES",
                   "FF_LIB_FILES", "FF_DRIVER_LIB_FILES"]

MACRO_PINS = {"addr_in": "SRAM address", "wd_in": "SRAM write data", "we_in": "SRAM write enable",
              "ce_in": "SRAM chip enable"}
FLOP_PINS = {"D": "register D", "SI": "scan SI", "SE": "scan SE"}
GATE_PINS = {"ENA": "clock-gate enable", "SE": "clock-gate test enable"}
KINDS = list(MACRO_PINS.values()) + list(FLOP_PINS.values()) + list(GATE_PINS.values()) + ["output port", "other"]
TREE_KINDS = sorted(set(TEST_TREES.values()))


def bare(name):
    return name[1:] if name.startswith("\\") else name


def unit_of(instance):
    name = bare(instance)
    return name.split(".", 1)[0] if "." in name else "top level"


class Design:
    """Drivers and loads of every net of the final netlist."""

    def __init__(self, netlist_path, cells):
        self.netlist = read_netlist(netlist_path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        missing = sorted({master for master, _ in self.netlist.instances.values() if master not in cells})
        if missing:
            raise CheckError(f"no Liberty for {', '.join(missing[:5])}")
        for instance, (master, connections) in self.netlist.instances.items():
            pins = cells[master].pins
            for pin, bits in connections.items():
                if pin not in pins:
                    raise CheckError(f"{instance} ({master}) has no pin {pin}")
                for position, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if pins[pin] == "output":
                        self.driver[bit] = (instance, name)
                    else:
                        self.loads[bit].append((instance, name))
        self.outputs = {bit for direction, bits in self.netlist.ports.values() if direction == "output"
                        for bit in bits}

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def passes(self, instance):
        """A buffer or inverter, which moves a value without changing which pin it ends on."""
        cell = self.cells[self.master(instance)]
        return len(cell.inputs()) == 1 and list(cell.functions.values()) in (["A"], ["!A"])

    def output_net(self, instance):
        connections = self.netlist.instances[instance][1]
        return connections["Y"][0]

    def ends(self, instance):
        """Pins that a buffer's value ends on, through further buffers and inverters."""
        found = []
        stack = [self.output_net(instance)]
        while stack:
            net = stack.pop()
            if net in self.outputs:
                found.append(("port", net))
            for load, pin in self.loads[net]:
                if self.passes(load):
                    stack.append(self.output_net(load))
                else:
                    found.append((load, pin))
        return found

    def kind(self, end):
        instance, pin = end
        if instance == "port":
            return "output port"
        cell = self.cells[self.master(instance)]
        base = pin.split("[", 1)[0]
        if self.master(instance).startswith("fakeram"):
            return MACRO_PINS.get(base, "other")
        if cell.clock_gate:
            return GATE_PINS.get(base, "other")
        if cell.sequential == "ff":
            return FLOP_PINS.get(base, "other")
        return "other"

    def hold_buffers_before(self, end):
        """Hold buffers between a pin and the cell or port that drives it."""
        instance, pin = end
        if instance == "port":
            net = pin
        else:
            connections = self.netlist.instances[instance][1]
            base, _, index = pin.partition("[")
            bits = connections[base]
            net = bits[len(bits) - 1 - int(index.rstrip("]"))] if index else bits[0]
        chain = []
        while net in self.driver:
            driver = self.driver[net][0]
            if not self.passes(driver):
                return chain, driver
            if HOLD_NAME.match(driver):
                chain.append(driver)
            net = self.netlist.instances[driver][1]["A"][0]
        return chain, "port"

    def tree_cells(self, port):
        """Buffers of a test control's tree, from its port through the reset bypass to its pins."""
        cells = set()
        stack = [bit for direction, bits in [self.netlist.ports[port]] for bit in bits]
        while stack:
            net = stack.pop()
            for load, pin in self.loads[net]:
                if load in cells:
                    continue
                if self.passes(load) or (BYPASS_NAME.search(bare(load)) and pin == "A2"):
                    cells.add(load)
                    stack.append(self.output_net(load))
        return cells

    def endpoints(self, kind):
        """Every connected pin of a kind, to count the share that has hold buffers."""
        count = 0
        for instance, (master, connections) in self.netlist.instances.items():
            for pin, bits in connections.items():
                for position in range(len(bits)):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if self.cells[master].pins[pin] == "input" and self.kind((instance, name)) == kind:
                        count += 1
        if kind == "output port":
            count = len(self.outputs)
        return count


def placement_tables(design):
    holds = sorted(name for name in design.netlist.instances if HOLD_NAME.match(name))
    if not holds:
        raise CheckError("the netlist has no hold buffers (no instance named hold<n>)")
    not_buffers = [name for name in holds if not design.passes(name) or "Y" not in design.netlist.instances[name][1]]
    if not_buffers:
        raise CheckError(f"{len(not_buffers)} hold instances are not buffers, such as {not_buffers[0]}")

    tree_of = {}
    for port, tree in TEST_TREES.items():
        for cell in design.tree_cells(port):
            tree_of[cell] = tree

    by_unit = defaultdict(Counter)
    by_kind = Counter()
    ends_of = {}
    masters = Counter(design.master(name) for name in holds)
    for name in holds:
        ends = design.ends(name)
        if not ends:
            raise CheckError(f"hold buffer {name} drives nothing")
        ends_of[name] = ends
        kinds = {design.kind(end) for end in ends}
        units = {"ports" if end[0] == "port" else unit_of(end[0]) for end in ends}
        if name in tree_of:
            kinds = {tree_of[name]}
        kind = kinds.pop() if len(kinds) == 1 else "several kinds"
        unit = units.pop() if len(units) == 1 else "several units"
        by_kind[kind] += 1
        by_unit[unit][kind] += 1

    chains = defaultdict(list)
    for end in {end for ends in ends_of.values() for end in ends}:
        chain, _ = design.hold_buffers_before(end)
        chains[design.kind(end)].append(len(chain))

    lines = [f"{len(holds)} hold buffers: " + ", ".join(f"{count} {master}" for master, count in masters.most_common()),
             ""]
    columns = [kind for kind in KINDS + TREE_KINDS + ["several kinds"] if by_kind[kind]]
    rows = []
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        rows.append([unit, sum(by_unit[unit].values())] + [by_unit[unit][kind] or "" for kind in columns])
    rows.append(["all", len(holds)] + [by_kind[kind] for kind in columns])
    lines.append("Hold buffers by the unit and the kind of the pins they end on. Those inside the trees of scan_en "
                 "and the reset pins, from the port to the pins, are counted by tree:")
    lines.append("")
    lines.append(table(["Unit", "Buffers"] + columns, rows))
    lines.append("")

    rows = []
    for kind in KINDS:
        if not chains[kind]:
            continue
        lengths = chains[kind]
        rows.append([kind, design.endpoints(kind), len(lengths), f"{statistics.mean(lengths):.2f}", max(lengths)])
    lines.append("Pins with hold buffers before them, and the buffers in series on the way to each:")
    lines.append("")
    lines.append(table(["Kind", "Pins in design", "Pins buffered", "Buffers in series, mean", "max"], rows))
    return lines, ends_of


# Hold checks at FF

STEP = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
ADJUST = re.compile(r"^\s*(?:([-\d.]+)\s+)?([-\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library hold time|"
                    r"data arrival time|slack \(MET\)|slack \(VIOLATED\))")


def signoff_hold(signoff_dir):
    """Sign-off's hold slack of every endpoint in functional mode at FF, in ps."""
    path = signoff_dir / "timing" / "func" / "FF" / "sta.tsv"
    slacks = {}
    for line in existing([path])[0].read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            if len(fields) != 7:
                raise CheckError(f"{path}: cannot read {line!r}")
            slacks[fields[5]] = float(fields[4]) * 1000
    if not slacks:
        raise CheckError(f"{path} has no hold slacks")
    return slacks


def choose_pins(design, ends_of, slacks, count):
    """The worst pin by sign-off slack of each SRAM input class of each macro, and a few registers."""
    buffered = defaultdict(list)
    for ends in ends_of.values():
        for end in ends:
            if end[0] != "port":
                buffered[design.kind(end)].append(f"{bare(end[0])}/{end[1]}")
    chosen = []
    for kind in MACRO_PINS.values():
        by_macro = defaultdict(list)
        for pin in set(buffered[kind]):
            if pin not in slacks:
                raise CheckError(f"sign-off lists no hold slack for {pin}")
            by_macro[pin.rpartition("/")[0]].append(pin)
        for macro in sorted(by_macro):
            chosen.append(min(by_macro[macro], key=lambda pin: slacks[pin]))
    for kind in ("register D", "scan SI"):
        pins = sorted(set(buffered[kind]), key=lambda pin: slacks.get(pin, float("inf")))
        chosen += pins[:count]
    worst_si = min((pin for pin in slacks if pin.endswith("/SI")), key=lambda pin: slacks[pin])
    if worst_si not in chosen:
        chosen.append(worst_si)
    return chosen


def run_checks(pins, layout_dir, settings, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    names = work / "pins.txt"
    names.write_text("\n".join(pins) + "\n")
    reports = work / "reports"
    for old in reports.glob("*.rpt"):
        old.unlink()
    environment = dict(os.environ)
    environment.update({name: settings[name] for name in LAYOUT_SETTINGS})
    environment.update({"TIMING_CORNER": "FF", "LAYOUT_DIR": str(layout_dir.resolve()), "NUM_CORES": str(threads),
                        "HOLD_PINS_FILE": str(names), "HOLD_REPORTS": str(reports)})
    log = work / "hold_FF.log"
    with open(log, "w") as handle:
        status = subprocess.run(OPENROAD + ["-threads", str(threads), str(SCRIPT)], stdout=handle,
                                stderr=subprocess.STDOUT, cwd=ROOT, env=environment).returncode
    if status != 0:
        raise CheckError(f"the hold session ended with {status}, see {log}")
    return reports


def read_checks(reports, pins):
    checks = {}
    for index, pin in enumerate(pins):
        report = reports / f"{index}.rpt"
        if not report.is_file():
            raise CheckError(f"no report {report} of the check of {pin}")
        checks[pin] = read_check(report.read_text().splitlines(), pin)
    return checks


def read_check(lines, pin):
    steps = []
    values = {}
    arrival_line = None
    start = next((line.split(":", 1)[1].split()[0] for line in lines if line.startswith("Startpoint:")), None)
    for index, line in enumerate(lines):
        adjust = ADJUST.match(line)
        if adjust:
            label = adjust.group(3)
            if label == "data arrival time" and arrival_line is None:
                arrival_line = index
            values.setdefault(label, float(adjust.group(1) or adjust.group(2)))
            continue
        step = STEP.match(line)
        if step:
            steps.append((index, float(step.group(1)), float(step.group(2)), step.group(4), step.group(5)))
    if start is None or arrival_line is None or "library hold time" not in values or not steps:
        raise CheckError(f"cannot read the hold check of {pin}")
    if abs(values.get("clock uncertainty", 0.0) - HOLD_UNCERTAINTY_PS) > 0.01:
        raise CheckError(f"the hold check of {pin} has an uncertainty of {values.get('clock uncertainty')}, "
                         f"not {HOLD_UNCERTAINTY_PS} ps, so the report is not in ps or not the functional mode")
    launch = [step for step in steps if step[0] < arrival_line]
    capture = [step for step in steps if step[0] > arrival_line]
    clock = [position for position, step in enumerate(launch) if step[3].rpartition("/")[2] in ("CLK", "clk")]
    if not clock or not capture:
        raise CheckError(f"the hold check of {pin} has no launch or capture clock pin")
    data = launch[clock[-1] + 1:]
    slack = next((value for label, value in values.items() if label.startswith("slack")), None)
    if slack is None:
        raise CheckError(f"the hold check of {pin} has no slack")
    holds = [step for step in data if HOLD_NAME.match(step[3].rpartition("/")[0])]
    return {
        "start": start, "slack": slack,
        "launch": launch[clock[-1]][2], "capture": capture[-1][2],
        "clock_to_output": data[0][1] if data else 0.0,
        "arrival": data[-1][2] if data else launch[clock[-1]][2],
        "holds": len(holds), "hold_delay": sum(step[1] for step in holds),
        "library": values["library hold time"], "uncertainty": values.get("clock uncertainty", 0.0),
        "pessimism": values.get("clock reconvergence pessimism", 0.0),
        "capture_pins": [step[3] for step in capture],
    }


def check_tables(checks, slacks, design):
    rows = []
    agreement = 0.0
    for pin, check in checks.items():
        signoff = slacks.get(pin)
        if signoff is None:
            raise CheckError(f"sign-off lists no hold slack for {pin}")
        agreement = max(agreement, abs(signoff - check["slack"]))
        skew = check["capture"] - check["launch"]
        # Delay the data must take after the launching clock pin, beyond
        # which the check is met: the capture edge and the requirement,
        # less the pessimism that the shared clock path gives back.
        need = skew + check["library"] + check["uncertainty"] + check["pessimism"]
        instance, _, name = pin.rpartition("/")
        kind = design.kind(("\\" + instance if "\\" + instance in design.netlist.instances else instance, name))
        rows.append([pin, kind, f"{check['launch']:.1f}", f"{check['capture']:.1f}", f"{skew:+.1f}",
                     f"{check['library']:.1f}", f"{check['uncertainty']:.1f}", f"{check['pessimism']:+.1f}",
                     f"{need:.1f}", f"{check['clock_to_output']:.1f}",
                     f"{check['holds']} ({check['hold_delay']:.1f})", f"{check['slack']:+.1f}", f"{signoff:+.1f}"])
    header = ["Endpoint", "Kind", "Launch clock", "Capture clock", "Capture - launch", "Library hold",
              "Uncertainty", "CRPR", "Needed", "Clock to output", "Hold buffers (delay)", "Slack", "Sign-off"]
    lines = ["Hold checks at FF in mode func (ps). Needed is the data delay after the launching clock pin "
             "at which the check is just met:", "", table(header, rows), "",
             f"The slacks agree with sign-off's within {agreement:.1f} ps."]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-dir", required=True, type=Path, help="BUILD/layout with final.v")
    parser.add_argument("--signoff-dir", type=Path, help="BUILD/signoff/srstx, to pick pins by sign-off's slack")
    parser.add_argument("--checks", action="store_true", help="read the hold checks of chosen pins at FF")
    parser.add_argument("--registers", type=int, default=3, help="register D and SI pins to check")
    parser.add_argument("--work", type=Path, default=Path("/tmp/hold_buffers"), help="folder for the session")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.checks and not args.signoff_dir:
        raise CheckError("--checks needs --signoff-dir")

    settings = make_settings(LAYOUT_SETTINGS)
    cells = read_liberty(existing(settings["SLOW_LIB_FILES"].split() + settings["DRIVER_LIB_FILES"].split()))
    netlist = existing([args.layout_dir / "final.v"])[0]
    design = Design(netlist, cells)

    print(f".. Generated by scripts/hold_buffers.py from {netlist}")
    print()
    lines, ends_of = placement_tables(design)
    print("\n".join(lines))
    if args.checks:
        existing([args.layout_dir / "final.def", args.layout_dir / "final_FF.spef"])
        slacks = signoff_hold(args.signoff_dir)
        pins = choose_pins(design, ends_of, slacks, args.registers)
        report = run_checks(pins, args.layout_dir, settings, args.work, args.threads)
        print()
        print("\n".join(check_tables(read_checks(report, pins), slacks, design)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"hold_buffers: {error}", file=sys.stderr)
        sys.exit(1)
