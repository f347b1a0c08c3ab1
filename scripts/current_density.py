#!/usr/bin/env python3
"""Average current density of every supply wire and via against the technology's DC limits.

Sign-off's IR drop run writes one current per resistor of the supply grid (NET.current.csv).
Each wire resistor is matched to the metal of the routed DEF (special wiring, the level's
own supply pins, and the supply pins of the placed cells, SRAMs and partitions) and each via
resistor to a via of the special wiring. A wire's density is its current over the narrowest
width along it, a via's is its current over its cut count, and both are held to the layer's
DCCURRENTDENSITY AVERAGE in the technology LEF. Status 1 means a segment over its limit,
status 2 an input that could not be read or judged.

Usage: current_density.py --ir DIR --def FILE --tech-lef FILE [--lef FILE ...] [--nets VDD VSS]
"""
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

CHECK = "current density"
BUCKET = 4000
RANK = {"pin": 0, "level pin": 1}
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    print(f"{CHECK}: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")
    with open(path) as f:
        return f.read()


def lef_lines(text):
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            yield number, line


# Technology LEF

class Technology:
    def __init__(self, path):
        self.path = path
        self.order = []
        self.types = {}
        self.limits = {}
        self.vias = {}
        block = None
        for number, line in lef_lines(read_text(path, "technology LEF")):
            words = line.replace(";", " ; ").split()
            key = words[0].upper()
            if block is None:
                if key == "LAYER" and len(words) == 2:
                    block = ("layer", words[1])
                    self.order.append(words[1])
                elif key == "VIA" and ";" not in words:
                    block = ("via", words[1])
                    cuts = defaultdict(int)
                    via_layer = None
                elif key in ("UNITS", "PROPERTYDEFINITIONS", "VIARULE", "SITE", "SPACING", "NONDEFAULTRULE"):
                    block = ("other", words[1] if len(words) > 1 and key in ("VIARULE", "SITE", "NONDEFAULTRULE")
                             else key)
                continue
            kind, name = block
            if key == "END" and len(words) >= 2 and words[1] == name:
                if kind == "via":
                    if len(cuts) != 1:
                        fail(f"{path}: via {name} has {len(cuts)} cut layers")
                    self.vias[name] = (sum(cuts.values()), next(iter(cuts)))
                block = None
                continue
            if kind == "layer":
                if key == "TYPE":
                    self.types[name] = words[1].upper()
                elif key == "DCCURRENTDENSITY":
                    match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([-+0-9.eE]+)\s*;", line, re.I)
                    if not match:
                        fail(f"{path}:{number}: only a single DCCURRENTDENSITY AVERAGE value is understood: {line}")
                    self.limits[name] = float(match.group(1))
            elif kind == "via":
                if key == "LAYER":
                    via_layer = words[1]
                elif key in ("RECT", "POLYGON") and self.types.get(via_layer) == "CUT":
                    cuts[via_layer] += 1

    def cut_between(self, lower, upper):
        if lower not in self.order or upper not in self.order:
            return None
        first, last = sorted((self.order.index(lower), self.order.index(upper)))
        cuts = [layer for layer in self.order[first + 1:last] if self.types.get(layer) == "CUT"]
        routing = [layer for layer in self.order[first + 1:last] if self.types.get(layer) == "ROUTING"]
        return cuts[0] if len(cuts) == 1 and not routing else None

    def limit(self, layer):
        if layer not in self.limits:
            fail(f"layer {layer} has no DCCURRENTDENSITY AVERAGE in {self.path}")
        return self.limits[layer]


# Macro LEFs: supply pin rectangles of every cell

class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = defaultdict(list)
        self.unread = set()


