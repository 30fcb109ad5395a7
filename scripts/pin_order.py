#!/usr/bin/env python3
"""Write the pin-order file of srstx from the port table of the interface specification."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# South edge, west to east, in the TX front end's order. The IFFT data bus
# goes bin by bin, each bin as I (bits 32b to 32b+15) then Q (32b+16 to 32b+31).
SOUTH = [
    "cmd_valid", "cmd_data", "cmd_ready",
    "ifft_valid", "ifft_ready", "ifft_start_bin",
    "ifft_data",
    "meas_valid", "meas_data", "meas_ready", "clk_meas", "rst_meas_n",
]

# North edge, west to east. The core clock and reset sit in the middle of the
# group, with chains 0 to 11 to the west and the timing advance and chains
# 12 to 15 to the east.
NORTH_CHAINS_WEST = 12


def read_ports(spec):
    """Return {port: width} from the Ports table of the specification."""
    ports = {}
    in_table = False
    for line in spec.read_text().splitlines():
        if line.startswith("Ports"):
            in_table = True
            continue
        if in_table and line.startswith("Command stream"):
            break
        match = re.match(r"``(\w+)``\s+(in|out)\s+(\d+)\s", line)
        if in_table and match:
            ports[match.group(1)] = int(match.group(3))
    if not ports:
        sys.exit(f"pin_order: no port table found in {spec}")
    return ports


def bits(name, ports):
    width = ports[name]
    if width == 1:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def scan_pair(chain):
    return [f"scan_in[{chain}]", f"scan_out[{chain}]"]


def north_order(ports):
    chains = ports["scan_in"]
    order = []
    for chain in range(NORTH_CHAINS_WEST):
        order += scan_pair(chain)
    order += ["scan_en", "test_mode", "clk_core", "rst_core_n", "ta_valid"]
    order += bits("ta_offset", ports)
    for chain in range(NORTH_CHAINS_WEST, chains):
        order += scan_pair(chain)
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", default=ROOT / "doc" / "interface.rst", type=Path)
    parser.add_argument("--output", default=ROOT / "flow" / "srstx.pins", type=Path)
    args = parser.parse_args()

    ports = read_ports(args.spec)
    south = [bit for name in SOUTH for bit in bits(name, ports)]
    north = north_order(ports)

    placed = south + north
    expected = [bit for name in ports for bit in bits(name, ports)]
    missing = sorted(set(expected) - set(placed))
    extra = sorted(set(placed) - set(expected))
    if missing or extra or len(placed) != len(set(placed)):
        sys.exit(f"pin_order: ports missing {missing}, unknown {extra}")

    lines = [
        "# Pin order of srstx, west to east on each edge.",
        "# Written by scripts/pin_order.py from the port table of the SRSTX",
        "# interface specification; do not edit by hand.",
        f"# south {len(south)} pins, north {len(north)} pins",
    ]
    lines += [f"south {bit}" for bit in south]
    lines += [f"north {bit}" for bit in north]
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
