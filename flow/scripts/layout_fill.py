#!/usr/bin/env python3
"""Active and metal fill of a finished level's GDS, added to the design's own top cell.

Usage: layout_fill.py GDS DESIGN RULES [--output GDS] [--threads N]
(a Python with the klayout module; RULES is the level's layout_fill.json)
"""
import argparse
import fnmatch
import json
import multiprocessing
import sys
import time

import klayout.db as db

layout = None
top = None
rules = None
die = None


def layer_index(spec):
    number, datatype = (int(field) for field in spec.split("/"))
    return layout.layer(number, datatype)


def load(path, design, rules_path):
    global layout, top, rules, die
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"layout_fill: {path} has no cell {design}")
    with open(rules_path) as handle:
        rules = json.load(handle)
    die = die_box()

    # Cells that block a fill layer: those matching the rule's patterns
    # that draw one of the layers the fill must keep clear of.
    children = [layout.cell(index) for index in top.called_cells()]
    for rule in rules["layers"]:
        rule["fill_index"] = layer_index(rule["fill"])
        rule["clear_indexes"] = [(layer_index(spec), space) for spec, space in rule["space_to"].items()]
        blocking = set()
        for cell in children:
            if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in rule["keep_out_cells"]):
                continue
            if any(not cell.bbox(index).empty() for index, _ in rule["clear_indexes"]):
                blocking.add(cell.cell_index())
        rule["blocking"] = blocking


def die_box():
    boundary = layout.find_layer(189, 4)
    if boundary is not None and not top.shapes(boundary).is_empty():
        return db.Region(top.shapes(boundary)).bbox()
    return top.bbox()


def fill_tile(box):
    dbu = layout.dbu
    scratch = db.Layout()
    scratch.dbu = dbu
    target = scratch.create_cell("target")
    scratch_layer = scratch.layer(0, 0)
    added = {}

    for rule in rules["layers"]:
        space = round(rule["space"] / dbu)
        grid = round(rules["grid"] / dbu)
        area = db.Region(box.enlarged(-space // 2, -space // 2))
        area &= db.Region(die.enlarged(-round(rule["outline_space"] / dbu), -round(rule["outline_space"] / dbu)))

        # Outlines of blocking cells
        cell_space = round(rule["cell_space"] / dbu)
        outlines = db.Region()
        for instance in top.each_overlapping_inst(box.enlarged(cell_space, cell_space)):
            if instance.cell_index in rule["blocking"]:
                outlines.insert(instance.bbox())
        area -= outlines.sized(cell_space)
        if area.is_empty():
            continue

        # Drawn shapes and earlier fill, each with its own clearance
        probe = area.bbox().enlarged(round(5.0 / dbu), round(5.0 / dbu))
        obstacles = db.Region()
        for index, clearance in rule["clear_indexes"]:
            shapes = top.begin_shapes_rec_touching(index, probe)
            shapes.unselect_cells(list(rule["blocking"]))
            found = db.Region(shapes)
            if not found.is_empty():
                obstacles += found.sized(round(clearance / dbu))
        area -= obstacles

        boxes = []
        sizes = {(round(width / dbu), round(height / dbu)) for width, height in rule["shapes"]}
        for width, height in rule["shapes"]:
            if area.is_empty():
                break
            shape = db.Box(0, 0, round(width / dbu), round(height / dbu))
            pattern = scratch.create_cell("pattern")
            pattern.shapes(scratch_layer).insert(shape)
            target.fill_region(area.sized(-grid), pattern.cell_index(), shape, db.Vector(shape.width() + space, 0),
                               db.Vector(0, shape.height() + space), None, None, db.Vector(), None, db.Box())
            placed = [polygon.bbox() for polygon in db.Region(target.begin_shapes_rec(scratch_layer)).each()]
            placed = [item.moved(-(item.left % grid), -(item.bottom % grid)) for item in placed]
            target.clear()
            scratch.delete_cell(pattern.cell_index())
            if not placed:
                continue

            # Separate polygons of the area are filled on their own grids, so
            # two of them that meet at a corner can give fill that touches or
            # breaks the space rule.  Such shapes are dropped.
            earlier = db.Region()
            for item in boxes:
                earlier.insert(db.Box(*item))
            fresh = db.Region()
            fresh.merged_semantics = False
            for item in placed:
                fresh.insert(item)
            merged = (fresh + earlier).merged()
            close = merged.space_check(space, False, db.Metrics.Euclidian).polygons(1)
            for polygon in merged.each():
                extent = polygon.bbox()
                if not polygon.is_box() or (extent.width(), extent.height()) not in sizes:
                    close.insert(polygon)
            kept = fresh.not_interacting(close) if not close.is_empty() else fresh
            boxes += [(item.left, item.bottom, item.right, item.top) for item in (p.bbox() for p in kept.each())]
            area -= (earlier + kept).sized(space)
        if boxes:
            added[rule["name"]] = boxes
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("design")
    parser.add_argument("rules")
    parser.add_argument("--output")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    start = time.time()

    load(args.gds, args.design, args.rules)
    step = round(rules["tile"] / layout.dbu)
    tiles = [db.Box(x, y, min(x + step, die.right), min(y + step, die.top))
             for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]
    print(f"layout_fill: {args.design} {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
          f"{len(tiles)} tiles")

    # Tiles in worker processes, each with its own copy of the layout
    counts = {rule["name"]: 0 for rule in rules["layers"]}
    targets = {rule["name"]: top.shapes(rule["fill_index"]) for rule in rules["layers"]}
    with multiprocessing.Pool(args.threads, initializer=load,
                              initargs=(args.gds, args.design, args.rules)) as pool:
        for added in pool.imap(fill_tile, tiles, chunksize=1):
            for name, boxes in added.items():
                for item in boxes:
                    targets[name].insert(db.Box(*item))
                counts[name] += len(boxes)

    for name, count in counts.items():
        print(f"layout_fill: {name} {count} shapes")
    if not any(counts.values()):
        sys.exit("layout_fill: no fill shape was added")
    # Without dates, so that a rebuild gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output or args.gds, options)
    print(f"layout_fill: done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
