#!/usr/bin/env python3
"""Corner spacing of the nets that a metal-only ECO routed around held wires.

The detailed router, given the other nets as special wires, does not hold its new wires and
patches to the corner spacing rules (LEF58_CORNERSPACING) against them, which sign-off's
routing and drc checks then report. This script finds those places: for every shape of a
routed net (wires, patches and via enclosures, from the scratch session's DEF) and every held
shape on the same layer (scripts/eco_held_shapes.py's files), diagonal neighbours whose facing
corners are convex corners of their nets' shapes and lie closer than the layer's corner
spacing. It writes each place with the two nets, for the next round to route both again:

    K <layer> <x1> <y1> <x2> <y2> <routed net> <held net>
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_held_shapes import def_rules, lef_layers, net_shapes  # noqa: E402

CELL = 1000  # DBU of the search grid


def lef_details(paths, dbu):
    """Corner spacing a routing layer (DBU) and each via's rectangles by layer (DBU)."""
    spacing, vias = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            corner = re.search(r'LEF58_CORNERSPACING\s+"(.*?)"', body, re.S)
            if corner:
                value = re.search(r"\bSPACING\s+([\d.]+)", corner.group(1))
                if value:
                    spacing[name] = round(float(value.group(1)) * dbu)
        for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.M | re.S):
            shapes = []
            layer = None
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
                    shapes.append((layer, x1, y1, x2, y2))
            vias[name] = shapes
    return spacing, vias


def expand(shapes, vias):
    """Rectangles (layer, x1, y1, x2, y2) of a net's shape list, vias drawn out."""
    for shape in shapes:
        if shape[0] == "R":
            yield shape[1], int(shape[2]), int(shape[3]), int(shape[4]), int(shape[5])
        else:
            x, y = int(shape[2]), int(shape[3])
            for layer, x1, y1, x2, y2 in vias[shape[1]]:
                yield layer, x + x1, y + y1, x + x2, y + y2


