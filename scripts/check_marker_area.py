"""Minimum-area markers of a black-boxed top, measured again on the real GDS.

Sign-off's DRC of the top keeps only the partitions' shapes near the top's own
metal. Where that view cuts a via pad off a partition's wire, the deck marks a
minimum-area fault that the merged GDS does not have. For every marker of the
named rules this measures the merged polygon under it in the full GDS, and fails
on any polygon under the rule's area, on a marker with no metal under it, and on
a marker file that cannot be read.

    $PYTHON_EXE scripts/check_marker_area.py GDS TOP MARKERS.lyrdb
"""
import re
import sys

import klayout.db as db

# rule: (layer, datatype, least area in um2), from the kit's rules
RULES = {
    "M1.d": (8, 0, 0.09),
    "M2.d": (10, 0, 0.144),
    "M3.d": (30, 0, 0.144),
    "M4.d": (50, 0, 0.144),
    "M5.d": (67, 0, 0.144),
}


def markers(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    items = re.findall(r"<item>(.*?)</item>", text, re.S)
    if "<report-database>" not in text:
        sys.exit(f"FAIL {path} is not a marker database")
    found = []
    for item in items:
        rule = re.search(r"<category>'?([^'<]+)'?</category>", item)
        shape = re.search(r"polygon: \(([^)]*)\)|box: \(([^)]*)\)", item)
        if not rule or not shape:
            sys.exit(f"FAIL unreadable marker in {path}: {item[:120]}")
        if rule.group(1) not in RULES:
            continue
        points = [tuple(map(float, point.split(","))) for point in re.split(r"[;]", shape.group(1) or shape.group(2))]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        found.append((rule.group(1), db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    gds, top_name, marker_file = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(top_name):
        sys.exit(f"FAIL {gds} has no cell {top_name}")
    top = layout.cell(top_name)
    failed = 0
    found = markers(marker_file)
    for rule, box in found:
        number, datatype, least = RULES[rule]
        layer = layout.layer(number, datatype)
        spot = db.Region(box.to_itype(layout.dbu))
        near = db.Region(top.begin_shapes_rec_touching(layer, box.enlarged(2.0, 2.0))).merged()
        under = [polygon.area() * layout.dbu ** 2 for polygon in near.interacting(spot).each()]
        if not under:
            print(f"FAIL  {rule} at ({box.center().x:.3f}, {box.center().y:.3f}): no metal under the marker")
            failed += 1
            continue
        area = min(under)
        ok = area >= least
        failed += not ok
        print(f"{'ok   ' if ok else 'FAIL '} {rule} at ({box.center().x:.3f}, {box.center().y:.3f}): "
              f"{area:.4f} um2 in the merged GDS, least {least}")
    print(f"{len(found) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
