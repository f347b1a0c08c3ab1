#!/usr/bin/env python3
"""Splice the wiring of an ECO's changed nets into its patched DEF.

usage: def_splice.py PATCHED_DEF ROUTED_DEF CHANGED_NETS OUT_DEF

PATCHED_DEF holds the ECO's edits with the changed nets unrouted and every
other net's wiring as it was. ROUTED_DEF comes from the scratch session that
routed the changed nets with all other nets held as special wiring. OUT_DEF is
PATCHED_DEF with, from ROUTED_DEF, each changed net's statement, each
component that ROUTED_DEF adds (antenna diodes) and each via definition that
it adds. Everything else is copied from PATCHED_DEF line for line.
"""
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "NETS")


def read_sections(path):
    """Lines of the file, and for each section its statements by name."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    sections = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        head = re.match(r"^(VIAS|COMPONENTS|NETS) (\d+) ;$", line)
        if not head:
            index += 1
            continue
        kind = head.group(1)
        start = index
        statements = {}
        order = []
        index += 1
        current = None
        while not lines[index].startswith("END " + kind):
            line = lines[index]
            match = re.match(r"^\s*- (\S+)", line)
            if current is None:
                if not match:
                    raise SystemExit(f"{path}:{index + 1}: no statement start in {kind}")
                current = [match.group(1), index]
            if line.rstrip().endswith(";"):
                name, first = current
                if name in statements:
                    raise SystemExit(f"{path}:{first + 1}: {kind} {name} twice")
                statements[name] = lines[first:index + 1]
                order.append(name)
                current = None
            index += 1
        if current is not None:
            raise SystemExit(f"{path}: {kind} ends inside {current[0]}")
        sections[kind] = {"start": start, "end": index, "count": int(head.group(2)),
                          "statements": statements, "order": order}
        if len(order) != int(head.group(2)):
            raise SystemExit(f"{path}: {kind} says {head.group(2)} and holds {len(order)}")
        index += 1
    for kind in ("COMPONENTS", "NETS"):
        if kind not in sections:
            raise SystemExit(f"{path}: no {kind} section")
    return lines, sections


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    patched_path, routed_path, changed_path, out_path = sys.argv[1:]
    with open(changed_path) as stream:
        changed = [name for name in stream.read().split("\n") if name]
    lines, patched = read_sections(patched_path)
    _, routed = read_sections(routed_path)

    replaced = {}
    for name in changed:
        for where, sections in (("patched", patched), ("routed", routed)):
            if name not in sections["NETS"]["statements"]:
                raise SystemExit(f"changed net {name} is not in the {where} DEF")
        old = patched["NETS"]["statements"][name]
        new = routed["NETS"]["statements"][name]
        if any("+ ROUTED" in line for line in old):
            raise SystemExit(f"changed net {name} is still routed in the patched DEF")
        if not any("+ ROUTED" in line for line in new):
            raise SystemExit(f"changed net {name} is not routed in the routed DEF")
        replaced[name] = new

    added = {}
    for kind in ("VIAS", "COMPONENTS"):
        if kind not in routed:
            continue
        if kind not in patched:
            raise SystemExit(f"the routed DEF adds a {kind} section")
        names = [name for name in routed[kind]["order"] if name not in patched[kind]["statements"]]
        added[kind] = [routed[kind]["statements"][name] for name in names]
        gone = [name for name in patched[kind]["order"] if name not in routed[kind]["statements"]]
        if gone:
            raise SystemExit(f"the routed DEF lacks {len(gone)} {kind} of the patched DEF, first {gone[0]}")
    # An added component must be on a changed net, or the held nets changed
    for statement in added.get("COMPONENTS", []):
        name = re.match(r"^\s*- (\S+)", statement[0]).group(1)
        if not any(f"( {name} " in " ".join(lines_) for lines_ in replaced.values()):
            raise SystemExit(f"added component {name} is on no changed net")

    out = []
    index = 0
    for kind in sorted(patched, key=lambda k: patched[k]["start"]):
        section = patched[kind]
        out.extend(lines[index:section["start"]])
        extra = added.get(kind, [])
        out.append(f"{kind} {section['count'] + len(extra)} ;")
        for name in section["order"]:
            if kind == "NETS" and name in replaced:
                out.extend(replaced[name])
            else:
                out.extend(section["statements"][name])
        for statement in extra:
            out.extend(statement)
        index = section["end"]
    out.extend(lines[index:])
    with open(out_path, "w") as stream:
        stream.write("\n".join(out))
    print(f"def_splice: {len(replaced)} nets, {len(added.get('COMPONENTS', []))} components, "
          f"{len(added.get('VIAS', []))} vias from {routed_path}")


if __name__ == "__main__":
    main()
