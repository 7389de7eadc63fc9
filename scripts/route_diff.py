#!/usr/bin/env python3
"""Compare the routed wires of two DEF files net by net: which nets an ECO routed again."""

import argparse
import re
import sys
from pathlib import Path


def read_nets(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if re.match(r"\s*NETS\s+\d+\s*;", line):
                    inside = True
                continue
            if re.match(r"\s*END\s+NETS", line):
                break
            if name is None:
                match = re.match(r"\s*-\s+(\S+)", line)
                if not match:
                    raise ValueError(f"{path}: unparsed line in NETS: {line.strip()}")
                name = match.group(1)
                lines = [line[match.end():]]
            else:
                lines.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(" ".join(lines).split())
                use = re.search(r"\+ USE (\w+)", text)
                routed = re.search(r"\+ (ROUTED|FIXED|COVER) (.*)", text)
                nets[name] = (use.group(1) if use else "SIGNAL", routed.group(2) if routed else "")
                name = None
    if not inside:
        raise ValueError(f"{path}: no NETS section")
    if name is not None:
        raise ValueError(f"{path}: the NETS section ends inside net {name}")
    return nets


def pieces(routing):
    """The wiring of a net as a multiset of its paths, each written as the DEF gives it."""
    counts = {}
    for piece in re.split(r"\bNEW\b", routing.rstrip(" ;")):
        piece = piece.strip()
        if piece:
            counts[piece] = counts.get(piece, 0) + 1
    return counts


def piece_layers(piece):
    """The mask layers that one path draws on: its metal, and for a via VIAab its cut and both metals."""
    words = piece.split()
    layers = {words[0].replace("TAPER", "").strip()} if words else set()
    for via in re.findall(r"\bVIA(\d)(\d)\b", piece):
        low, high = sorted(int(number) for number in via)
        layers |= {f"M{low}", f"V{low}", f"M{high}"}
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--out", type=Path, help="list of the changed nets")
    parser.add_argument("--clock-changes", type=int, default=None,
                        help="fail if more clock nets than this changed their wires")
    args = parser.parse_args()

    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    changed = {}
    layers = set()
    for name in sorted(set(before) | set(after)):
        old = pieces(before[name][1]) if name in before else {}
        new = pieces(after[name][1]) if name in after else {}
        for piece in set(old) | set(new):
            if old.get(piece, 0) != new.get(piece, 0):
                layers |= piece_layers(piece)
        use = (after.get(name) or before.get(name))[0]
        if name not in before:
            kind = "new"
        elif name not in after:
            kind = "removed"
        elif before[name][1] != after[name][1]:
            kind = "rerouted"
        else:
            continue
        changed.setdefault(use, []).append((name, kind))

    total = sum(len(nets) for nets in changed.values())
    print(f"nets: {len(before)} before, {len(after)} after, {total} new, removed or routed again")
    for use in sorted(changed):
        kinds = {}
        for _, kind in changed[use]:
            kinds[kind] = kinds.get(kind, 0) + 1
        print(f"  {use}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    order = sorted(layers, key=lambda layer: (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0] == "V"))
    print("layers whose signal wires or vias changed: " + (" ".join(order) if order else "none"))
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        with open(args.out, "w") as stream:
            for use in sorted(changed):
                for name, kind in changed[use]:
                    stream.write(f"{use} {kind} {name}\n")

    clocks = len(changed.get("CLOCK", []))
    if args.clock_changes is not None and clocks > args.clock_changes:
        print(f"FAIL: {clocks} clock nets changed their wires, more than {args.clock_changes}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
