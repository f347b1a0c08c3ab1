#!/usr/bin/env python3
"""Copies each corner's SPEF with every capacitance, to ground and coupling, scaled.

Usage: scale_spef.py SOURCE_DIR TARGET_DIR FACTOR
"""
import glob
import os
import sys


def scale_file(source, target, factor):
    section = None
    nets = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "*D_NET":
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
            elif fields and fields[0].startswith("*"):
                section = fields[0]
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    return nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source_dir, target_dir, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    sources = sorted(glob.glob(os.path.join(source_dir, "*.spef")))
    if not sources:
        sys.exit(f"scale_spef: no SPEF in {source_dir}")
    os.makedirs(target_dir, exist_ok=True)
    for source in sources:
        nets = scale_file(source, os.path.join(target_dir, os.path.basename(source)), factor)
        if nets == 0:
            sys.exit(f"scale_spef: {source} has no net")
        print(f"scale_spef: {os.path.basename(source)}, {nets} nets, capacitance x {factor}")


if __name__ == "__main__":
    main()
