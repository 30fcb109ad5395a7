#!/usr/bin/env python3
"""The layout flow's hold slack at FF against sign-off's, by endpoint kind."""

import argparse
import math
import re
import statistics
from collections import defaultdict
from pathlib import Path

from cells import CheckError, existing, make_settings, read_liberty
from hold_buffers import HOLD_UNCERTAINTY_PS, KINDS, Design
from timing_figures import MODES, Facts, TimingError, print_report, run_script, split_paths, table

# Hold tables of the layout flow, with their column labels. Both are read
# before the ECO stage's hold repair, which still adds and moves cells.
FLOW_TABLES = {"repaired_hold_FF.tsv": "Global routes", "eco_extracted_hold_FF.tsv": "Before repair"}
FLOW_HEADER = "endpoint\tslack_ps"

# The timing stage reads the final layout after the last repair, so only
# its paths compare the flow's extraction with sign-off's on one layout.
# It reports the worst few paths of each clock, not every endpoint.
FINAL_REPORT = "timing_hold_FF.rpt"
FINAL_LABEL = "Final layout"
FLOW_LIMIT_PS = 30.0
LOW_SLACK_PS = 10.0
SAMPLES = 3


def flow_slacks(path):
    """Hold slack (ps) by endpoint of one of the flow's tables."""
    lines = existing([path])[0].read_text().splitlines()
    if not lines or lines[0] != FLOW_HEADER:
        raise CheckError(f"{path} does not begin with the header endpoint<TAB>slack_ps")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            slack = float(fields[1]) if len(fields) == 2 and fields[0] else math.nan
        except ValueError:
            slack = math.nan
        if not math.isfinite(slack):
            raise CheckError(f"{path}:{number}: cannot read {line!r}")

        # Sign-off writes flattened names without escapes
        endpoint = fields[0].replace("\\", "")
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def report_slacks(path):
    """Hold slack (ps) by endpoint pin of the paths in one of the flow's path reports."""
    slacks = {}
    for slack, block in split_paths(existing([path])[0]):
        arrival = next((index for index, line in enumerate(block) if line.strip().endswith("data arrival time")), None)
        pin = re.match(r"^.*\s[v^]\s+(\S+)\s+\((\S+)\)\s*$", block[arrival - 1]) if arrival else None
        if pin is None or "Path Type: min" not in block:
            raise CheckError(f"{path}: cannot read the hold path to {block[1].strip()}")
        for line in block:
            if line.strip().endswith("clock uncertainty") and abs(float(line.split()[0]) - HOLD_UNCERTAINTY_PS) > 0.01:
                raise CheckError(f"{path}: a clock uncertainty of {line.split()[0]}, not {HOLD_UNCERTAINTY_PS} ps, "
                                 f"so the report is not in ps or not of hold in mode func")
        endpoint = pin.group(1).replace("\\", "")
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def signoff_slacks(signoff_dir, mode):
    """Hold slack (ps) and whether it is an output port, by endpoint, at FF in one mode."""
    facts = Facts(signoff_dir / "timing" / mode / "FF" / "sta.tsv")
    slacks = {}
    for side, is_port, slack, endpoint, _ in facts.slacks:
        if side == "min":
            slack *= 1000
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, is_port)
    return slacks


def classify(design, endpoint, is_port):
    if is_port:
        if endpoint not in design.outputs:
            raise CheckError(f"sign-off's output port {endpoint} is not an output of the netlist")
        return "output port"
    instance, _, pin = endpoint.rpartition("/")
    for name in (instance, "\\" + instance):
        if name in design.netlist.instances:
            if pin.split("[", 1)[0] not in design.netlist.instances[name][1]:
                raise CheckError(f"the endpoint {endpoint} is not a connected pin of the netlist")
            return design.kind((name, pin))
    raise CheckError(f"the endpoint {endpoint} is not in the netlist")


def ps(value):
    return f"{value:+.1f}"


def absent(label):
    return "not reported" if label == FINAL_LABEL else f"above +{FLOW_LIMIT_PS:.0f}"


