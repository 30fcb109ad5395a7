#!/usr/bin/env python3
"""Mean clock arrival of a drop-in product against release 1.0's, from sign-off's clocks figures."""

import argparse
import json
from pathlib import Path

from timing_figures import run_script, table

# Release 1.0's mean arrival at the registers in functional mode (run r09,
# ps). The chip balances its own tree against these, so a product that
# takes 1.2's place must stay within the window at every corner.
REFERENCE_PS = {
    "clk_core": {"SS": 262.9, "TT": 198.1, "FF": 161.5},
    "clk_meas": {"SS": 130.4, "TT": 93.8, "FF": 73.5},
}
WINDOW_PS = 5.0
MODE = "func"


class CheckError(Exception):
    pass


def arrivals(signoff_dir):
    """{(clock, corner): ps} from the clocks figures of sign-off's report."""
    path = Path(signoff_dir) / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the figures of {path}: {error}") from None
    found = {}
    for clock, corners in REFERENCE_PS.items():
        for corner in corners:
            name = f"clock_arrival_{clock}_{MODE}_{corner}_ns"
            value = figures.get(name)
            if not isinstance(value, (int, float)):
                raise CheckError(f"{path} has no figure {name}")
            found[clock, corner] = 1e3 * value
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", required=True, help="sign-off output folder of the product")
    parser.add_argument("--name", required=True, help="product name for the report")
    args = parser.parse_args()

    found = arrivals(args.signoff_dir)
    rows = []
    misses = []
    for (clock, corner), value in found.items():
        reference = REFERENCE_PS[clock][corner]
        difference = value - reference
        verdict = "pass" if abs(difference) <= WINDOW_PS else "FAIL"
        if verdict == "FAIL":
            misses.append(f"{clock} at {corner} {difference:+.2f} ps")
        rows.append([clock, corner, f"{reference:.1f}", f"{value:.2f}", f"{difference:+.2f}", verdict])

    print(f"Mean clock arrival of {args.name} in {MODE} mode against release 1.0's, window +/-{WINDOW_PS:g} ps:")
    print()
    print(table(["Clock", "Corner", "1.0 (ps)", "Found (ps)", "Difference", "Verdict"], rows))
    if misses:
        raise CheckError(f"{args.name} departs from 1.0's arrival by more than {WINDOW_PS:g} ps: {', '.join(misses)}")
    return 0


if __name__ == "__main__":
    run_script(main, "check_clock_arrival", CheckError)
