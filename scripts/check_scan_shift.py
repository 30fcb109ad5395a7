#!/usr/bin/env python3
"""Shift known patterns through every scan chain of a srstx netlist."""

import argparse
import os
import random
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from cells import ROOT, CheckError, existing, make_settings, masters_used, read_liberty, read_netlist
from cells import simulator, timing_libraries, evaluate, write_models

CHAINS = 16
BENCH = ROOT / "scripts" / "check_scan_shift_tb.sv"
SIGNOFF_CONFIG = ROOT / "signoff" / "srstx.toml"

# Extra shift cycles beyond the longest traced chain, so that a chain a few
# flops longer in simulation than in the trace is still measured
MARGIN_CYCLES = 16


def macro_models():
    """Simulation models of the macros, as the sign-off configuration names them."""
    config = tomllib.loads(SIGNOFF_CONFIG.read_text())
    return {macro["name"]: [ROOT / path for path in macro.get("model", [])] for macro in config.get("macro", [])}


def repeater_kind(cell):
    """'buffer' or 'inverter' for a one-input, one-output repeater, else None."""
    if cell is None or cell.sequential or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    source = cell.inputs()[0]
    function = cell.functions.get(cell.outputs()[0], "").replace(" ", "").strip("()")
    if function == source:
        return "buffer"
    if function in (f"!{source}", f"!({source})"):
        return "inverter"
    return None


def scan_inverts(cell):
    """Whether the scan flop's output is the complement of SI in shift."""
    data = [pin for pin in cell.inputs() if pin not in ("SI", "SE") and pin not in cell.clock_pins]
    outputs = []
    for scan_in in (0, 1):
        states = {evaluate(cell.next_state, {"SE": 1, "SI": scan_in, **{pin: value for pin in data}})
                  for value in (0, 1)}
        if len(states) != 1 or len(cell.state) != 2:
            raise CheckError(f"cannot read the shift function of {cell.name}")
        state = states.pop()
        values = {cell.state[0]: state, cell.state[1]: 1 - state}
        outputs.append(evaluate(cell.functions[cell.outputs()[0]], values))
    if outputs == [0, 1]:
        return False
    if outputs == [1, 0]:
        return True
    raise CheckError(f"{cell.name} does not pass SI in shift")


class Connectivity:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.output_net = {}
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            for pin, nets in connections.items():
                direction = cell.pins.get(pin) if cell else None
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (name, pin)
                        self.output_net[name] = net
                    else:
                        self.loads[net].append((name, pin))
        self.input_ports = set()
        for port, (direction, bits) in netlist.ports.items():
            for bit in bits:
                if direction == "input":
                    self.input_ports.add(bit)
                else:
                    self.loads[bit].append(("PORT", bit))
        for left, right in netlist.aliases:
            for target, source in zip(left, right):
                self.loads[source].append(("ALIAS", target))
                self.driver[target] = ("ALIAS", source)

    def cell(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])

    def net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def is_scan_flop(self, instance):
        cell = self.cell(instance)
        return cell is not None and cell.sequential == "ff" and "SI" in cell.pins

    def scan_hops(self, net):
        """Scan inputs and scan_out bits that a net reaches through repeaters, with the parity on the way."""
        hops = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads[net]:
                if instance == "PORT":
                    if pin.startswith("scan_out["):
                        hops.append(("PORT", pin, parity))
                elif instance == "ALIAS":
                    queue.append((pin, parity))
                elif pin == "SI" and self.is_scan_flop(instance):
                    hops.append((instance, pin, parity))
                else:
                    kind = repeater_kind(self.cell(instance))
                    if kind:
                        queue.append((self.output_net.get(instance), parity ^ (kind == "inverter")))
        return hops

    def clock_port(self, instance):
        cell = self.cell(instance)
        net = self.net(instance, sorted(cell.clock_pins)[0]) if cell and cell.clock_pins else None
        for _ in range(256):
            if net is None:
                return None
            if net in self.input_ports:
                return net
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "ALIAS":
                net = source[1]
                continue
            cell = self.cell(source[0])
            if cell is not None and cell.clock_gate:
                net = self.net(source[0], sorted(cell.clock_pins)[0])
            elif repeater_kind(cell):
                net = self.net(source[0], cell.inputs()[0])
            else:
                return None
        return None


def trace(connectivity, spare_prefix):
    """Each chain from scan_in to scan_out: flops, parity, clock and any fault. Spare flops stay off the chains."""
    chains = []
    chained = set()
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "inverting": False, "clock": None, "fault": None, "complete": False}
        net = f"scan_in[{index}]"
        parity = 0
        if net not in connectivity.input_ports:
            chain["fault"] = f"no port {net}"
        while chain["fault"] is None:
            hops = connectivity.scan_hops(net)
            if len(hops) != 1:
                after = chain["flops"][-1] if chain["flops"] else net
                chain["fault"] = f"{len(hops)} scan loads after {after}"
                break
            target, _, hop_parity = hops[0]
            parity ^= hop_parity
            if target == "PORT":
                if hops[0][1] != f"scan_out[{index}]":
                    chain["fault"] = f"ends at {hops[0][1]}"
                chain["complete"] = chain["fault"] is None
                break
            if target in chained:
                chain["fault"] = f"{target} is on two chains or a loop"
                break
            chained.add(target)
            chain["flops"].append(target)
            parity ^= scan_inverts(connectivity.cell(target))
            net = connectivity.output_net.get(target)
        chain["inverting"] = bool(parity)
        clocks = {connectivity.clock_port(flop) for flop in chain["flops"]}
        if chain["flops"]:
            chain["clock"] = connectivity.clock_port(chain["flops"][0])
        if chain["fault"] is None and (len(clocks) != 1 or None in clocks):
            chain["fault"] = f"clocked by {sorted(map(str, clocks))}"
        chains.append(chain)
    flops = {name for name in connectivity.netlist.instances
             if connectivity.is_scan_flop(name) and not name.startswith(spare_prefix)}
    return chains, flops - chained


