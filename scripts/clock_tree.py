#!/usr/bin/env python3
"""Structure of the clock trees of a final srstx netlist, from the clock ports to the register and macro pins."""

import argparse
import statistics
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass
from pathlib import Path

from cells import CheckError, existing, make_settings, read_liberty
from hold_buffers import Design, bare
from timing_figures import table

CLOCKS = ("clk_core", "clk_meas")
LEAF_BINS = ((1, 4), (5, 8), (9, 12), (13, 16), (17, 20), (21, 24), (25, 10**6))


def inverts(design, instance):
    return list(design.cells[design.master(instance)].functions.values()) == ["!A"]


def read_design(netlist):
    settings = make_settings(["SLOW_LIB_FILES", "DRIVER_LIB_FILES"])
    cells = read_liberty(existing(settings["SLOW_LIB_FILES"].split() + settings["DRIVER_LIB_FILES"].split()))
    return Design(existing([netlist])[0], cells)


@dataclass
class Sink:
    clock: str
    leaf: str     # net on the clock pin
    driver: str   # instance or port that drives the leaf
    gate: str     # nearest clock gate above the pin, or empty
    buffers: int
    inverters: int
    gates: int


class ClockTree:
    """Every cell and pin that the clock ports reach through buffers, inverters and clock gates."""

    def __init__(self, design, clocks=CLOCKS):
        self.design = design
        self.clock_of = {}      # buffer, inverter or gate: clock
        self.kind_of = {}       # buffer, inverter or gate: its kind
        self.registers = {}     # instance: Sink
        self.macros = {}        # instance: Sink
        self.other_loads = []   # (clock, instance, pin) that the tree reaches but does not clock
        for clock in clocks:
            if design.netlist.ports.get(clock, ("",))[0] != "input":
                raise CheckError(f"the netlist has no input port {clock}")
            self.walk(clock)

    def kind(self, instance, pin):
        cell = self.design.cells[self.design.master(instance)]
        if self.design.passes(instance):
            return "inverter" if inverts(self.design, instance) else "buffer"
        if cell.clock_gate and pin in cell.clock_pins:
            return "gate"
        if pin in cell.clock_pins and self.design.master(instance).startswith("fakeram"):
            return "macro"
        if pin in cell.clock_pins and cell.sequential == "ff":
            return "register"
        return "other"

    def output(self, instance):
        cell = self.design.cells[self.design.master(instance)]
        nets = self.design.netlist.instances[instance][1].get(cell.outputs()[0]) if cell.outputs() else None
        if not nets:
            raise CheckError(f"the clock reaches {bare(instance)}, whose output is not connected")
        return nets[0]

    def walk(self, clock):
        stack = [(clock, clock, "", 0, 0, 0)]
        while stack:
            net, driver, gate, buffers, inverters, gates = stack.pop()
            if net in self.design.outputs:
                self.other_loads.append((clock, "port", net))
            for instance, pin in self.design.loads[net]:
                kind = self.kind(instance, pin)
                if kind in ("buffer", "inverter", "gate") and instance in self.clock_of:
                    raise CheckError(f"{bare(instance)} is reached by {self.clock_of[instance]} and {clock}")
                if kind == "buffer":
                    stack.append((self.output(instance), instance, gate, buffers + 1, inverters, gates))
                elif kind == "inverter":
                    stack.append((self.output(instance), instance, gate, buffers, inverters + 1, gates))
                elif kind == "gate":
                    stack.append((self.output(instance), instance, instance, buffers, inverters, gates + 1))
                elif kind in ("register", "macro"):
                    sinks = self.registers if kind == "register" else self.macros
                    sinks[instance] = Sink(clock, net, driver, gate, buffers, inverters, gates)
                else:
                    self.other_loads.append((clock, instance, pin))
                if kind in ("buffer", "inverter", "gate"):
                    self.clock_of[instance] = clock
                    self.kind_of[instance] = kind

    def cells(self, kind, clock=None):
        return sorted(name for name, found in self.kind_of.items()
                      if found == kind and (clock is None or self.clock_of[name] == clock))

    def macro_buffers(self):
        """Buffers whose loads include a macro clock pin."""
        return sorted({sink.driver for sink in self.macros.values() if self.kind_of.get(sink.driver) == "buffer"})


def spread(values):
    if not values:
        return "none"
    return f"{min(values)}, {statistics.mean(values):.2f}, {max(values)}"


