#!/usr/bin/env python3
"""Each SRAM macro's enable duty and power at the workload, from sign-off's power runs."""

import argparse
import re
import sys
from pathlib import Path

from cells import CheckError, existing, numbers
from timing_figures import table

# A macro draws its clock pin's energy on every edge it sees, so its power
# from the view is the share of cycles it is clocked times the full-rate
# figure, plus leakage (mW at 1,125 MHz, release 1.3's run r20).
FULL_RATE_MW = 3.026
LEAKAGE_MW = 0.129

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<pin>[^)]*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def unescape(name):
    return name.replace("\\", "")


def macros(power_path):
    """Macro instance: (cell, total power in mW), from sign-off's power by instance."""
    lines = existing([power_path])[0].read_text().splitlines()
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        raise CheckError(f"{power_path} does not start with the columns {', '.join(POWER_COLUMNS)}")
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(POWER_COLUMNS):
            raise CheckError(f"{power_path} line {number}: cannot read {line!r}")
        if fields[1].startswith("fakeram"):
            total_w = numbers([fields[5]], f"{power_path} line {number}", line)[0]
            found[unescape(fields[0])] = (fields[1], 1e3 * total_w)
    if not found:
        raise CheckError(f"{power_path} lists no macro")
    return found


def activity(path):
    """Pin: (toggle rate per s, share of time high), from sign-off's activity of the workload."""
    pins = {}
    for number, line in enumerate(existing([path])[0].read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("foreach ") and pins:
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise CheckError(f"{path} line {number}: cannot read {line[:120]!r}")
        pins[unescape(match["pin"])] = (float(match["rate"]), float(match["duty"]))
    return pins


def duty(pins, macro):
    """Share of the workload with the macro's request register high. Its flop has QN only."""
    wrapper = macro.rsplit(".", 1)[0]
    outputs = [pin for pin in pins if pin.startswith(f"{wrapper}.request_q") and pin.endswith(".QN")]
    if len(outputs) != 1:
        raise CheckError(f"{macro}: expected one request_q flop output in the activity, found {len(outputs)}")
    return 1.0 - pins[outputs[0]][1]


def clock_edges(pins, macro, workload_ns):
    """Rising edges at the macro's clock pin over the workload."""
    pin = f"{macro}.clk"
    if pin not in pins:
        raise CheckError(f"no activity at {pin}")
    return pins[pin][0] * workload_ns * 1e-9 / 2


def workload_ns(signoff_dir):
    log = existing([signoff_dir / "activity" / "run.log"])[0].read_text()
    match = re.search(r"^SIGNOFF reset \S+ (\S+)$", log, re.MULTILINE)
    if not match:
        raise CheckError(f"{signoff_dir}/activity/run.log gives no workload end")
    return float(match[1])


def read_run(signoff_dir):
    power = macros(signoff_dir / "power" / "instances.tsv")
    pins = activity(signoff_dir / "activity" / "activity.tcl")
    length = workload_ns(signoff_dir)
    return {macro: (cell, mw, duty(pins, macro), clock_edges(pins, macro, length)) for macro, (cell, mw) in power.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=Path, required=True, help="sign-off folder of the release before")
    parser.add_argument("--after", type=Path, required=True, help="sign-off folder of the new release")
    args = parser.parse_args()
    try:
        before, after = read_run(args.before), read_run(args.after)
    except CheckError as error:
        sys.exit(f"macro_power: {error}")
    if set(before) != set(after):
        sys.exit("macro_power: the two runs have different macros")

    rows = []
    totals = [0.0, 0.0, 0.0]
    for macro in sorted(after):
        cell, old_mw, old_duty, _ = before[macro]
        _, new_mw, new_duty, new_edges = after[macro]
        expected = new_duty * FULL_RATE_MW + LEAKAGE_MW
        totals = [totals[0] + old_mw, totals[1] + new_mw, totals[2] + expected]
        rows.append([macro, cell, f"{100 * old_duty:.2f}", f"{old_mw:.3f}", f"{100 * new_duty:.2f}",
                     f"{new_edges:.0f}", f"{new_mw:.3f}", f"{expected:.3f}"])
    rows.append(["All six", "", "", f"{totals[0]:.3f}", "", "", f"{totals[1]:.3f}", f"{totals[2]:.3f}"])
    header = ["Macro", "Cell", "Duty before %", "Power before mW", "Duty after %", "Clock edges after",
              "Power after mW", "Duty x 3.026 + 0.129 mW"]
    print(table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
