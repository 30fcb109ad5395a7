#!/usr/bin/env python3
"""Hold at FF of the SRAM macro inputs of a final srstx layout, by the layout flow's timing and by sign-off."""

import argparse
import os
import statistics
import subprocess
from pathlib import Path

from cells import ROOT, CheckError, existing
from timing_figures import Facts, TimingError, print_report, run_script, table

SCRIPT = Path("scripts") / "macro_hold.tcl"
LAYOUT_FILES = ("9_finish.odb", "final.spef")
TIME_UNIT = "1ps"
PERIOD_TOLERANCE_PS = 0.05


def ps(value):
    return f"{round(value, 2) + 0.0:+.2f}"


def bare(name):
    return name.replace("\\", "")


def run_session(layout_dir, target, work, timeout):
    """The flow's hold slack (ps) of every macro input, and the clock periods of its constraints."""
    work.mkdir(parents=True, exist_ok=True)
    result = work / "macro_hold_FF.tsv"
    result.unlink(missing_ok=True)
    log = work / "macro_hold_FF.log"
    environment = dict(os.environ)
    environment.update({"TIMING_CORNER": "FF", "MACRO_HOLD_RESULT": str(result.resolve())})
    command = ["make", "--no-print-directory", target, f"SCRIPT={SCRIPT}", f"LAYOUT_DIR={layout_dir.resolve()}"]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"a time-out after {timeout} s"
    if status != 0 or not result.is_file():
        raise CheckError(f"the timing session ended with {status}, see {log}")
    return read_result(result)


def read_result(path):
    slacks = {}
    offsets = {}
    periods = {}
    units = None
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} does not end with its end row, so the session stopped early")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            if fields[0] == "units" and len(fields) == 2:
                units = fields[1]
            elif fields[0] == "clock" and len(fields) == 3:
                periods[fields[1]] = float(fields[2])
            elif fields[0] == "pin" and len(fields) == 6:
                slacks[bare(fields[1])] = float(fields[2])
                offsets[bare(fields[1])] = (bare(fields[3]), float(fields[5]) - float(fields[4]))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot read {line!r}") from None
    if units != TIME_UNIT:
        raise CheckError(f"{path}: the session's time unit is {units}, not {TIME_UNIT}")
    if not slacks:
        raise CheckError(f"{path} lists no macro input")
    return slacks, offsets, periods


def signoff_slacks(signoff_dir, flow):
    """Sign-off's hold slack (ps) at FF in mode func of the macro inputs that the flow lists."""
    facts = Facts(signoff_dir / "timing" / "func" / "FF" / "sta.tsv")
    macros = {pin.rpartition("/")[0] for pin in flow}
    slacks = {}
    for side, is_port, slack, endpoint, _ in facts.slacks:
        if side == "min" and not is_port and endpoint.rpartition("/")[0] in macros:
            slacks[endpoint] = min(slack * 1000, slacks.get(endpoint, slack * 1000))
    missing = sorted(set(flow) - set(slacks))
    if missing:
        raise CheckError(f"sign-off has no hold slack at FF for {len(missing)} macro inputs, such as {missing[0]}")
    unknown = sorted(set(slacks) - set(flow))
    if unknown:
        raise CheckError(f"the layout session has no hold check for {len(unknown)} macro inputs that sign-off "
                         f"times, such as {unknown[0]}")
    return slacks, facts.periods


def same_clocks(flow_periods, signoff_periods):
    """The session must time the layout with the constraints that sign-off read."""
    if not signoff_periods:
        raise CheckError("sign-off's timing output lists no clock")
    for clock, period_ns in signoff_periods.items():
        period = flow_periods.get(clock)
        if period is None:
            raise CheckError(f"the layout session has no clock {clock}")
        if abs(period - period_ns * 1000) > PERIOD_TOLERANCE_PS:
            raise CheckError(f"{clock} has a period of {period:.1f} ps in the layout session and "
                             f"{period_ns * 1000:.1f} ps at sign-off, so the two read other constraints")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-dir", required=True, type=Path, help="BUILD/layout with 9_finish.odb and final.spef")
    parser.add_argument("--signoff-dir", required=True, type=Path, help="sign-off's output folder of the same layout")
    parser.add_argument("--count", type=int, default=20, help="macro inputs in the table, the least slack first")
    parser.add_argument("--make-target", default="layout_script",
                        help="target that runs a script on the router with the product's settings "
                             "(grade_layout_script for the grade when run by hand)")
    parser.add_argument("--work", type=Path, default=Path("/tmp/macro_hold"), help="folder for the session")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the session")
    args = parser.parse_args()

    existing([args.layout_dir / name for name in LAYOUT_FILES])
    existing([args.signoff_dir / "timing" / "func" / "FF" / "sta.tsv"])
    flow, offsets, flow_periods = run_session(args.layout_dir, args.make_target, args.work, args.timeout)
    signoff, signoff_periods = signoff_slacks(args.signoff_dir, flow)
    same_clocks(flow_periods, signoff_periods)
    if args.count > len(flow):
        raise CheckError(f"{args.count} macro inputs asked for, and the layout has {len(flow)}")

    pins = sorted(flow, key=lambda pin: (min(flow[pin], signoff[pin]), pin))[:args.count]
    rows = [[pin, ps(flow[pin]), ps(signoff[pin]), ps(flow[pin] - signoff[pin])] for pin in pins]
    differences = [flow[pin] - signoff[pin] for pin in flow]
    worst_flow = min(flow, key=flow.get)
    worst_signoff = min(signoff, key=signoff.get)
    summary = (f"Over all {len(flow)} macro inputs the flow reads {ps(min(differences))} to {ps(max(differences))} "
               f"ps against sign-off, {ps(statistics.mean(differences))} ps on average. The least slack is "
               f"{ps(flow[worst_flow])} ps in the flow ({worst_flow}) and {ps(signoff[worst_signoff])} ps at "
               f"sign-off ({worst_signoff}).")

    by_macro = {}
    for pin, (_, offset) in offsets.items():
        by_macro.setdefault(pin.rpartition("/")[0], []).append(offset)
    offset_rows = [[macro, len(values), ps(min(values)), ps(max(values))] for macro, values in sorted(by_macro.items())]

    print_report(
        f".. Generated by scripts/macro_hold.py from {args.layout_dir} and {args.signoff_dir}",
        f"Hold slack at FF in mode func of the {args.count} SRAM macro inputs with the least slack, by the layout "
        "flow's timing of the final layout on its own extraction and by sign-off (ps):",
        table(["Macro input", "Flow", "Sign-off", "Flow - sign-off"], rows),
        summary,
        "Clock offset at FF of each macro against the registers that launch the worst hold path into its "
        "inputs, the macro's clock arrival less the register's, midway between early and late (ps):",
        table(["Macro", "Inputs", "Least offset", "Largest offset"], offset_rows))
    return 0


if __name__ == "__main__":
    run_script(main, "macro_hold", CheckError, TimingError)
