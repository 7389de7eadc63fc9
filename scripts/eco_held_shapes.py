#!/usr/bin/env python3
"""Shapes of the routed nets that a metal-only ECO holds, from a DEF.

Reads the DEF that the ECO stage writes after its edits (the touched nets without wires) and
writes, for every other routed net of NETS, its wires as rectangles and its vias as points, in
the form that scripts/eco_held_route.tcl reads:

    N <net name as in the DEF>
    R <layer> <x1> <y1> <x2> <y2>
    V <via> <x> <y>

A wire of regular DEF routing runs from point to point with the layer's width (or its
non-default rule's, unless TAPER) and extends past each end by half its width, or by the
extension written in the point. RECT adds a patch relative to the last point. A via sits at the
last point and takes the path to its other layer.
"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)|(\S+)")


def lef_layers(paths):
    """Routing layers' default widths and each via's two metal layers, in microns and names."""
    widths, vias = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", body):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
                if width:
                    widths[name] = float(width.group(1))
        for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.M | re.S):
            vias[name] = re.findall(r"^\s*LAYER\s+(\S+)", body, re.M)
    return widths, vias


def def_rules(text):
    """Non-default rules of the DEF: rule -> layer -> width in DBU."""
    rules = {}
    section = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.M | re.S)
    if section:
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(0), re.M | re.S):
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    return rules


def segment(layer_width, start, end):
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = layer_width // 2
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if y1 == y2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        return x1 - e1, y1 - half, x2 + e2, y2 + half
    if x1 == x2:
        if y1 > y2:
            (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
        return x1 - half, y1 - e1, x2 + half, y2 + e2
    raise ValueError(f"diagonal wire ({x1} {y1}) ({x2} {y2})")


def net_shapes(name, body, rules, widths, vias, dbu):
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
    rule = rules[rule.group(1)] if rule else {}
    routed = body.find("+ ROUTED")
    if routed < 0:
        return None
    wiring = re.split(r"\bNEW\b", body[routed + len("+ ROUTED"):])
    shapes = []
    for path in wiring:
        tokens = TOKEN.finditer(path)
        layer = None
        taper = False
        last = None
        for token in tokens:
            x, y, ext, r1, r2, r3, r4, word = token.groups()
            if word is not None:
                if word == ";":
                    break
                if layer is None:
                    layer = word
                elif word == "TAPER":
                    taper = True
                elif word in vias:
                    if last is None:
                        raise ValueError(f"{name}: via {word} without a point")
                    shapes.append(("V", word, last[0], last[1]))
                    bottom, top = vias[word][0], vias[word][-1]
                    if layer not in (bottom, top):
                        raise ValueError(f"{name}: via {word} on layer {layer}")
                    layer = top if layer == bottom else bottom
                    last = (last[0], last[1], None)
                else:
                    raise ValueError(f"{name}: unread word {word!r}")
            elif r1 is not None:
                shapes.append(("R", layer, last[0] + int(r1), last[1] + int(r2), last[0] + int(r3), last[1] + int(r4)))
            else:
                px = last[0] if x == "*" else int(x)
                py = last[1] if y == "*" else int(y)
                point = (px, py, None if ext is None else int(ext))
                if last is not None:
                    width = round(widths[layer] * dbu) if taper or layer not in rule else rule[layer]
                    shapes.append(("R", layer, *segment(width, last, point)))
                last = point
        if layer is None:
            raise ValueError(f"{name}: a path without a layer")
    return shapes


def net_wiring(name, body, vias):
    """The wiring of a routed net as encoder operations: P layer, T x y [ext], V via, R dx1 dy1 dx2 dy2."""
    if "+ NONDEFAULTRULE" in body:
        raise ValueError("a touched net with a non-default rule")
    routed = body.find("+ ROUTED")
    if routed < 0:
        return None
    ops = []
    for path in re.split(r"\bNEW\b", body[routed + len("+ ROUTED"):]):
        layer = None
        last = None
        for token in TOKEN.finditer(path):
            x, y, ext, r1, r2, r3, r4, word = token.groups()
            if word is not None:
                if word == ";":
                    break
                if layer is None:
                    layer = word
                    ops.append(("P", layer))
                elif word in vias:
                    ops.append(("V", word))
                elif word != "TAPER":
                    raise ValueError(f"unread word {word!r}")
            elif r1 is not None:
                ops.append(("R", r1, r2, r3, r4))
            else:
                px = last[0] if x == "*" else int(x)
                py = last[1] if y == "*" else int(y)
                last = (px, py)
                ops.append(("T", px, py) if ext is None else ("T", px, py, int(ext)))
    return ops


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--touched", type=Path, required=True, help="names of the nets that the ECO routes, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and any LEF with vias")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--reroute", action="store_true",
                        help="the touched nets may still have wires, which the scratch session removes")
    parser.add_argument("--wiring", action="store_true",
                        help="write the touched nets' wiring as encoder operations (N, P, T, V, R lines) instead")
    args = parser.parse_args()

    text = args.def_file.read_text()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    widths, vias = lef_layers(args.lef)
    if not widths or not vias:
        sys.exit(f"FAIL: no routing layer or via in {args.lef}")
    rules = def_rules(text)
    touched = set(args.touched.read_text().split("\n")) - {""}
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"FAIL: no NETS section in {args.def_file}")

    if args.wiring:
        written = 0
        with open(args.out, "w") as stream:
            for entry in re.finditer(r"^    - (\S+)(.*?;)\s*$", nets.group(1), re.M | re.S):
                name, body = entry.group(1), entry.group(2)
                if name not in touched:
                    continue
                try:
                    ops = net_wiring(name, body, vias)
                except ValueError as error:
                    sys.exit(f"FAIL: net {name}: {error}")
                if ops is None:
                    sys.exit(f"FAIL: touched net {name} has no wires in {args.def_file}")
                written += 1
                stream.write(f"N {name}\n")
                for op in ops:
                    stream.write(" ".join(str(value) for value in op) + "\n")
        if written != len(touched):
            sys.exit(f"FAIL: {written} of {len(touched)} touched nets found in {args.def_file}")
        print(f"wiring of {written} touched nets")
        return

    held = unrouted = 0
    seen = set()
    with open(args.out, "w") as stream:
        for entry in re.finditer(r"^    - (\S+)(.*?;)\s*$", nets.group(1), re.M | re.S):
            name, body = entry.group(1), entry.group(2)
            seen.add(name)
            if name in touched:
                if "+ ROUTED" in body and not args.reroute:
                    sys.exit(f"FAIL: touched net {name} still has wires in {args.def_file}")
                continue
            try:
                shapes = net_shapes(name, body, rules, widths, vias, dbu)
            except (ValueError, KeyError, TypeError) as error:
                sys.exit(f"FAIL: net {name}: {error!r}")
            if shapes is None:
                unrouted += 1
                continue
            held += 1
            stream.write(f"N {name}\n")
            for shape in shapes:
                stream.write(" ".join(str(value) for value in shape) + "\n")
    missing = touched - seen
    if missing:
        sys.exit(f"FAIL: {len(missing)} touched nets not in the DEF, such as {sorted(missing)[0]}")
    print(f"held {held} routed nets, {unrouted} nets without wires, {len(touched)} touched nets to route")


if __name__ == "__main__":
    main()