def summary_rows(tree):
    rows = []
    registers = {clock: [sink for sink in tree.registers.values() if sink.clock == clock] for clock in CLOCKS}
    macros = {clock: [sink for sink in tree.macros.values() if sink.clock == clock] for clock in CLOCKS}

    def row(label, value):
        rows.append([label] + [value(clock) for clock in CLOCKS])

    leaves = {sink.driver for sink in tree.registers.values()}
    row("Clock buffers", lambda clock: len(tree.cells("buffer", clock)))
    row("Macro clock buffers", lambda clock: sum(1 for name in tree.macro_buffers() if tree.clock_of[name] == clock))
    row("Leaf buffers", lambda clock: sum(1 for name in tree.cells("buffer", clock) if name in leaves))
    row("Inverters", lambda clock: len(tree.cells("inverter", clock)))
    row("Clock gates", lambda clock: len(tree.cells("gate", clock)))
    row("Registers", lambda clock: len(registers[clock]))
    row("Macros", lambda clock: len(macros[clock]))
    row("Buffers to a register (min, mean, max)", lambda clock: spread([sink.buffers for sink in registers[clock]]))
    row("Gates to a register (min, mean, max)", lambda clock: spread([sink.gates for sink in registers[clock]]))
    row("Inverters to a register (min, mean, max)", lambda clock: spread([sink.inverters for sink in registers[clock]]))
    row("Buffers to a macro (min, mean, max)", lambda clock: spread([sink.buffers for sink in macros[clock]]))
    row("Registers under no gate", lambda clock: sum(1 for sink in registers[clock] if not sink.gate))
    return rows


def leaf_rows(tree):
    """Registers per leaf, by the kind of the leaf's driver."""
    per_leaf = defaultdict(Counter)
    for sink in tree.registers.values():
        per_leaf[sink.clock][sink.driver] += 1
    rows = []
    for clock in CLOCKS:
        by_kind = defaultdict(list)
        for driver, count in per_leaf[clock].items():
            by_kind[tree.kind_of.get(driver, "port")].append(count)
        for kind in ("buffer", "inverter", "gate", "port"):
            counts = by_kind[kind]
            if not counts:
                continue
            bins = [sum(1 for count in counts if low <= count <= high) for low, high in LEAF_BINS]
            rows.append([clock, kind, len(counts), sum(counts), f"{statistics.mean(counts):.1f}",
                         min(counts), max(counts), *bins])
    return rows


def cell_rows(tree):
    masters = {clock: Counter(tree.design.master(name) for kind in ("buffer", "inverter", "gate")
                              for name in tree.cells(kind, clock)) for clock in CLOCKS}
    names = sorted(set().union(*masters.values()))
    return [[name] + [masters[clock][name] or "" for clock in CLOCKS] + [sum(masters[clock][name] for clock in CLOCKS)]
            for name in names]


def macro_rows(tree):
    rows = []
    for buffer in tree.macro_buffers():
        net = tree.output(buffer)
        loads = [tree.kind(instance, pin) for instance, pin in tree.design.loads[net]]
        macros = sorted(bare(name) for name, sink in tree.macros.items() if sink.driver == buffer)
        source = tree.design.driver.get(tree.design.netlist.instances[buffer][1]["A"][0], ("port",))[0]
        rows.append([bare(buffer), tree.design.master(buffer), tree.clock_of[buffer], ", ".join(macros), bare(source),
                     loads.count("register"), len(loads) - loads.count("register") - loads.count("macro")])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="BUILD/layout/final.v")
    args = parser.parse_args()

    tree = ClockTree(read_design(args.netlist))
    if not tree.registers:
        raise CheckError("the clock ports reach no register")

    print(f".. Generated by scripts/clock_tree.py from {args.netlist}")
    print()
    print("Clock tree cells and sinks by clock. Levels count the cells from the clock port to the register's clock pin:")
    print()
    print(table(["Figure", *CLOCKS], summary_rows(tree)))
    print()
    print("Clock tree cells by master:")
    print()
    print(table(["Cell", *CLOCKS, "All"], cell_rows(tree)))
    print()
    print("Leaves by the kind of their driver. A leaf is the net on a register's clock pin, "
          "and the columns on the right count leaves by the registers they clock:")
    print()
    bins = [f"{low}-{high}" if high < 10**6 else f"{low}+" for low, high in LEAF_BINS]
    print(table(["Clock", "Driver", "Leaves", "Registers", "Mean", "Min", "Max", *bins], leaf_rows(tree)))
    print()
    print("Macro clock buffers, the cell that drives each, and the other loads on their nets:")
    print()
    print(table(["Buffer", "Cell", "Clock", "Macros", "Driven by", "Registers", "Other loads"], macro_rows(tree)))
    if tree.other_loads:
        print()
        shown = ", ".join(f"{bare(instance)}/{pin}" for _, instance, pin in tree.other_loads[:5])
        print(f"The clock trees also reach {len(tree.other_loads)} pins that they do not clock, such as {shown}.")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"clock_tree: {error}", file=sys.stderr)
        sys.exit(1)
