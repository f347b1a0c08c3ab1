#!/usr/bin/env python3
"""Copies a level's supply currents scaled up, for a current density run that must fail.

The partition's worst segment measures 10.4% of its limit (VSS Metal1) and the top's 7.3%
(VDD Metal1), so the default factor of 20 takes either level well over the limit. With
--stray, one Metal1 segment outside the die is added as well, which the check must refuse
to judge (status 2).

Usage: current_density_case.py --ir DIR --out DIR [--factor F] [--nets VDD VSS] [--stray]
"""
import argparse
import csv
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--factor", type=float, default=20.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--stray", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for net in args.nets:
        source = os.path.join(args.ir, f"{net}.current.csv")
        if not os.path.isfile(source):
            print(f"current density case: no {source}", file=sys.stderr)
            return 2
        with open(source, newline="") as f, open(os.path.join(args.out, f"{net}.current.csv"), "w", newline="") as g:
            rows = csv.reader(f)
            out = csv.writer(g, lineterminator="\n")
            out.writerow(next(rows))
            for row in rows:
                out.writerow(row[:6] + [f"{float(row[6]) * args.factor:.4e}"])
            if args.stray:
                out.writerow(["Metal1", "-50.0000", "-50.0000", "Metal1", "-40.0000", "-50.0000", "1.000e-06"])
    print(f"current density case: {', '.join(args.nets)} currents times {args.factor:g} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
