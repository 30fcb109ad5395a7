#!/usr/bin/env python3
"""Put the wires of an ECO's rerouted nets into the patched DEF, leaving every other line as it is."""

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def section(lines, keyword, path):
    """First and last line index of a DEF section such as NETS."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"{keyword} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {keyword}"), None)
    if start is None or end is None or end < start:
        raise SpliceError(f"{path}: no {keyword} section")
    return start, end


def net_statements(lines, start, end, path):
    """Name of each net in a NETS section, with its first and last line."""
    statements = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            raise SpliceError(f"{path}:{index + 1}: expected a net: {lines[index].strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError(f"{path}:{first + 1}: net {match.group(1)} does not end")
        statements[match.group(1).replace("\\", "")] = (first, index)
        index += 1
    return statements


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def route_vias(text, name):
    """Via names in the routing of a net statement."""
    vias = set()
    routing = text.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
    for element in re.split(r"\bNEW\b", routing):
        words = re.sub(r"\([^)]*\)", " ", element).split()
        if not words:
            raise SpliceError(f"{name}: empty routing element")
        words = words[1:]
        while words:
            word = words.pop(0)
            if word in ("TAPERRULE", "STYLE", "MASK"):
                words.pop(0)
            elif word not in ("TAPER", "RECT", "VIRTUAL"):
                vias.add(word)
    return vias


def tech_vias(path):
    with open(path) as handle:
        return {match.group(1) for match in re.finditer(r"^VIA\s+(\S+)", handle.read(), re.MULTILINE)}


def splice(patched_path, routed_path, nets_path, tech_lef, out_path):
    patched = read_lines(patched_path)
    routed = read_lines(routed_path)
    with open(nets_path) as handle:
        names = [line.strip().replace("\\", "") for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise SpliceError(f"{nets_path} lists no nets")

    # Both sessions must share the design's vias, since only the library's
    # and the design's own vias may appear in the new wires
    patched_vias = slice(*section(patched, "VIAS", patched_path))
    routed_vias = slice(*section(routed, "VIAS", routed_path))
    if patched[patched_vias] != routed[routed_vias]:
        raise SpliceError(f"{routed_path} defines other vias than {patched_path}")
    known_vias = tech_vias(tech_lef) | {line.split()[1] for line in patched[patched_vias] if line.lstrip().startswith("- ")}

    patched_nets = net_statements(patched, *section(patched, "NETS", patched_path), patched_path)
    routed_nets = net_statements(routed, *section(routed, "NETS", routed_path), routed_path)

    replacements = {}
    for name in names:
        if name not in patched_nets or name not in routed_nets:
            raise SpliceError(f"net {name} is missing from {patched_path if name not in patched_nets else routed_path}")
        first, last = patched_nets[name]
        old = "".join(patched[first:last + 1])
        first_routed, last_routed = routed_nets[name]
        new = "".join(routed[first_routed:last_routed + 1])
        if "+ ROUTED" in old:
            raise SpliceError(f"{patched_path}: {name} still has wires")
        if "+ ROUTED" not in new:
            raise SpliceError(f"{routed_path}: {name} has no wires")
        if connections(old) != connections(new):
            raise SpliceError(f"{name} connects other pins in {routed_path}")
        unknown = route_vias(new, name) - known_vias
        if unknown:
            raise SpliceError(f"{name} uses unknown vias {', '.join(sorted(unknown))}")
        replacements[first] = (last, new)

    with open(out_path, "w") as out:
        index = 0
        while index < len(patched):
            if index in replacements:
                last, text = replacements[index]
                out.write(text)
                index = last + 1
            else:
                out.write(patched[index])
                index += 1
    return len(replacements)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the new connections and the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for its vias")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        count = splice(args.patched, args.routed, args.nets, args.tech_lef, args.out)
    except (SpliceError, OSError) as error:
        sys.exit(f"eco_splice: {error}")
    print(f"{args.out}: wires of {count} nets from {args.routed}")


if __name__ == "__main__":
    main()