def marked_patterns():
    """Per chain: alternating bits, a walking one, a walking zero and random bits of its own."""
    marked = []
    for index in range(CHAINS):
        generator = random.Random(index + 1)
        bits = [1, 0] * 8
        bits += [0] * 8 + [1] + [0] * 8
        bits += [1] * 8 + [0] + [1] * 8
        bits += [generator.randint(0, 1) for _ in range(48)]
        marked.append(bits)
    return marked


def measure(samples, stimulus, marked_length, cycles):
    """Length and parity at which the stimulus comes out of a chain, or None."""
    text = "".join(samples)
    for inverting in (False, True):
        expected = "".join(str(bit ^ inverting) for bit in stimulus[:marked_length])
        position = text.find(expected)
        if position < 0:
            continue
        length = position + 1
        tail = "".join(str(bit ^ inverting) for bit in stimulus[:cycles - length + 1])
        return length, inverting, text[length - 1:] == tail
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="final or placed netlist with scan")
    parser.add_argument("--work", type=Path, help="folder for models, patterns and logs")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()
    work = (args.work or args.netlist.parent / "scan_shift").resolve()
    work.mkdir(parents=True, exist_ok=True)

    settings = make_settings(["SLOW_LIB_FILES", "DRIVER_LIB_FILES", "SPARE_PREFIX"])
    netlist = read_netlist(existing([args.netlist])[0])
    cells = read_liberty(timing_libraries(settings))
    connectivity = Connectivity(netlist, cells)

    # Trace
    chains, unchained = trace(connectivity, settings["SPARE_PREFIX"])
    faults = [f"chain {chain['index']}: {chain['fault']}" for chain in chains if chain["fault"]]
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, such as {sorted(unchained)[:3]}")
    lengths = [len(chain["flops"]) for chain in chains]

    # Models and patterns. Zeros follow the marked pattern to the end.
    masters = masters_used(netlist)
    models = macro_models()
    macros = [master for master in masters if master in models]
    physical = {master for master in masters if master not in cells
                and all(not connections for used, connections in netlist.instances.values() if used == master)}
    write_models(work / "cells.sv", [master for master in masters if master not in macros], cells, physical)
    macro_files = existing([path for master in macros for path in models[master]])

    marked = marked_patterns()
    marked_length = len(marked[0])
    cycles = max(lengths) + MARGIN_CYCLES + marked_length
    stimulus = [bits + [0] * (cycles + 1 - marked_length) for bits in marked]
    with open(work / "stimulus.txt", "w") as handle:
        for cycle in range(cycles + 1):
            handle.write("".join(str(stimulus[index][cycle]) for index in reversed(range(CHAINS))) + "\n")
    meas_mask = sum(1 << chain["index"] for chain in chains if chain["clock"] == "clk_meas")

    # Shift
    samples_file = work / "samples.txt"
    samples_file.unlink(missing_ok=True)
    command = simulator() + ["check_scan_shift_tb", str(work / "cells.sv"), *map(str, macro_files),
                             str(args.netlist.resolve()), str(BENCH),
                             f"+stimulus={work / 'stimulus.txt'}", f"+samples={samples_file}",
                             f"+cycles={cycles}", f"+meas_chains={meas_mask:04x}"]
    log = work / "simulation.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=args.timeout, env=dict(os.environ, SIM_THREADS=str(args.threads)))
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status != 0 or "SHIFT DONE" not in log.read_text():
        raise CheckError(f"simulation ended with {status}, see {log}")

    # Samples per chain, on its own clock
    recorded = {"core": [], "meas": []}
    for line in samples_file.read_text().splitlines():
        domain, _, bits = line.split()
        recorded[domain].append(bits)
    if any(len(rows) != cycles for rows in recorded.values()):
        raise CheckError(f"{samples_file} holds {[len(rows) for rows in recorded.values()]} rows, not {cycles}")

    print(f"{'chain':>5} {'clock':9} {'traced':>6} {'shifted':>7} {'inverting':>9}  result")
    for chain in chains:
        index = chain["index"]
        rows = recorded["meas" if meas_mask >> index & 1 else "core"]
        found = measure([row[CHAINS - 1 - index] for row in rows], stimulus[index], marked_length, cycles)
        traced = len(chain["flops"]) if chain["complete"] else None
        if found is None:
            result = "pattern not seen"
        else:
            length, inverting, intact = found
            if traced is None:
                result = f"trace failed ({chain['fault']})"
            elif length != traced:
                result = f"length differs from the trace by {length - traced}"
            elif inverting != chain["inverting"]:
                result = "parity differs from the trace"
            elif not intact:
                result = "bits lost after the pattern"
            else:
                result = "ok"
        if result != "ok" and not result.startswith("trace failed"):
            faults.append(f"chain {index}: {result}")
        print(f"{index:>5} {str(chain['clock']):9} {str(traced):>6} "
              f"{str(found[0]) if found else '-':>7} {str(found[1]) if found else '-':>9}  {result}")

    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"check_scan_shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{cycles} shift cycles, {args.netlist} {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_scan_shift: cannot run, {error}, FAIL")
        sys.exit(1)
