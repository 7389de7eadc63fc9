#!/usr/bin/env python3
"""Frames of the spare clusters, and of the spares that an ECO used, for scripts/layout_picture.py.

Reads the pool record that flow/spares.tcl writes (name master x y orient, in DBU of 1000 a
micron) and, optionally, an ECO stage's log, whose lines 'eco: NAME MASTER -> NET at X Y' name the
spares used. Writes one line a cluster (pool) and one a used spare (used): x1 y1 x2 y2 kind, in
microns.
"""

import argparse
import re
import sys
from pathlib import Path

ROW = 0.270  # ASAP7 row height, um


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pool", type=Path)
    parser.add_argument("--eco-log", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    places = {}
    clusters = {}
    for line in args.pool.read_text().splitlines():
        words = line.split()
        if len(words) != 5 or not re.fullmatch(r"spare_\d+_\d+_\d+", words[0]):
            sys.exit(f"FAIL: unread line in {args.pool}: {line}")
        x, y = int(words[2]) / 1000, int(words[3]) / 1000
        places[words[0]] = (x, y)
        clusters.setdefault(words[0].rsplit("_", 1)[0], []).append((x, y))
    if not clusters:
        sys.exit(f"FAIL: no spare in {args.pool}")
    lines = []
    for cells in clusters.values():
        xs = [x for x, _ in cells]
        ys = [y for _, y in cells]
        lines.append((min(xs) - 1.0, min(ys) - 1.0, max(xs) + 2.0, max(ys) + ROW + 1.0, "pool"))
    used = 0
    if args.eco_log:
        for name in re.findall(r"^eco: (spare_\d+_\d+_\d+) \S+ -> ", args.eco_log.read_text(), re.M):
            if name not in places:
                sys.exit(f"FAIL: {name} of {args.eco_log} is not in the pool")
            x, y = places[name]
            lines.append((x - 0.4, y - 0.4, x + 1.0, y + ROW + 0.4, "used"))
            used += 1
        if used == 0:
            sys.exit(f"FAIL: no used spare in {args.eco_log}")
    with open(args.out, "w") as stream:
        for line in lines:
            stream.write(" ".join(f"{value:.3f}" if isinstance(value, float) else value for value in line) + "\n")
    print(f"{len(clusters)} clusters, {used} used spares")


if __name__ == "__main__":
    main()