def read_macros(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for number, line in lef_lines(read_text(path, "LEF")):
            words = line.replace(";", " ; ").split()
            key = words[0].upper()
            if macro is None:
                if key == "MACRO" and len(words) == 2:
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                continue
            if pin is None:
                if key == "END" and len(words) >= 2 and words[1] == macro.name:
                    if macro.size is None:
                        fail(f"{path}: macro {macro.name} has no SIZE")
                    macro = None
                elif key == "SIZE":
                    macro.size = (float(words[1]), float(words[3]))
                elif key == "ORIGIN":
                    macro.origin = (float(words[1]), float(words[2]))
                elif key == "PIN":
                    pin, layer = words[1], None
                continue
            if key == "END" and len(words) >= 2 and words[1] == pin:
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                numbers = [float(w) for w in words[1:] if re.fullmatch(r"[-+0-9.eE]+", w)]
                if words[1].upper() == "MASK":
                    numbers = numbers[1:]
                if len(numbers) != 4 or layer is None:
                    fail(f"{path}:{number}: unreadable RECT: {line}")
                x1, y1, x2, y2 = numbers
                macro.pins[pin].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key in ("POLYGON", "VIA"):
                macro.unread.add(pin)
    return macros


ORIENTS = ("N", "S", "W", "E", "FN", "FS", "FW", "FE")


def orient_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def orient_rect(x1, y1, x2, y2, orient):
    ax, ay = orient_point(x1, y1, orient)
    bx, by = orient_point(x2, y2, orient)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# Routed DEF

def def_sections(path):
    text = read_text(path, "DEF")
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    sections = {"units": int(match.group(1))}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        sections[name] = found.group(1) if found else ""
    if not sections["SPECIALNETS"]:
        fail(f"{path}: no SPECIALNETS")
    return sections


def statements(section):
    for statement in section.split(";"):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if tokens and tokens[0] == "-":
            yield tokens


def def_via_cuts(section, technology):
    cuts = {}
    for tokens in statements(section):
        name = tokens[1]
        if "PATTERN" in tokens:
            fail(f"DEF via {name}: a cut PATTERN is not read by this check")
        if "VIARULE" in tokens:
            layers = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
            count = 1
            if "ROWCOL" in tokens:
                at = tokens.index("ROWCOL")
                count = int(tokens[at + 1]) * int(tokens[at + 2])
            cuts[name] = (count, layers[1])
        else:
            rects = [tokens[i + 1] for i, t in enumerate(tokens) if t in ("RECT", "POLYGON")]
            cut_layers = {layer for layer in rects if technology.types.get(layer) == "CUT"}
            if len(cut_layers) != 1:
                fail(f"DEF via {name}: cannot tell its cut layer")
            cuts[name] = (len([layer for layer in rects if layer in cut_layers]), cut_layers.pop())
    return cuts


class Layout:
    """Supply metal of one net, by layer, in a coarse bucket grid, with the vias by position."""

    def __init__(self):
        self.rects = defaultdict(list)
        self.buckets = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(dict)

    def add_rect(self, layer, x1, y1, x2, y2, source):
        rects = self.rects[layer]
        index = len(rects)
        rects.append((x1, y1, x2, y2, source))
        grid = self.buckets[layer]
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                grid[(bx, by)].append(index)

    def add_via(self, cut_layer, x, y, name, cuts):
        known = self.vias[cut_layer].get((x, y))
        if known is None or cuts < known[1]:
            self.vias[cut_layer][(x, y)] = (name, cuts)

    def via_between(self, cut_layer, x0, y0, x1, y1):
        """The via under a via resistor, at either end or at a corner of the box that the ends span.

        The solver puts each end of a via on the nearest node of its layer, so the lower end
        can sit along the lower strap and the upper end along the upper one."""
        vias = self.vias.get(cut_layer, {})
        for point in ((x1, y1), (x0, y0), (x1, y0), (x0, y1)):
            if point in vias:
                return vias[point], point
        return None, None

    def near(self, layer, x1, y1, x2, y2):
        grid = self.buckets.get(layer, {})
        found = set()
        for bx in range(min(x1, x2) // BUCKET, max(x1, x2) // BUCKET + 1):
            for by in range(min(y1, y2) // BUCKET, max(y1, y2) // BUCKET + 1):
                found.update(grid.get((bx, by), ()))
        rects = self.rects[layer]
        return [rects[i] for i in found]


def read_layout(path, technology, macros, nets):
    sections = def_sections(path)
    scale = sections["units"]
    via_cuts = dict(technology.vias)
    via_cuts.update(def_via_cuts(sections["VIAS"], technology))
    layouts = {net: Layout() for net in nets}
    patterns = {net: [] for net in nets}

    # Special wiring
    for tokens in statements(sections["SPECIALNETS"]):
        net = tokens[1]
        if net not in layouts:
            continue
        layout = layouts[net]
        i = 2
        while i < len(tokens) and tokens[i] == "(":
            patterns[net].append((tokens[i + 1], tokens[i + 2]))
            i += 4
        read_special_wiring(tokens[i:], net, layout, via_cuts)
    missing = [net for net in nets if not layouts[net].rects]
    if missing:
        fail(f"{path}: no special wiring of {', '.join(missing)}")

    # Own supply pins of the level
    for tokens in statements(sections["PINS"]):
        if "NET" not in tokens or tokens[tokens.index("NET") + 1] not in layouts:
            continue
        read_pin(tokens, layouts[tokens[tokens.index("NET") + 1]])

    # Supply pins of placed cells, macros and partitions
    placed = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    shapes = {}
    for line in sections["COMPONENTS"].split(";"):
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component, master = words[1], words[2]
        position = placed.search(line)
        if position is None:
            continue
        if master not in macros:
            fail(f"{path}: component {component} is a {master}, which no LEF given defines")
        x, y, orient = int(position.group(1)), int(position.group(2)), position.group(3)
        for net in nets:
            key = (master, orient, net)
            if key not in shapes:
                shapes[key] = cell_shapes(macros[master], orient, patterns[net], scale)
            for pin, layer, x1, y1, x2, y2 in shapes[key]:
                if component_pin(patterns[net], component, pin):
                    layouts[net].add_rect(layer, x + x1, y + y1, x + x2, y + y2, ("pin", component, pin))
    return layouts, scale


def component_pin(patterns, component, pin):
    return any(c == "*" or c == component for c, p in patterns if p == pin)


def cell_shapes(macro, orient, patterns, scale):
    width, height = (round(v * scale) for v in macro.size)
    bx1, by1, bx2, by2 = orient_rect(0, 0, width, height, orient)
    shapes = []
    for pin, rects in macro.pins.items():
        if not any(p == pin for _, p in patterns):
            continue
        if pin in macro.unread:
            fail(f"{macro.name} pin {pin} has a POLYGON or VIA, which this check does not read")
        for layer, x1, y1, x2, y2 in rects:
            ox, oy = macro.origin
            r = orient_rect(round((x1 + ox) * scale), round((y1 + oy) * scale),
                            round((x2 + ox) * scale), round((y2 + oy) * scale), orient)
            shapes.append((pin, layer, r[0] - bx1, r[1] - by1, r[2] - bx1, r[3] - by1))
    return shapes


def read_pin(tokens, layout):
    name = tokens[1]
    ports = [[]]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "PORT":
            ports.append([])
        elif token == "LAYER":
            layer = tokens[i + 1]
            at = tokens.index("(", i)
            x1, y1 = int(tokens[at + 1]), int(tokens[at + 2])
            x2, y2 = int(tokens[at + 5]), int(tokens[at + 6])
            ports[-1].append(("rect", layer, x1, y1, x2, y2))
            i = at + 7
            continue
        elif token in ("POLYGON", "VIA") and tokens[i - 1] == "+":
            fail(f"pin {name} has a {token}, which this check does not read")
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5]
            ports[-1].append(("place", x, y, orient))
            i += 6
            continue
        i += 1
    for port in ports:
        places = [item for item in port if item[0] == "place"]
        rects = [item for item in port if item[0] == "rect"]
        if rects and len(places) != 1:
            fail(f"pin {name}: a port without exactly one placement")
        for _, layer, x1, y1, x2, y2 in rects:
            _, x, y, orient = places[0]
            r = orient_rect(x1, y1, x2, y2, orient)
            layout.add_rect(layer, x + r[0], y + r[1], x + r[2], y + r[3], ("level pin", name, layer))


def read_special_wiring(tokens, net, layout, via_cuts):
    i = 0
    layer = width = shape = None
    point = None
    while i < len(tokens):
        token = tokens[i]
        if token == "+" and i + 1 < len(tokens) and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            i += 2
            if tokens[i - 1] == "SHIELD":
                i += 1
            layer, width, point, shape = tokens[i], int(tokens[i + 1]), None, "wire"
            i += 2
        elif token == "NEW":
            layer, width, point, shape = tokens[i + 1], int(tokens[i + 2]), None, "wire"
            i += 3
        elif token == "+" and tokens[i + 1] == "SHAPE":
            shape = tokens[i + 2].lower()
            i += 3
        elif token == "+" and tokens[i + 1] in ("STYLE", "MASK"):
            i += 3
        elif token == "+" and tokens[i + 1] == "RECT":
            rect_layer = tokens[i + 2]
            at = tokens.index("(", i)
            x1, y1, x2, y2 = (int(tokens[at + k]) for k in (1, 2, 5, 6))
            layout.add_rect(rect_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), ("rect", net, rect_layer))
            layer = None
            i = at + 8
        elif token == "+" and tokens[i + 1] in ("POLYGON", "VIA"):
            fail(f"special net {net}: + {tokens[i + 1]} is not read by this check")
        elif token == "+":
            i += 2
            while i < len(tokens) and tokens[i] not in ("+", "NEW"):
                i += 1
        elif token == "(":
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            if layer is None or len(values) < 2:
                fail(f"special net {net}: unreadable point {' '.join(tokens[i:end + 1])}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else 0
            if point is not None:
                add_path(layout, layer, width, point, (x, y, extension), shape, net)
            point = (x, y, extension)
            i = end + 1
        elif token == "MASK":
            i += 2
        elif re.fullmatch(r"[A-Za-z_][\w.\[\]]*", token):
            if token not in via_cuts:
                fail(f"special net {net}: via {token} is defined neither in the DEF nor in the technology LEF")
            cuts, cut_layer = via_cuts[token]
            if point is None:
                fail(f"special net {net}: via {token} without a point")
            columns = rows = 1
            step_x = step_y = 0
            i += 1
            if i < len(tokens) and tokens[i] in ORIENTS:
                i += 1
            if i < len(tokens) and tokens[i] == "DO":
                columns, rows = int(tokens[i + 1]), int(tokens[i + 3])
                step_x, step_y = int(tokens[i + 5]), int(tokens[i + 6])
                i += 7
            for c in range(columns):
                for r in range(rows):
                    layout.add_via(cut_layer, point[0] + c * step_x, point[1] + r * step_y, token, cuts)
        else:
            fail(f"special net {net}: unexpected {token}")


def add_path(layout, layer, width, start, end, shape, net):
    """Special wiring ends flush with its points unless a point gives an extension."""
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = width // 2
    if x1 == x2:
        (low, e_low), (high, e_high) = sorted(((y1, e1), (y2, e2)))
        rect = (x1 - half, low - e_low, x1 + half, high + e_high)
    elif y1 == y2:
        (low, e_low), (high, e_high) = sorted(((x1, e1), (x2, e2)))
        rect = (low - e_low, y1 - half, high + e_high, y1 + half)
    else:
        fail(f"special net {net}: a diagonal wire on {layer} at ({x1} {y1}) is not read by this check")
    layout.add_rect(layer, *rect, (shape, net, layer))


# Currents

def read_currents(path, scale):
    if not os.path.isfile(path):
        fail(f"no current file {path}")
    with open(path, newline="") as f:
        rows = csv.reader(f)
        header = next(rows, None)
        if header is None or [h.strip() for h in header][:3] != HEADER[:3] or len(header) != 7:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                values = [float(v) for v in (row[1], row[2], row[4], row[5], row[6])]
                if not all(math.isfinite(v) for v in values):
                    raise ValueError
                yield (number, row[0], round(values[0] * scale), round(values[1] * scale),
                       row[3], round(values[2] * scale), round(values[3] * scale), abs(values[4]))
            except ValueError:
                fail(f"{path}:{number}: unreadable line {','.join(row)}")


def narrowest_width(layout, layer, x1, y1, x2, y2, slack):
    """Narrowest metal width along an axis-parallel segment, or None where some part lies on no metal."""
    horizontal = y1 == y2
    if horizontal:
        along, across = sorted((x1, x2)), y1
    else:
        along, across = sorted((y1, y2)), x1
    spans = []
    for rx1, ry1, rx2, ry2, source in layout.near(layer, x1, y1, x2, y2):
        if horizontal:
            inside = ry1 - slack <= across <= ry2 + slack
            low, high, width = rx1, rx2, ry2 - ry1
        else:
            inside = rx1 - slack <= across <= rx2 + slack
            low, high, width = ry1, ry2, rx2 - rx1
        if inside and low - slack <= along[1] and high + slack >= along[0]:
            spans.append((low - slack, high + slack, width, source))
    if not spans:
        return None
    if along[0] == along[1]:
        best = max((s for s in spans if s[0] <= along[0] <= s[1]), key=lambda s: s[2], default=None)
        return (best[2], best[3]) if best else None
    edges = sorted({along[0], along[1]} | {s[0] for s in spans if along[0] < s[0] < along[1]}
                   | {s[1] for s in spans if along[0] < s[1] < along[1]})
    narrowest = None
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        covering = [s for s in spans if s[0] <= middle <= s[1]]
        if not covering:
            return None
        widest = max(covering, key=lambda s: (s[2], RANK.get(s[3][0], 2)))
        if narrowest is None or widest[2] < narrowest[0]:
            narrowest = (widest[2], widest[3])
    return narrowest


def oblique_width(layout, layer, x1, y1, x2, y2, slack):
    """Narrowest metal along a slanted segment, sampled every 10 database units, or None off the metal.

    The solver joins the nodes of merged cell pin shapes (a rail with its fingers) in a
    chain, so a segment can run from the finger of one cell over the rail into the finger
    of the next. Each sample takes the widest shape that holds it, by its narrow side."""
    rects = layout.near(layer, x1, y1, x2, y2)
    steps = max(1, math.ceil(math.hypot(x2 - x1, y2 - y1) / 10))
    narrowest = None
    for step in range(steps + 1):
        x = x1 + (x2 - x1) * step / steps
        y = y1 + (y2 - y1) * step / steps
        holding = [r for r in rects if r[0] - slack <= x <= r[2] + slack and r[1] - slack <= y <= r[3] + slack]
        if not holding:
            return None
        widest = max(holding, key=lambda r: min(r[2] - r[0], r[3] - r[1]))
        width = min(widest[2] - widest[0], widest[3] - widest[1])
        if narrowest is None or width < narrowest[0]:
            narrowest = (width, widest[4])
    return narrowest


def describe(source):
    kind = source[0]
    if kind == "pin":
        return f"pin {source[2]} of {source[1]}"
    if kind == "level pin":
        return f"level pin {source[1]}"
    if kind == "via":
        return f"via {source[1]}"
    return kind


def check_net(net, path, layout, technology, scale, worst, segments, kinds):
    slack = 1
    over = 0
    count = 0
    for number, layer0, x0, y0, layer1, x1, y1, current in read_currents(path, scale):
        count += 1
        milliamps = current * 1000
        if layer0 == layer1:
            if x0 == x1 or y0 == y1:
                found = narrowest_width(layout, layer0, x0, y0, x1, y1, slack)
                shape = "straight"
            else:
                found = oblique_width(layout, layer0, x0, y0, x1, y1, slack)
                shape = "oblique"
            if found is None:
                fail(f"{path}:{number}: no {layer0} metal of {net} holds the segment "
                     f"({x0 / scale:.3f} {y0 / scale:.3f}) to ({x1 / scale:.3f} {y1 / scale:.3f})")
            width, source = found
            if width <= 0:
                fail(f"{path}:{number}: zero width metal under the segment on {layer0}")
            layer = layer0
            location = ((x0 + x1) / 2, (y0 + y1) / 2)
            density = milliamps / (width / scale)
            kinds[(layer, source[0], shape)] += 1
        else:
            layer = technology.cut_between(layer0, layer1)
            if layer is None:
                fail(f"{path}:{number}: no single cut layer between {layer0} and {layer1}")
            via, point = layout.via_between(layer, x0, y0, x1, y1)
            if via is None:
                fail(f"{path}:{number}: no {layer} via of {net} between ({x0 / scale:.3f} {y0 / scale:.3f}) "
                     f"and ({x1 / scale:.3f} {y1 / scale:.3f})")
            source = ("via", via[0])
            location = point
            density = milliamps / via[1]
            kinds[(layer, "via", "at an end" if point in ((x0, y0), (x1, y1)) else "at a corner")] += 1
        limit = technology.limit(layer)
        share = density / limit
        if share > 1:
            over += 1
        key = (net, layer)
        segments[key] += 1
        if key not in worst or share > worst[key][0]:
            worst[key] = (share, density, limit, (location[0] / scale, location[1] / scale), describe(source))
    if count == 0:
        fail(f"{path}: no segments")
    return over, count


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and partition LEFs")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    technology = Technology(args.tech_lef)
    macros = read_macros(args.lef)
    layouts, scale = read_layout(args.def_file, technology, macros, args.nets)

    worst = {}
    segments = defaultdict(int)
    kinds = defaultdict(int)
    over = total = 0
    for net in args.nets:
        net_over, count = check_net(net, os.path.join(args.ir, f"{net}.current.csv"), layouts[net],
                                    technology, scale, worst, segments, kinds)
        over += net_over
        total += count

    print(f"{'net':<5} {'layer':<10} {'segments':>8} {'worst mA/um or mA/cut':>22} {'limit':>6} {'share':>8}  location (um), on")
    order = {layer: i for i, layer in enumerate(technology.order)}
    for (net, layer), (share, density, limit, (x, y), source) in sorted(
            worst.items(), key=lambda item: (item[0][0], order.get(item[0][1], 0))):
        print(f"{net:<5} {layer:<10} {segments[(net, layer)]:>8} {density:>22.4g} {limit:>6g} {share:>7.1%}  "
              f"({x:.2f} {y:.2f}), {source}")
    print("segments by layer and metal:")
    for (layer, kind, shape), count in sorted(kinds.items(), key=lambda item: (order.get(item[0][0], 0), item[0])):
        print(f"  {layer:<10} {kind:<10} {shape:<11} {count}")
    (net, layer), top = max(worst.items(), key=lambda item: item[1][0])
    print(f"current density of {', '.join(args.nets)}: {total} segments, worst {top[0]:.1%} of the limit "
          f"({net} {layer}), {over} over the limit")
    print("CURRENT DENSITY PASS" if over == 0 else "CURRENT DENSITY FAIL")
    return 0 if over == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
