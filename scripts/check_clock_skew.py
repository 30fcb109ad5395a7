#!/usr/bin/env python3
"""Skew and insertion delay of clk_core at the SS, TT and FF corners of a srstx layout with its clock tree."""

import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

from cells import ROOT, TOOLS_MAKE, CONFIG, CheckError, existing, make_settings

# Targets of the specification, in ps
MAX_SKEW_PS = 80.0

CORNERS = ("SS", "TT", "FF")
SCRIPT = ROOT / "scripts" / "check_clock_skew.tcl"
LAYOUT_SETTINGS = ["SLOW_LIB_FILES", "DRIVER_LIB_FILES", "SDC_FILE", "SET_RC_TCL", "TECH_LEF", "SC_LEF",
                   "ADDITIONAL_LEFS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]


def corner_libraries(settings, corner):
    """The slow corner's Liberty files moved to another corner. The macros have one view only."""
    files = []
    for path in settings["SLOW_LIB_FILES"].split() + settings["DRIVER_LIB_FILES"].split():
        name = Path(path).name
        if "_SS_" in name:
            path = str(Path(path).with_name(name.replace("_SS_", f"_{corner}_")))
        files.append(path)
    return existing(files)


def spef_file(pattern, corner):
    if not pattern:
        return ""
    return str(existing([pattern.format(corner=corner)])[0].resolve())


def run_corner(corner, args, settings, router, work):
    result = work / f"{corner}.txt"
    result.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update(settings)
    environment.update({
        "CHECK_DB": str(args.db.resolve()),
        "CHECK_LIBS": " ".join(map(str, corner_libraries(settings, corner))),
        "CHECK_SPEF": spef_file(args.spef, corner),
        "CHECK_RESULT": str(result),
        "NUM_CORES": str(args.threads),
    })
    log = work / f"{corner}.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run(router + [str(SCRIPT)], stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=environment, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    if status != 0 or not result.is_file():
        raise CheckError(f"timing at {corner} ended with {status}, see {log}")
    sinks = []
    for line in result.read_text().splitlines():
        fields = line.split()
        if len(fields) != 6:
            raise CheckError(f"unreadable line at {corner}: {line!r}")
        kind, arrival, early, late, depth, pin = fields
        sinks.append({"kind": kind, "arrival": float(arrival), "depth": int(depth), "pin": pin})
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, type=Path, help="database or DEF of a layout with its clock tree")
    parser.add_argument("--spef", help="extracted parasitics, with {corner} for SS, TT or FF in the path; "
                        "placement estimates without it")
    parser.add_argument("--work", type=Path, help="folder for logs and arrivals")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each corner")
    parser.add_argument("--early-sinks", default="", help="registers hung higher in the tree on purpose, as the "
                        "flow's list of name and levels; their offsets are reported apart, and the skew is given "
                        "without them as well")
    args = parser.parse_args()
    existing([args.db])
    work = (args.work or args.db.parent / "clock_skew").resolve()
    work.mkdir(parents=True, exist_ok=True)

    settings = make_settings(LAYOUT_SETTINGS, optional=["CTS_WIRE_LAYER"])
    router = make_settings(["LAYOUT_TOOL"], (CONFIG, TOOLS_MAKE), [f"THREADS={args.threads}"])["LAYOUT_TOOL"]
    router = shlex.split(router)

    early_names = args.early_sinks.split()[0::2]
    faults = []
    rows = []
    offsets = []
    for corner in CORNERS:
        sinks = run_corner(corner, args, settings, router, work)
        registers = [sink for sink in sinks if sink["kind"] == "register"]
        if not registers:
            faults.append(f"{corner}: no registers on clk_core")
            continue
        arrivals = [sink["arrival"] for sink in registers]
        mean = sum(arrivals) / len(arrivals)
        skew = max(arrivals) - min(arrivals)
        untreed = [sink for sink in registers if sink["depth"] < 1]
        depths = [sink["depth"] for sink in registers]
        rows.append((corner, len(registers), min(arrivals), mean, max(arrivals), skew, min(depths), max(depths)))
        others = [sink["arrival"] for sink in registers if sink["pin"].rsplit("/", 1)[0] not in early_names]
        for name in early_names:
            found = [sink for sink in registers if sink["pin"].rsplit("/", 1)[0] == name]
            if not found:
                faults.append(f"{corner}: early sink {name} is not a register of clk_core")
                continue
            offsets.append((corner, name, found[0]["arrival"] - mean, max(others) - min(others)))

        if untreed:
            faults.append(f"{corner}: {len(untreed)} registers have no buffer between clk_core and their clock pin "
                          f"(no clock tree), such as {untreed[0]['pin']}")
        if skew > MAX_SKEW_PS:
            early = min(registers, key=lambda sink: sink["arrival"])
            late = max(registers, key=lambda sink: sink["arrival"])
            faults.append(f"{corner}: skew {skew:.1f} ps over {MAX_SKEW_PS:.0f} ps, from {early['pin']} "
                          f"({early['arrival']:.1f}) to {late['pin']} ({late['arrival']:.1f})")

    print("corner  registers  insertion min / mean / max  skew  tree depth")
    for corner, count, low, mean, high, skew, shallow, deep in rows:
        print(f"{corner:6}  {count:>9}  {low:>9.1f} {mean:>6.1f} {high:>6.1f} ps  {skew:>4.1f}  {shallow:>4} to {deep}")
    for corner, name, offset, skew in offsets:
        print(f"{corner:6}  early sink {name} {offset:+.1f} ps from the mean; skew of the other registers {skew:.1f}")
    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    worst_skew = max((row[5] for row in rows), default=float("nan"))
    parasitics = "extracted" if args.spef else "placement estimates"
    print(f"check_clock_skew: clk_core skew up to {worst_skew:.1f} ps, limit {MAX_SKEW_PS:.0f}; "
          f"{parasitics}, {args.db} {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_clock_skew: cannot run, {error}, FAIL")
        sys.exit(1)