def read_held(paths, vias, layers, skip):
    """Held rectangles on the given layers, in a grid of cells, from eco_held_shapes.py files.

    A net's entry in a later file replaces its entry in an earlier one, and nets in skip are
    left out: their wires are being routed again."""
    latest = {}
    for path in paths:
        net = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "N":
                    net = line[2:].rstrip("\n")
                    latest[net] = []
                    continue
                if words[0] not in ("R", "V"):
                    sys.exit(f"FAIL: unread line in {path}: {line.strip()}")
                latest[net].append(words)
    grid = defaultdict(list)
    count = 0
    for net, shapes in latest.items():
        if net in skip:
            continue
        for layer, x1, y1, x2, y2 in expand(shapes, vias):
            if layer not in layers:
                continue
            count += 1
            for gx in range(x1 // CELL, x2 // CELL + 1):
                for gy in range(y1 // CELL, y2 // CELL + 1):
                    grid[layer, gx, gy].append((x1, y1, x2, y2, net))
    return grid, count


def grid_near(grid, layer, point):
    x, y = point
    for gx in (x // CELL - 1, x // CELL, x // CELL + 1):
        for gy in (y // CELL - 1, y // CELL, y // CELL + 1):
            yield from grid.get((layer, gx, gy), ())


def inside(point, rects):
    x, y = point
    return any(x1 < x < x2 and y1 < y < y2 for x1, y1, x2, y2 in rects)


def convex(corner, sx, sy, rects):
    """Whether the union of rects has a convex corner at corner, pointing to (sx, sy)."""
    x, y = corner
    return not (inside((x + sx, y + sy), rects) or inside((x + sx, y - sy), rects) or inside((x - sx, y + sy), rects))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", type=Path, help="the scratch session's DEF, the routed nets in NETS")
    parser.add_argument("--routed", type=Path, required=True, help="the nets that this round routed, one a line")
    parser.add_argument("--held", type=Path, nargs="+", required=True,
                        help="held shapes, as eco_held_shapes.py writes them, oldest first")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.def_file.read_text()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths, via_layers = lef_layers(args.lef)
    spacing, vias = lef_details(args.lef, dbu)
    if not spacing:
        sys.exit(f"FAIL: no corner spacing rule in {args.lef}")
    rules = def_rules(text)
    routed = set(args.routed.read_text().split("\n")) - {""}
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"FAIL: no NETS section in {args.def_file}")
    grid, held_count = read_held(args.held, vias, set(spacing), routed)
    if held_count == 0:
        sys.exit("FAIL: no held shape on a layer with a corner rule")

    found = []
    keys = set()
    seen = set()
    for entry in re.finditer(r"^    - (\S+)(.*?;)\s*$", nets.group(1), re.M | re.S):
        name, body = entry.group(1), entry.group(2)
        if name not in routed:
            continue
        seen.add(name)
        shapes = net_shapes(name, body, rules, widths, via_layers, dbu)
        if shapes is None:
            sys.exit(f"FAIL: routed net {name} has no wires in {args.def_file}")
        layer_shapes = defaultdict(list)
        for layer, x1, y1, x2, y2 in expand(shapes, vias):
            layer_shapes[layer].append((x1, y1, x2, y2))
        for layer, x1, y1, x2, y2 in expand(shapes, vias):
            limit = spacing.get(layer)
            if limit is None:
                continue
            candidates = set()
            for gx in range((x1 - limit) // CELL, (x2 + limit) // CELL + 1):
                for gy in range((y1 - limit) // CELL, (y2 + limit) // CELL + 1):
                    candidates.update(grid.get((layer, gx, gy), ()))
            for hx1, hy1, hx2, hy2, held in candidates:
                dx = max(hx1 - x2, x1 - hx2)
                dy = max(hy1 - y2, y1 - hy2)
                # no parallel run on either axis; corners level in x or y count, as sign-off counts them
                if not (dx >= 0 and dy >= 0 and dx + dy > 0 and dx * dx + dy * dy < limit * limit):
                    continue
                # the facing corners, each pointing away from its own shape
                sx = 1 if hx1 >= x2 else -1
                sy = 1 if hy1 >= y2 else -1
                corner = (x2 if sx > 0 else x1, y2 if sy > 0 else y1)
                held_corner = (hx1 if sx > 0 else hx2, hy1 if sy > 0 else hy2)
                own = [rect for rect in layer_shapes[layer]]
                others = [(a, b, c, d) for a, b, c, d, net in grid_near(grid, layer, held_corner) if net == held]
                if convex(corner, sx, sy, own) and convex(held_corner, -sx, -sy, others):
                    # The router keeps the layer's minimum spacing (taken as its width) on the one axis, so
                    # the held corner grows by the difference, plus one, towards the routed shape, and 10
                    # DBU back along its edges: the next round's wires then clear the real corner.
                    grow = limit - round(widths[layer] * dbu) + 1
                    cx, cy = held_corner
                    # (sx, sy) points from the routed shape to the held one
                    xs = sorted((cx + sx * 10, cx - sx * grow))
                    ys = sorted((cy + sy * 10, cy - sy * grow))
                    key = (layer, xs[0], ys[0], xs[1], ys[1], held)
                    if key not in keys:
                        keys.add(key)
                        found.append((layer, xs[0], ys[0], xs[1], ys[1], name, held))
    missing = routed - seen
    if missing:
        sys.exit(f"FAIL: {len(missing)} routed nets not in {args.def_file}, such as {sorted(missing)[0]}")
    with open(args.out, "w") as stream:
        for layer, x1, y1, x2, y2, name, held in found:
            stream.write(f"K {layer} {x1} {y1} {x2} {y2} {name} {held}\n")
    nets_named = sorted({item[5] for item in found})
    print(f"corner check: {len(routed)} routed nets against {held_count} held shapes, {len(found)} places on "
          f"{len(nets_named)} nets")


if __name__ == "__main__":
    main()
