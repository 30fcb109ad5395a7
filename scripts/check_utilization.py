#!/usr/bin/env python3
"""Starting utilization of the srstx floorplan against the specification's 53%."""

import argparse
import re
import sys
from pathlib import Path

from cells import CheckError, def_components, existing, make_settings, read_lef_masters, read_netlist

UTILIZATION_PCT = 53.0

# The floorplan rounds the die height to OUTLINE_GRID (2.16 um), so the core
# can be 1.08 um off in height and 1.62 um in width. On a core of about
# 203 x 134 um that moves its area by up to 1.6%, or 0.9 points at 53%.
TOLERANCE_POINTS = 1.0

SCAN_INVERTER = "INVx1_ASAP7_75t_L"


def scan_twin(master):
    """Scan flop that replaces a flop, and whether it needs an inverter on D."""
    match = re.fullmatch(r"DFFHQNx([123])_ASAP7_75t_(\w+)", master)
    if match:
        return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", False
    match = re.fullmatch(r"DFFHQx4_ASAP7_75t_(\w+)", master)
    if match:
        return f"SDFHx4_ASAP7_75t_{match.group(1)}", True
    return None


def core_box(path):
    """Core of a DEF as its rows span it, in database units, and the units."""
    rows = []
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif words[0] == "COMPONENTS":
                break
    if not rows or units is None:
        raise CheckError(f"{path} has no rows or units")
    return rows, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="synthesized netlist that the floorplan read")
    parser.add_argument("--def", dest="def_file", required=True, type=Path,
                        help="DEF of any layout stage built from that netlist")
    args = parser.parse_args()

    settings = make_settings(["SC_LEF", "ADDITIONAL_LEFS", "CORE_UTILIZATION"])
    lef = read_lef_masters(existing(settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()))
    netlist_path, def_path = existing([args.netlist, args.def_file])

    def area(master):
        if master not in lef:
            raise CheckError(f"no LEF for {master}")
        width, height = lef[master]["size"]
        return width * height

    # Cells at synthesis, the scan flops that replace its flops, and macros
    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    flops = 0
    for master, _ in read_netlist(netlist_path).instances.values():
        if lef.get(master, {}).get("class", "").startswith("BLOCK"):
            macro_area += area(master)
            continue
        cell_area += area(master)
        twin = scan_twin(master)
        if twin:
            flops += 1
            scan_area += area(twin[0]) - area(master) + (area(SCAN_INVERTER) if twin[1] else 0.0)

    # Core from the layout's rows
    rows, units = core_box(def_path)
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        raise CheckError(f"{def_path} has fewer than two rows")
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[2] for row in rows)
    y1 = max(row[1] for row in rows) + row_height
    core_area = (x1 - x0) * (y1 - y0) / units / units
    layout_macro_area = sum(area(master) for master in def_components(def_path).values()
                            if lef.get(master, {}).get("class", "").startswith("BLOCK"))

    utilization = 100.0 * (cell_area + scan_area + macro_area) / core_area
    print(f"cells {cell_area:.1f} um2, scan {scan_area:.1f} um2 ({flops} flops), macros {macro_area:.1f} um2, "
          f"core {(x1 - x0) / units:.3f} x {(y1 - y0) / units:.3f} um = {core_area:.1f} um2")

    faults = []
    if float(settings["CORE_UTILIZATION"]) != UTILIZATION_PCT:
        faults.append(f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']}, not {UTILIZATION_PCT:.0f}")
    if abs(layout_macro_area - macro_area) > 0.01:
        faults.append(f"macros of the layout ({layout_macro_area:.1f} um2) differ from the netlist's")
    if abs(utilization - UTILIZATION_PCT) > TOLERANCE_POINTS:
        faults.append(f"starting utilization {utilization:.2f}% outside {UTILIZATION_PCT:.0f} +/- "
                      f"{TOLERANCE_POINTS} %")
    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"check_utilization: starting utilization {utilization:.2f}%, target {UTILIZATION_PCT:.0f}% "
          f"+/- {TOLERANCE_POINTS}, {netlist_path} on {def_path} {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_utilization: cannot run, {error}, FAIL")
        sys.exit(1)
