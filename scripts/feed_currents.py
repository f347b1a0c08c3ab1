#!/usr/bin/env python3
"""Current drawn at each feed point of a level's IR run.

The IR run feeds each point at the grid node nearest to it on its layer. That node's
current is the sum of the segments of sign-off's NET.current.csv that end on it, since
every current flows away from a feed. A point with no node within SNAP um stops the run.

Usage: feed_currents.py SOURCES.toml IR_DIR [TABLE.rst]

With TABLE.rst it also writes the currents of both ends of each strap as a table.
"""

import csv
import math
import sys
import tomllib
from collections import defaultdict

SNAP = 5.0


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    straps = []
    with open(sys.argv[1], "rb") as f:
        sources = tomllib.load(f)["power"]["sources"]
    for net, points in sources.items():
        drawn = defaultdict(float)
        with open(f"{sys.argv[2]}/{net}.current.csv", newline="") as f:
            rows = csv.reader(f)
            next(rows)
            for row in rows:
                for layer, x, y in (row[0:3], row[3:6]):
                    drawn[(layer, float(x), float(y))] += abs(float(row[6]))
        by_layer = defaultdict(list)
        for node in drawn:
            by_layer[node[0]].append(node)
        feeds = []
        for layer, x, y in points:
            distance, node = min((math.hypot(node[1] - x, node[2] - y), node) for node in by_layer[layer])
            if distance > SNAP:
                sys.exit(f"{net}: no {layer} node within {SNAP} um of the feed point ({x}, {y})")
            feeds.append((layer, x, y, drawn[node], distance))
        currents = [feed[3] for feed in feeds]
        print(f"{net}: {len(points)} feed points, {sum(currents) * 1e3:.2f} mA in all, "
              f"{min(currents) * 1e3:.3f} to {max(currents) * 1e3:.3f} mA a point, "
              f"nodes at most {max(feed[4] for feed in feeds):.2f} um from the points")
        ends = defaultdict(dict)
        for layer, x, y, current, distance in feeds:
            ends[y][x] = current
        for y, pair in ends.items():
            if len(pair) != 2:
                sys.exit(f"{net}: the strap at y = {y} has {len(pair)} feed points, not one at each end")
            west, east = (pair[x] for x in sorted(pair))
            straps.append((y, net, west, east))
    if len(sys.argv) == 4:
        write_table(sys.argv[3], sorted(straps))


def write_table(path, rows):
    lines = [".. Written by scripts/feed_currents.py (make feed-currents) from the top's last",
             "   sign-off run; not edited by hand.", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Strap centre y um", "     - Net", "     - West end mA", "     - East end mA"]
    for y, net, west, east in rows:
        lines += [f"   * - {y:.2f}", f"     - ``{net}``", f"     - {west * 1e3:.3f}", f"     - {east * 1e3:.3f}"]
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
