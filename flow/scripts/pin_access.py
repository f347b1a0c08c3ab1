#!/usr/bin/env python3
"""Opens the signal pins of a block's abstract LEF to the level above.

The abstract closes every layer that the routed block uses over its whole
die, pins included, so the router above finds no access to them. Each
signal pin is cut out of the obstruction on its own layer, with the
layer's spacing for the pin around it and out across the die edge that it
touches. Inside the block every other net keeps that spacing from the
pin, so no metal of another net lies in the cut.

Usage: pin_access.py TECH_LEF BLOCK_LEF
"""

import re
import sys

FAR = 1.0e6


def subtract(rect, box):
    """Parts of rect outside box, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = box
    if bx0 >= x1 or bx1 <= x0 or by0 >= y1 or by1 <= y0:
        return [rect]
    parts = []
    if by0 > y0:
        parts.append((x0, y0, x1, by0))
    if by1 < y1:
        parts.append((x0, by1, x1, y1))
    middle_y0, middle_y1 = max(y0, by0), min(y1, by1)
    if bx0 > x0:
        parts.append((x0, middle_y0, bx0, middle_y1))
    if bx1 < x1:
        parts.append((bx1, middle_y0, x1, middle_y1))
    return parts


def layer_rules(tech_path):
    """Width and spacing table of each routing layer."""
    rules = {}
    layer = None
    text = open(tech_path).read()
    for block in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
        layer, body = block.group(1), block.group(2)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*?)((?:WIDTH[^;]*?)+);", body, re.S)
        if not width or not table:
            continue
        runs = [float(value) for value in table.group(1).split()]
        rows = []
        for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
            values = [float(value) for value in row.split()]
            rows.append((values[0], values[1:]))
        rules[layer] = (float(width.group(1)), runs, rows)
    return rules


def spacing(rule, width, run):
    """Spacing that a shape of this width needs over a parallel run."""
    _, runs, rows = rule
    row = [values for low, values in rows if low <= width][-1]
    column = [index for index, low in enumerate(runs) if low <= run][-1]
    return row[column]


def main():
    tech_path, path = sys.argv[1], sys.argv[2]
    rules = layer_rules(tech_path)
    lines = open(path).read().split("\n")

    # Die size and the signal pins' shapes
    width = height = None
    pins = {}
    pin_use = None
    layer = None
    section = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            width, height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            section, pin_use = "pin", "SIGNAL"
        elif words[0] == "USE" and section == "pin":
            pin_use = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section == "pin" and pin_use == "SIGNAL":
            pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    if width is None:
        sys.exit(f"{path}: no SIZE")

    # Keep-out of each pin, out across the die edge that it touches
    keepouts = {}
    for pin_layer, rects in pins.items():
        for x0, y0, x1, y1 in rects:
            clearance = spacing(rules[pin_layer], min(x1 - x0, y1 - y0), max(x1 - x0, y1 - y0))
            box = [x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance]
            if y0 <= 0.0:
                box[1] = -FAR
            if y1 >= height:
                box[3] = FAR
            if x0 <= 0.0:
                box[0] = -FAR
            if x1 >= width:
                box[2] = FAR
            keepouts.setdefault(pin_layer, []).append(tuple(box))

    # Obstructions less the keep-outs, without slivers
    output = []
    section = None
    layer = None
    cut = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "obs":
            section = None
        elif section == "obs" and words[:1] == ["LAYER"]:
            layer = words[1]
        elif section == "obs" and words[:1] == ["RECT"] and layer in keepouts:
            parts = [tuple(float(value) for value in words[1:5])]
            for box in keepouts[layer]:
                parts = [piece for part in parts for piece in subtract(part, box)]
            min_width = rules[layer][0]
            parts = [part for part in parts if part[2] - part[0] >= min_width and part[3] - part[1] >= min_width]
            indent = re.match(r"\s*", line).group(0)
            for x0, y0, x1, y1 in parts:
                output.append(f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
            cut += 1
            continue
        output.append(line)
    open(path, "w").write("\n".join(output))
    count = sum(len(rects) for rects in pins.values())
    print(f"{path}: {count} signal pins opened in {cut} obstruction shapes")


if __name__ == "__main__":
    main()