def comparison(flow, signoff, kind_of):
    """Flow minus sign-off by kind for each flow table, and the worst endpoints of each kind."""
    gaps = {label: defaultdict(list) for label in flow}
    for label, slacks in flow.items():
        missing = sorted(endpoint for endpoint in slacks if endpoint not in signoff)
        if missing:
            raise CheckError(f"endpoints of the {label.lower()} table without a hold slack in sign-off's func "
                             f"table: {len(missing)}, such as {missing[0]}")
        if not slacks:
            raise CheckError(f"the {label.lower()} table lists no endpoint, so there is nothing to compare")
        for endpoint, slack in slacks.items():
            gap = slack - signoff[endpoint][0]
            gaps[label][kind_of[endpoint]].append(gap)
            gaps[label]["all"].append(gap)

    rows = []
    for kind in KINDS + ["all"]:
        if not any(gaps[label][kind] for label in flow):
            continue
        row = [kind]
        for label in flow:
            values = gaps[label][kind]
            row += [len(values), ps(statistics.mean(values)), ps(max(values))] if values else [0, "", ""]
        rows.append(row)
    header = ["Kind"] + [f"{label} {column}" for label in flow for column in ("count", "mean", "largest")]

    compared = defaultdict(set)
    for slacks in flow.values():
        for endpoint in slacks:
            compared[kind_of[endpoint]].add(endpoint)
    samples = []
    for kind in KINDS:
        for endpoint in sorted(compared[kind], key=lambda endpoint: signoff[endpoint][0])[:SAMPLES]:
            samples.append([kind, endpoint]
                           + [ps(flow[label][endpoint]) if endpoint in flow[label] else absent(label)
                              for label in flow]
                           + [ps(signoff[endpoint][0])])
    sample_header = ["Kind", "Endpoint"] + list(flow) + ["Sign-off"]
    return table(header, rows), table(sample_header, samples)


def low_slack(signoff, kind_of):
    """Endpoints under the low-slack line and the worst slack, by mode and kind."""
    rows = []
    for kind in KINDS + ["all"]:
        row = [kind]
        for mode in MODES:
            slacks = [slack for endpoint, (slack, _) in signoff[mode].items()
                      if kind == "all" or kind_of[endpoint] == kind]
            row += [sum(slack < LOW_SLACK_PS for slack in slacks), ps(min(slacks)) if slacks else ""]
        if row[1:] != [0, ""] * len(MODES):
            rows.append(row)
    header = ["Kind"] + [f"{mode} {column}" for mode in MODES for column in (f"under +{LOW_SLACK_PS:.0f}", "worst")]
    return table(header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-dir", required=True, type=Path, help="BUILD/layout with final.v and the hold tables")
    parser.add_argument("--signoff-dir", required=True, type=Path, help="BUILD/signoff/srstx")
    args = parser.parse_args()

    netlist, *tables = existing([args.layout_dir / "final.v"] + [args.layout_dir / name for name in FLOW_TABLES])
    flow = {label: flow_slacks(path) for label, path in zip(FLOW_TABLES.values(), tables)}
    flow[FINAL_LABEL] = report_slacks(args.layout_dir / FINAL_REPORT)
    signoff = {mode: signoff_slacks(args.signoff_dir, mode) for mode in MODES}

    settings = make_settings(["SLOW_LIB_FILES", "DRIVER_LIB_FILES"])
    cells = read_liberty(existing(settings["SLOW_LIB_FILES"].split() + settings["DRIVER_LIB_FILES"].split()))
    design = Design(netlist, cells)
    kind_of = {}
    for slacks in signoff.values():
        for endpoint, (_, is_port) in slacks.items():
            if endpoint not in kind_of:
                kind_of[endpoint] = classify(design, endpoint, is_port)

    totals, samples = comparison(flow, signoff["func"], kind_of)
    print_report(
        f".. Generated by scripts/hold_estimate.py from {args.layout_dir} and {args.signoff_dir}",
        f"Hold slack at FF of the endpoints that the layout flow puts under +{FLOW_LIMIT_PS:.0f} ps, as the flow "
        "estimates it on global routes after that stage's hold repair and as it extracts it after detailed "
        "routing before the last hold repair, against sign-off in mode func. Both readings come before the "
        "last repair, so their gap to sign-off also holds what that repair changed. The final layout's column "
        "holds the paths that the "
        f"timing stage reports after every repair ({FINAL_REPORT}), the worst few of each clock, which compare "
        "the flow's extraction with sign-off's on the same layout. Flow minus sign-off (ps):",
        totals,
        f"Of the endpoints compared, the {SAMPLES} of each kind with the least slack by sign-off (ps):",
        samples,
        f"Hold endpoints at FF under +{LOW_SLACK_PS:.0f} ps by sign-off, and the worst slack (ps), by mode:",
        low_slack(signoff, kind_of))
    return 0


if __name__ == "__main__":
    run_script(main, "hold_estimate", CheckError, TimingError)
