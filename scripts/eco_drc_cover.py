#!/usr/bin/env python3
"""Which of the ECO's changed nets lie in the windows that sign-off's DRC draws judged."""

import argparse
import glob
import hashlib
import json
import os
import re
import sys

import klayout.db as db

from timing_figures import table

WINDOW_FILE = re.compile(r"window(\d+)\.gds$")
WINDOW_NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")
LAYER_ENTRY = re.compile(r"'(\w+) : (\d+)/(\d+)'")
METAL = re.compile(r"M\d+$")
TOKEN = re.compile(r"[()]|[^\s()]+")


class InputError(Exception):
    pass


def read_net_list(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    nets = []
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        name = line.split("\t")[0].strip()
        if name == "net":
            continue
        nets.append(name)
    if not nets:
        raise InputError(f"{path}: no nets")
    if len(set(nets)) != len(nets):
        raise InputError(f"{path}: a net is listed twice")
    return nets


def read_layer_map(path):
    """Stream layer of each metal, from the platform's KLayout technology."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in LAYER_ENTRY.findall(text) if METAL.match(name)}
    if not layers:
        raise InputError(f"{path}: no metal layers in its layer map")
    return layers


def def_name(name):
    return name.replace("\\", "")


def route_shapes(net, words):
    """Boxes of drawn metal in one net's routing, in DEF units, as (layer, box).

    A wire gives a box one unit wider than its centre line on each side, so it
    can only overlap the net's own drawn shape. Patches (RECT) give their box.
    """
    shapes = []
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            index += 1
            continue
        index += 1
        layer = words[index]
        index += 1
        last = None
        after_via = False
        while index < len(words) and words[index] not in ("NEW", "+", ";"):
            word = words[index]
            if word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                index += 2
            elif word == "RECT":
                if last is None or words[index + 1] != "(":
                    raise InputError(f"net {net}: a patch without a point")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                shapes.append((layer, db.Box(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                index += 7
            elif word in ("VIRTUAL", "("):
                virtual = word == "VIRTUAL"
                if virtual:
                    index += 1
                close = words.index(")", index)
                values = words[index + 1:close]
                if after_via:
                    # The layer after a via would need the via's definition.
                    raise InputError(f"net {net}: a wire continues after a via, which is not read")
                if last is None and "*" in values[:2]:
                    raise InputError(f"net {net}: a wire starts with an omitted coordinate")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and not virtual and (x, y) != last:
                    shapes.append((layer, db.Box(min(x, last[0]) - 1, min(y, last[1]) - 1,
                                                 max(x, last[0]) + 1, max(y, last[1]) + 1)))
                last = (x, y)
                index = close + 1
            else:
                # A via name at the last point
                after_via = True
                index += 1
    return [(layer, box) for layer, box in shapes if METAL.match(layer)]


def read_def(path, nets):
    """DEF units per micron and the metal shapes of the listed nets."""
    wanted = set(nets)
    found = {}
    units = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        in_nets = False
        statement = None
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("NETS "):
                    in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if statement is None:
                if not stripped.startswith("- "):
                    continue
                name = def_name(stripped.split()[1])
                if name not in wanted:
                    if not stripped.endswith(";"):
                        statement = False
                    continue
                statement = [name, stripped]
            elif statement is False:
                if stripped.endswith(";"):
                    statement = None
                continue
            else:
                statement.append(stripped)
            if stripped.endswith(";"):
                name = statement[0]
                words = TOKEN.findall(" ".join(statement[1:]))
                found[name] = route_shapes(name, words)
                statement = None
        else:
            raise InputError(f"{path}: no complete NETS section")
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    missing = [net for net in nets if net not in found]
    if missing:
        raise InputError(f"{path}: listed nets not in the DEF: {', '.join(missing)}")
    unrouted = [net for net in nets if not found[net]]
    if unrouted:
        raise InputError(f"{path}: listed nets without routed metal: {', '.join(unrouted)}")
    return units, found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_draw(folder):
    """Window files, and the drc check's status and window count if the run finished."""
    if not os.path.isdir(folder):
        raise InputError(f"{folder}: no such folder")
    drc = os.path.join(folder, "drc")
    if not os.path.isdir(drc):
        drc = folder
    windows = {}
    for path in glob.glob(os.path.join(drc, "window*.gds")):
        match = WINDOW_FILE.search(os.path.basename(path))
        if match:
            windows[int(match.group(1))] = path
    if not windows:
        raise InputError(f"{folder}: no window*.gds files")
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        return {"windows": windows, "status": "unfinished", "seconds": None, "inputs": {}}
    try:
        with open(report) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{report}: {error}")
    check = data.get("checks", {}).get("drc")
    if check is None:
        raise InputError(f"{report}: no drc check in the report")
    drawn = None
    for note in check.get("notes", []):
        match = WINDOW_NOTE.search(note)
        if match:
            drawn = int(match.group(1))
    if drawn is not None and drawn != len(windows):
        raise InputError(f"{folder}: the report names {drawn} windows, the folder holds {len(windows)}")
    return {"windows": windows, "status": check.get("status", "unknown"), "seconds": check.get("seconds"),
            "inputs": data.get("inputs", {})}


def covered_segments(path, shapes, layer_map, def_units):
    """For one window file: the listed nets' shapes that lie on drawn metal of their own layer."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    top = layout.top_cell()
    if top is None:
        raise InputError(f"{path}: no top cell")
    scale = 1.0 / (def_units * layout.dbu)
    by_layer = {}
    for net, net_shapes in shapes.items():
        for number, (layer, box) in enumerate(net_shapes):
            by_layer.setdefault(layer, []).append((net, number, box))
    hits = set()
    for layer, items in by_layer.items():
        if layer not in layer_map:
            raise InputError(f"layer {layer} is not in the layer map")
        index = layout.find_layer(*layer_map[layer])
        if index is None:
            continue
        drawn = db.Region(top.begin_shapes_rec(index))
        if drawn.is_empty():
            continue
        boxes = db.Region()
        boxes.merged_semantics = False
        owner = {}
        for net, number, box in items:
            scaled = box * scale
            boxes.insert(scaled)
            owner.setdefault((scaled.left, scaled.bottom, scaled.right, scaled.top), []).append((net, number))
        for polygon in boxes.overlapping(drawn).each():
            edge = polygon.bbox()
            hits.update(owner[(edge.left, edge.bottom, edge.right, edge.top)])
    return hits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--nets", required=True, help="changed-net list (TSV, net name in the first column)")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/KLayout/asap7.lyt"),
                        help="the platform's KLayout technology, for the layer map")
    parser.add_argument("draws", nargs="+", metavar="[LABEL=]FOLDER",
                        help="output folder of a sign-off drc run")
    args = parser.parse_args()

    try:
        nets = read_net_list(args.nets)
        layer_map = read_layer_map(args.tech)
        def_units, shapes = read_def(args.def_file, nets)
        def_hash = sha256(args.def_file)

        draws = []
        for entry in args.draws:
            label, _, folder = entry.rpartition("=")
            folder = folder.rstrip("/")
            label = label or os.path.basename(folder)
            draw = read_draw(folder)
            def_hashes = [value for key, value in draw["inputs"].items() if key.endswith(".def")]
            if def_hashes and def_hash not in def_hashes:
                raise InputError(f"{folder}: the run judged another DEF than {args.def_file}")
            draw["label"] = label
            draw["hits"] = {}
            for number in sorted(draw["windows"]):
                hits = covered_segments(draw["windows"][number], shapes, layer_map, def_units)
                if hits:
                    draw["hits"][number] = hits
            draws.append(draw)
    except InputError as error:
        print(f"eco_drc_cover: {error}", file=sys.stderr)
        return 2

    # Draws
    rows = []
    judged = {net: set() for net in nets}
    judged_by = {net: [] for net in nets}
    for draw in draws:
        counted = draw["status"] == "pass"
        in_windows = set()
        window_cells = []
        for number, hits in sorted(draw["hits"].items()):
            window_nets = {net for net, _ in hits}
            in_windows |= window_nets
            window_cells.append(f"{number} ({len(window_nets)})")
            if counted:
                for net, segment in hits:
                    judged[net].add(segment)
                for net in sorted(window_nets):
                    judged_by[net].append(f"{draw['label']}/{number}")
        seconds = f"{draw['seconds']:.0f}" if draw["seconds"] is not None else "-"
        verdict = draw["status"] if counted or draw["status"] != "unfinished" else "unfinished, not counted"
        if draw["status"] not in ("pass", "unfinished"):
            verdict += ", not counted"
        rows.append([draw["label"], verdict, seconds, len(draw["windows"]),
                     ", ".join(window_cells) or "none", len(in_windows),
                     ", ".join(sorted(in_windows)) or "-"])
    print(table(["Draw", "drc", "Seconds", "Windows", "Windows with changed nets (nets)",
                     "Nets", "Nets in those windows"], rows))
    print()

    # Nets
    rows = []
    for net in nets:
        total = len(shapes[net])
        layers = sorted({layer for layer, _ in shapes[net]}, key=lambda name: int(name[1:]))
        rows.append([net, ",".join(layers), f"{len(judged[net])} of {total}",
                     ", ".join(judged_by[net]) or "none"])
    print(table(["Net", "Layers", "Shapes judged", "Passed draw/window"], rows))
    print()

    uncovered = [net for net in nets if not judged_by[net]]
    if uncovered:
        print(f"Not in a window of a passed draw ({len(uncovered)} of {len(nets)}): {', '.join(uncovered)}")
    else:
        print(f"Every one of the {len(nets)} nets lies in a window of a passed draw.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
