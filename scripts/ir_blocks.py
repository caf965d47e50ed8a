#!/usr/bin/env python3
"""Static drop of the top's own grid, from sign-off's node voltages.

Sign-off's drop analysis of the top draws each hardened slice's whole
current at one node in the middle of the instance. This reads the node
voltages that it writes and gives the worst drop both with and without the
nodes of the named block instances, and fails on the second.
"""

import argparse
import csv
import fnmatch
import sys
from pathlib import Path


def worst(path, supply, ground, blocks):
    rows = 0
    own = (0.0, None)
    block = (0.0, None)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header != expected:
            raise ValueError(f"{path}: header {header}, expected {expected}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise ValueError(f"{path}:{number}: unread line {row}")
            instance = row[0]
            voltage = float(row[5])
            drop = voltage if ground else supply - voltage
            where = f"{instance} ({row[3]}, {row[4]})"
            rows += 1
            if any(fnmatch.fnmatchcase(instance, pattern) for pattern in blocks):
                if drop > block[0]:
                    block = (drop, where)
            elif drop > own[0]:
                own = (drop, where)
    if rows == 0:
        raise ValueError(f"{path}: no node")
    return rows, own, block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", type=Path)
    parser.add_argument("--supply", type=float, default=0.7, help="volts")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--block", action="append", default=[], help="instance pattern of a hardened block")
    args = parser.parse_args()

    failed = False
    for net, ground in (("VDD", False), ("VSS", True)):
        path = args.ir_folder / f"{net}.voltage.csv"
        try:
            rows, own, block = worst(path, args.supply, ground, args.block)
        except (OSError, ValueError) as error:
            print(f"FAIL {net}: {error}")
            failed = True
            continue
        own_pct = 100.0 * own[0] / args.supply
        block_pct = 100.0 * block[0] / args.supply
        verdict = "PASS" if own_pct <= args.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {net}: {own_pct:.2f}% ({1000 * own[0]:.1f} mV) at {own[1]} without the block nodes, "
              f"limit {args.limit_pct}%; block nodes {block_pct:.2f}% at {block[1]}; {rows} nodes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
