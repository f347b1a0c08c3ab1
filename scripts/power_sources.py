#!/usr/bin/env python3
"""Feed points at both ends of each top-layer supply strap, as a [power] table for sign-off.

The chip joins the top's TopMetal2 straps only at their ends, since TopMetal2 is the
kit's top metal. Each point sits in the middle of a strap's end square.

Usage: power_sources.py DEF LAYER NET... > sources.toml
"""

import re
import sys


def straps(def_path, layer, nets):
    """Centre lines and widths of the straps of each net on one layer, in um."""
    text = open(def_path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{def_path}: no SPECIALNETS section")
    found = {net: [] for net in nets}
    for entry in re.split(r"\n\s*- ", section.group(1)):
        name = entry.split()[0] if entry.strip() else ""
        if name not in found:
            continue
        wire = rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
        for width, x0, y0, x1, y1 in re.findall(wire, entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            found[name].append(tuple(int(value) / units for value in (width, x0, y0, x1, y1)))
    return found


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, layer, nets = sys.argv[1], sys.argv[2], sys.argv[3:]
    found = straps(def_path, layer, nets)
    print("[power]")
    print(f"# Both ends of each {layer} strap, where the chip joins it. Written by")
    print("# scripts/power_sources.py from the routed DEF (make power-sources).")
    for net in nets:
        if not found[net]:
            sys.exit(f"{def_path}: no {layer} straps on {net}")
        points = []
        for width, x0, y0, x1, y1 in sorted(found[net], key=lambda strap: (strap[2], strap[1])):
            half = width / 2
            if y0 == y1:
                low, high = min(x0, x1), max(x0, x1)
                points += [(low + half, y0), (high - half, y0)]
            elif x0 == x1:
                low, high = min(y0, y1), max(y0, y1)
                points += [(x0, low + half), (x0, high - half)]
            else:
                sys.exit(f"{def_path}: {net} strap ({x0}, {y0}) to ({x1}, {y1}) is not straight")
        print(f"sources.{net} = [")
        for x, y in points:
            print(f'  ["{layer}", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()
