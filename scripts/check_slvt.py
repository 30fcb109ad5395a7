#!/usr/bin/env python3
"""SLVT share of the standard cells of a placed or final srstx layout."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from cells import CheckError, def_components, existing, make_settings, read_lef_masters, read_netlist
from timing_figures import table

# The specification allows SLVT for at most 32% of the cells.
SLVT_LIMIT_PCT = 32.0

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Fill, decap, tap and end-cap cells carry no logic. They are counted apart,
# and leaving them out raises the share, since none of them is SLVT.
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP", "ENDCAP", "CORE ANTENNACELL")

# Flops and latches, by the kit's cell names
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
UNIT = re.compile(r"^([^./]+)[./]")


def unit_of(name, top):
    """First level of an instance's name; the top's own cells count under the top."""
    match = UNIT.match(name.replace("\\", ""))
    return match.group(1) if match else top


def unit_table(instances, lef, top):
    """SLVT cells and SLVT registers by unit, as an RST table."""
    rows = {}
    for name, master in instances.items():
        suffix = VT_SUFFIX.search(master)
        kind = lef.get(master, {}).get("class", "")
        if not suffix or not kind.startswith("CORE") or kind in PHYSICAL_CLASSES:
            continue
        row = rows.setdefault(unit_of(name, top), Counter())
        row["cells"] += 1
        sequential = bool(SEQUENTIAL.match(master))
        row["registers"] += sequential
        if suffix.group(1) == "SL":
            row["slvt"] += 1
            row["slvt_registers"] += sequential
    total = Counter()
    for row in rows.values():
        total.update(row)
    header = ("Unit", "Cells", "SLVT", "Share", "Registers", "SLVT registers")
    lines = [(unit, row["cells"], row["slvt"], f"{100.0 * row['slvt'] / row['cells']:.1f}%", row["registers"],
              row["slvt_registers"]) for unit, row in sorted(rows.items())]
    if total["cells"]:
        lines.append(("total", total["cells"], total["slvt"], f"{100.0 * total['slvt'] / total['cells']:.1f}%",
                      total["registers"], total["slvt_registers"]))
    return table(header, lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", type=Path, help="placed or final DEF")
    source.add_argument("--netlist", type=Path, help="gate-level netlist")
    parser.add_argument("--top", default="srstx", help="unit of the top's own cells")
    args = parser.parse_args()

    settings = make_settings(["SC_LEF", "ADDITIONAL_LEFS"])
    lef = read_lef_masters(existing(settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()))
    if args.def_file:
        path = existing([args.def_file])[0]
        instances = def_components(path)
    else:
        path = existing([args.netlist])[0]
        instances = {name: master for name, (master, _) in read_netlist(path).instances.items()}
    masters = Counter(instances.values())

    by_vt = Counter()
    physical = Counter()
    macros = Counter()
    unknown = Counter()
    for master, count in masters.items():
        kind = lef.get(master, {}).get("class")
        suffix = VT_SUFFIX.search(master)
        if kind is None:
            unknown[master] += count
        elif kind.startswith("BLOCK"):
            macros[master] += count
        elif kind in PHYSICAL_CLASSES:
            physical[master] += count
        elif kind.startswith("CORE") and suffix:
            by_vt[VT_NAMES[suffix.group(1)]] += count
        else:
            unknown[master] += count

    cells = sum(by_vt.values())
    share = 100.0 * by_vt["SLVT"] / cells if cells else 0.0
    print(f"counted {cells} standard cells: " + ", ".join(f"{vt} {by_vt[vt]}" for vt in VT_NAMES.values()))
    print(f"not counted: {sum(physical.values())} fill, decap and tap cells "
          f"({', '.join(f'{name} {count}' for name, count in sorted(physical.items())) or 'none'}), "
          f"{sum(macros.values())} macros "
          f"({', '.join(f'{name} {count}' for name, count in sorted(macros.items())) or 'none'})")
    if physical and cells:
        print(f"SLVT share with fill, decap and tap cells counted: "
              f"{100.0 * by_vt['SLVT'] / (cells + sum(physical.values())):.1f}%")

    print()
    print(unit_table(instances, lef, args.top))
    print()

    faults = []
    if unknown:
        faults.append(f"{sum(unknown.values())} cells of unknown kind or threshold: "
                      + ", ".join(f"{name} {count}" for name, count in sorted(unknown.items())[:10]))
    if cells == 0:
        faults.append("no standard cells found")
    if share > SLVT_LIMIT_PCT:
        faults.append(f"SLVT share {share:.1f}% over {SLVT_LIMIT_PCT:.0f}%")
    for fault in faults:
        print(f"FAIL {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"check_slvt: SLVT {by_vt['SLVT']} of {cells} cells, {share:.1f}%, "
          f"limit {SLVT_LIMIT_PCT:.0f}%, {path} {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_slvt: cannot run, {error}, FAIL")
        sys.exit(1)
