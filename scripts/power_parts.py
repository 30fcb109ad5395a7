#!/usr/bin/env python3
"""Power of srstx at the workload by part, from sign-off's own power analysis."""

import argparse
import json
import re
import tomllib
from collections import defaultdict
from pathlib import Path

from cells import ROOT, CheckError, existing
from clock_tree import ClockTree, read_design
from hold_buffers import HOLD_NAME, bare
from timing_figures import print_report, run_script, table

COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("Clock tree", "Registers", "Hold buffers", "Spare cells", "Other buffers and logic", "Macros")

# Spare cells, by the name prefix that the layout gives them
SPARE_NAME = re.compile(r"^spare_")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
SIGNOFF_CONFIG = ROOT / "signoff" / "srstx.toml"

# Float rounding over 450,000 rows, far below the printed digits
TOLERANCE_MW = 0.005


def part_of(tree, instance):
    design = tree.design
    if instance in tree.kind_of:
        return "Clock tree"
    if design.master(instance).startswith("fakeram"):
        return "Macros"
    if design.cells[design.master(instance)].sequential and not SPARE_NAME.match(bare(instance)):
        return "Registers"
    if SPARE_NAME.match(bare(instance)):
        return "Spare cells"
    if HOLD_NAME.match(bare(instance)):
        return "Hold buffers"
    return "Other buffers and logic"


def read_instances(path, tree):
    """Watts by part and column. Cells the netlist leaves out must be physical, with no timing view and no power."""
    design = tree.design
    instances = {bare(name): name for name in design.netlist.instances}
    sums = defaultdict(lambda: [0.0] * len(COLUMNS))
    seen = set()
    lines = existing([path])[0].read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", *COLUMNS]:
        raise CheckError(f"{path} does not start with the columns instance, cell, {', '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell, values = fields[0], fields[1], [float(field) for field in fields[2:]]
        except (IndexError, ValueError):
            raise CheckError(f"{path} line {number}: cannot read {line!r}") from None
        if len(values) != len(COLUMNS):
            raise CheckError(f"{path} line {number}: {len(fields)} fields")
        if name not in instances:
            if cell in design.cells or any(values):
                raise CheckError(f"{path} line {number}: {name} ({cell}) is not in the netlist")
            continue
        if design.master(instances[name]) != cell:
            master = design.master(instances[name])
            raise CheckError(f"{path} line {number}: {name} is a {cell}, the netlist has {master}")
        if name in seen:
            raise CheckError(f"{path} line {number}: {name} is listed twice")
        seen.add(name)
        part = sums[part_of(tree, instances[name])]
        for column, value in enumerate(values):
            part[column] += value
    missing = sorted(instances.keys() - seen)
    if missing:
        raise CheckError(f"{path} has no power for {len(missing)} instances of the netlist, such as {missing[0]}")
    return {part: [value * 1e3 for value in sums[part]] for part in PARTS}


def stated_macro_power(tree, config):
    """mW that sign-off adds to the macros, from power.macro_mw in its configuration and the file it includes."""
    settings = tomllib.loads(existing([config])[0].read_text())
    stated = {}
    if "include" in settings:
        included = existing([ROOT / settings["include"]])[0]
        stated |= tomllib.loads(included.read_text()).get("power", {}).get("macro_mw", {})
    stated |= settings.get("power", {}).get("macro_mw", {})
    macros = [name for name in tree.design.netlist.instances if part_of(tree, name) == "Macros"]
    unknown = sorted({tree.design.master(name) for name in macros} - stated.keys())
    if unknown:
        raise CheckError(f"{config}: power.macro_mw gives no figure for {', '.join(unknown)}")
    return sum(stated[tree.design.master(name)] for name in macros), len(macros)


def read_figures(report):
    data = json.loads(existing([report])[0].read_text())
    figures = data.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CheckError(f"{report} has no figure {', '.join(missing)}")
    items = data.get("checks", {}).get("power", {}).get("items", [])
    total = next((item["text"] for item in items if item.get("name") == "total"), "")
    run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    if not run:
        raise CheckError(f"{report}: cannot read the workload from the power check's total {total!r}")
    return figures, run.groups()


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", required=True, type=Path, help="BUILD/signoff/srstx")
    parser.add_argument("--netlist", required=True, type=Path, help="BUILD/layout/final.v")
    parser.add_argument("--config", type=Path, default=SIGNOFF_CONFIG, help="sign-off configuration of the build")
    args = parser.parse_args()

    figures, (run, mode, corner) = read_figures(args.signoff_dir / "report.json")
    tree = ClockTree(read_design(args.netlist))
    parts = read_instances(args.signoff_dir / "power" / "instances.tsv", tree)
    stated, macro_count = stated_macro_power(tree, args.config)

    # The table must be the analysis behind report.json
    columns = [sum(values[column] for values in parts.values()) for column in range(len(COLUMNS))]
    for column, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(columns[column] - figures[name]) > TOLERANCE_MW:
            raise CheckError(f"the power table sums to {columns[column]:.4f} mW {name.split('_')[0]}, "
                             f"report.json gives {name} {figures[name]:.4f}")
    if abs(columns[3] + stated - figures["power_mw"]) > TOLERANCE_MW:
        raise CheckError(f"the power table ({columns[3]:.4f} mW) and power.macro_mw ({stated:.4f} mW) do not add up "
                         f"to report.json's power_mw ({figures['power_mw']:.4f})")

    rows = [[part, *map(mw, parts[part])] for part in PARTS]
    rows.append(["Macros, stated power", "", "", "", mw(stated)])
    rows.append(["All", *map(mw, columns[:3]), mw(columns[3] + stated)])

    logic = parts["Hold buffers"][3] + parts["Other buffers and logic"][3]
    compared = [("power_mw", columns[3] + stated), ("internal_power_mw", columns[0]),
                ("switching_power_mw", columns[1]), ("leakage_power_mw", columns[2]),
                ("clock_power_mw", parts["Clock tree"][3]), ("sequential_power_mw", parts["Registers"][3]),
                ("combinational_power_mw", logic), ("macro_power_mw", parts["Macros"][3] + stated)]
    figure_rows = [[name, mw(figures[name]), mw(value), f"{round(value - figures[name], 3) + 0.0:+.3f}"]
                   for name, value in compared]

    print_report(
        f".. Generated by scripts/power_parts.py from {args.signoff_dir}",
        f"Power (mW) of the run {run} in mode {mode} at {corner}, from sign-off's analysis of every instance:",
        table(["Part", "Internal", "Switching", "Leakage", "Total"], rows),
        f"The instance table holds {columns[3]:.2f} mW. Its macro rows are what the macros' Liberty gives for the "
        f"workload's activity, internal power and leakage. Sign-off then adds the fixed power of its power.macro_mw "
        f"setting to each of the {macro_count} macros ({stated:.2f} mW in all) to reach power_mw and macro_power_mw, "
        f"and leaves that addition out of its internal, switching and leakage figures.",
        "Sign-off's figures in report.json beside the same sums of the table. Combinational is hold buffers "
        "with other buffers and logic, and macro includes the stated power:",
        table(["Figure", "report.json", "This table", "Difference"], figure_rows))
    return 0


if __name__ == "__main__":
    run_script(main, "power_parts", CheckError)
