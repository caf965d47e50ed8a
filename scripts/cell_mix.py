#!/usr/bin/env python3
"""Cell count and threshold-voltage mix of gate-level netlists."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?([\\A-Za-z_][^\s(]*)\s*\(", re.M)
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)", re.I)


def count(paths):
    cells = Counter()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for master, _ in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "inout", "assign", "reg"):
                continue
            cells[master] += 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--max-slvt-pct", type=float)
    parser.add_argument("--max-cells", type=int)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    cells = count(args.netlists)
    flavors = Counter()
    others = Counter()
    for master, number in cells.items():
        if PHYSICAL.match(master):
            continue
        match = FLAVOR.search(master)
        if match:
            flavors[match.group(1)] += number
        else:
            others[master] += number
    standard = sum(flavors.values())
    if standard == 0:
        print(f"FAIL {args.label}: no standard cell found in {' '.join(args.netlists)}")
        return 1

    slvt_pct = 100.0 * flavors["SL"] / standard
    print(f"{args.label} standard_cells {standard}")
    for flavor in ("R", "L", "SL", "SRAM"):
        print(f"{args.label} cells_{flavor} {flavors[flavor]}")
    for master, number in sorted(others.items()):
        print(f"{args.label} other {master} {number}")
    print(f"{args.label} slvt_pct {slvt_pct:.2f}")

    failed = False
    if args.max_slvt_pct is not None and slvt_pct > args.max_slvt_pct:
        print(f"FAIL {args.label}: SLVT share {slvt_pct:.2f}% above {args.max_slvt_pct}%")
        failed = True
    if args.max_cells is not None and standard > args.max_cells:
        print(f"FAIL {args.label}: {standard} cells above {args.max_cells}")
        failed = True
    if not failed:
        print(f"PASS {args.label}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
