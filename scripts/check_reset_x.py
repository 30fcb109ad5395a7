#!/usr/bin/env python3
"""Four-state reset of srstx: no control output may stay unknown after reset."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

from cells import ROOT, CheckError, existing, make_settings, masters_used, read_liberty, read_netlist
from cells import simulator, timing_libraries, write_models

BENCH = ROOT / "scripts" / "check_reset_x_tb.sv"
SIGNOFF_CONFIG = ROOT / "signoff" / "srstx.toml"
DESIGN = ROOT / "design.json"
KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_(?:L|SL|R))\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, help="gate-level netlist; the RTL of design.json by default")
    parser.add_argument("--work", type=Path, required=True, help="folder for models and logs")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    config = tomllib.loads(SIGNOFF_CONFIG.read_text())
    macro_models = {macro["name"]: [ROOT / path for path in macro.get("model", [])]
                    for macro in config.get("macro", [])}

    # Sources and the kit cells they use
    if args.netlist:
        netlist = read_netlist(existing([args.netlist])[0])
        used = masters_used(netlist)
        macros = [name for name in used if name in macro_models]
        kit = [name for name in used if name not in macro_models]
        physical = {name for name in kit
                    if all(not connections for master, connections in netlist.instances.values() if master == name)}
        sources = [args.netlist.resolve()]
        subject = str(args.netlist)
    else:
        design = json.loads(DESIGN.read_text())
        sources = existing([ROOT / path for path in design["files"]])
        kit = sorted({name for path in sources for name in KIT_CELL.findall(path.read_text())})
        macros = sorted(macro_models)
        physical = set()
        subject = "RTL"
    settings = make_settings(["SLOW_LIB_FILES", "DRIVER_LIB_FILES"])
    cells = read_liberty(timing_libraries(settings))
    write_models(work / "cells.sv", kit, cells, physical)
    macro_files = existing([path for name in macros for path in macro_models.get(name, [])])

    # Simulation from X
    command = simulator() + ["check_reset_x_tb", str(work / "cells.sv"), *map(str, macro_files),
                             *map(str, sources), str(BENCH)]
    log = work / "simulation.log"
    environment = dict(os.environ, SIM_THREADS=str(args.threads))
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=args.timeout, env=environment).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    text = log.read_text()
    done = re.search(r"RESET CHECK DONE (\d+) unknown samples", text)
    if done is None:
        raise CheckError(f"simulation ended with {status} before the end of the check, see {log}")

    # Unknown outputs, by name with the first time seen
    first = {}
    counts = {}
    for name, value, time in re.findall(r"UNKNOWN (\w+) = (\S+) at (\S+) ns", text):
        first.setdefault(name, (value, time))
        counts[name] = counts.get(name, 0) + 1
    released = re.search(r"resets released at .*", text)
    print(released.group(0) if released else "no reset release found")
    for name, (value, time) in first.items():
        print(f"FAIL {name} unknown in {counts[name]} samples, first {value} at {time} ns")
    passed = status == 0 and not first and int(done.group(1)) == 0
    verdict = "PASS" if passed else "FAIL"
    print(f"check_reset_x: cmd_ready, ifft_valid, ta_valid, scan_out over 64 clk_core cycles and "
          f"meas_ready over 32 clk_meas cycles after reset, {subject} {verdict}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_reset_x: cannot run, {error}, FAIL")
        sys.exit(1)
