#!/usr/bin/env python3
"""Setup and hold of the endpoints that the srstx ECO changes, before and after, from sign-off's timing tables."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from timing_figures import TimingError, table

MODES = ("func", "shift", "capture")

# Setup is read at SS and hold at FF
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))

# The timer reports the enable of the kit's clock gate by the cell's own
# setup and hold arcs. An inferred gating check would come under the
# clock gating names, so both are read.
ROLES = {"max": ("setup", "clock gating setup"), "min": ("hold", "clock gating hold")}
OTHER_ROLES = {"max": ("output setup", "recovery"), "min": ("output hold", "removal")}

DEPTH = 8
TAPPED_RSRP = range(0, 12)
TAPPED_ID = range(4, 10)

# Entry word bits of the tapped port bits: RSRP in 31:20, id in 41:32
ENTRY_BITS = [20 + bit for bit in TAPPED_RSRP] + [32 + bit for bit in TAPPED_ID]

FLOP = r"(?:\$\S*)?"
GROUPS = [
    ("Entry clock-gate enables", re.compile(r"u_meas\.g_entry\[(\d+)\]\.u_entry_gate\.u_icg/ENA"), "end",
     {(str(entry),) for entry in range(DEPTH)}, "u_meas.g_entry[{}].u_entry_gate.u_icg/ENA"),
    ("write_pointer_q D", re.compile(r"u_meas\.write_pointer_q\[(\d+)\]" + FLOP + "/D"), "end",
     {(str(bit),) for bit in range(4)}, "u_meas.write_pointer_q[{}] D"),
    ("write_gray_q D", re.compile(r"u_meas\.write_gray_q\[(\d+)\]" + FLOP + "/D"), "end",
     {(str(bit),) for bit in range(4)}, "u_meas.write_gray_q[{}] D"),
    ("meas_ready D", re.compile(r"u_meas\.meas_ready()" + FLOP + "/D"), "end", {("",)}, "u_meas.meas_ready{} D"),
    ("Entry D of tapped bits", re.compile(r"u_meas\.g_entry\[(\d+)\]\.word_q\[(\d+)\]" + FLOP + "/D"), "end",
     {(str(entry), str(bit)) for entry in range(DEPTH) for bit in ENTRY_BITS}, "u_meas.g_entry[{}].word_q[{}] D"),
    # An SI pin is found by its startpoint, the tapped flop before it on
    # the chain, so the chain order needs no netlist
    ("SI after tapped flops", re.compile(r"u_meas\.(port_rsrp_q|port_id_q)\[(\d+)\]" + FLOP + r"/(?:QN|CLK)"), "start",
     {("port_rsrp_q", str(bit)) for bit in TAPPED_RSRP} | {("port_id_q", str(bit)) for bit in TAPPED_ID},
     "the SI after u_meas.{}[{}]"),
]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise TimingError(f"{where}: '{text}' is not a number") from None


def read_slacks(path, side):
    """Slack rows of one side of a sign-off timing table: [(role, slack ns, endpoint, startpoint)]."""
    if not path.is_file():
        raise TimingError(f"missing file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise TimingError(f"{path} does not end with its end row, so it is cut short")
    rows = []
    worst = None
    for index, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        where = f"{path}:{index}"
        if fields[0] == "worst" and fields[1:2] == [side]:
            worst = number(fields[2], where) if len(fields) == 3 else None
            if worst is None:
                raise TimingError(f"{where}: cannot read the worst row {fields}")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ROLES or fields[3] not in ("0", "1"):
            raise TimingError(f"{where}: cannot read the slack row {fields}")
        if fields[2] not in ROLES[fields[1]] + OTHER_ROLES[fields[1]]:
            raise TimingError(f"{where}: unknown check '{fields[2]}' in a {fields[1]} row")
        if fields[1] == side:
            rows.append((fields[2], number(fields[4], where), fields[5], fields[6]))
    if worst is None or not rows:
        raise TimingError(f"{path} has no {side} slack rows or no worst {side} row")
    return rows


def group_slacks(path, side):
    """Worst slack (ns) and endpoint of every expected member of each group in one table."""
    found = {name: {} for name, _, _, _, _ in GROUPS}
    for role, slack, endpoint, startpoint in read_slacks(path, side):
        for name, pattern, by, expected, _ in GROUPS:
            if by == "start" and not endpoint.endswith("/SI"):
                continue
            match = pattern.fullmatch(endpoint if by == "end" else startpoint)
            if match is None or match.groups() not in expected:
                continue
            if role not in ROLES[side]:
                raise TimingError(f"{path}: {endpoint} has a '{role}' check, which this table does not expect")
            key = match.groups()
            if key not in found[name] or slack < found[name][key][0]:
                found[name][key] = (slack, endpoint)
    for name, _, _, expected, label in GROUPS:
        missing = sorted(expected - set(found[name]))
        if missing:
            raise TimingError(f"{path}: {len(missing)} of the {len(expected)} endpoints of the group '{name}' "
                              f"have no {side} slack row, such as {label.format(*missing[0])}")
    return found


def worst(members):
    return min(members.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, type=Path, help="sign-off folder of the base release")
    parser.add_argument("--after", required=True, type=Path, help="sign-off folder of the ECO")
    args = parser.parse_args()
    for folder in (args.before, args.after):
        if not folder.is_dir():
            raise TimingError(f"no folder {folder}")

    rows = defaultdict(list)
    failures = []
    for check, corner, side in CHECKS:
        for mode in MODES:
            before = group_slacks(args.before / "timing" / mode / corner / "sta.tsv", side)
            after = group_slacks(args.after / "timing" / mode / corner / "sta.tsv", side)
            for name, _, _, expected, _ in GROUPS:
                old, _ = worst(before[name])
                new, endpoint = worst(after[name])
                rows[check].append([name, len(expected), mode, f"{old * 1000:+.1f}", f"{new * 1000:+.1f}",
                                    f"{(new - old) * 1000:+.1f}", endpoint])
                negative = sorted(end for slack, end in after[name].values() if slack < 0)
                if negative:
                    failures.append(f"{check} at {corner} in {mode}: {len(negative)} of the {len(expected)} "
                                    f"endpoints of '{name}' have negative slack after the change, worst {endpoint} "
                                    f"at {new * 1000:+.1f} ps")

    print(f".. Generated by scripts/eco_endpoints.py from {args.before} and {args.after}")
    print()
    print("Worst slack (ps) of the endpoints that the change reaches, by group, in the base release (before) and "
          "with the ECO (after). The SI group holds the scan input of the flop that follows each tapped port "
          "register on its chain.")
    header = ["Group", "Endpoints", "Mode", "Before", "After", "Change", "Worst endpoint after"]
    for check, corner, _ in CHECKS:
        print()
        print(f"{check.capitalize()} at {corner}:")
        print()
        print(table(header, rows[check]))
    if failures:
        print()
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        raise TimingError(f"negative slack after the change in {len(failures)} of the "
                          f"{len(GROUPS) * len(MODES) * len(CHECKS)} groups and checks")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TimingError as error:
        print(f"eco_endpoints: {error}", file=sys.stderr)
        sys.exit(1)
