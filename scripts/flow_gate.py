#!/usr/bin/env python3
"""Gate of a layout run: fails on a flow fault that signoff/pending does not list."""

import argparse
import re
import sys
from pathlib import Path

# figure, failing test, the sign-off check whose pending row may cover it
RULES = [
    ("setup_wns_ps", lambda v: v < 0, "slack"),
    ("hold_wns_ps", lambda v: v < 0, "slack"),
    ("unconstrained_endpoints", lambda v: v > 0, "constrained"),
    ("timing_loops", lambda v: v > 0, "constrained"),
    ("placement_errors", lambda v: v > 0, "macros"),
    ("unconnected_supply_pins", lambda v: v > 0, "grid"),
    ("unrouted_nets", lambda v: v > 0, "routing"),
    ("router_violations", lambda v: v > 0, "routing"),
]

# constraint lines that matched nothing, as the timer words them
UNMATCHED = re.compile(r"\b(STA|ORD)-\d+.*\b(not found|no match|matches no|could not find)\b", re.I)


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def covered(keys, level, check):
    for key in keys:
        parts = key.split(":")
        if len(parts) < 2:
            continue
        name = parts[0].replace("*", ".*")
        if re.fullmatch(name, level) and parts[1] == check:
            return key
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("log")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    log = Path(args.log)
    if not log.exists():
        print(f"FAIL {args.level}: no check log {log}")
        return 1
    text = log.read_text()
    figures = {}
    for line in text.splitlines():
        match = re.fullmatch(r"([a-z_]+) (\S+)", line.strip())
        if match:
            figures[match.group(1)] = match.group(2)

    keys = pending_keys(Path(args.pending))
    failed = False
    for figure, test, check in RULES:
        if figure not in figures:
            print(f"FAIL {args.level}: figure {figure} missing from {log}")
            failed = True
            continue
        try:
            value = float(figures[figure])
        except ValueError:
            print(f"FAIL {args.level}: {figure} reads {figures[figure]}")
            failed = True
            continue
        status = "ok"
        if test(value):
            row = covered(keys, args.level, check)
            status = f"open ({row})" if row else "FAIL"
            failed = failed or not row
        print(f"{args.level} {figure} {value:g} {status}")

    unmatched = [line for line in text.splitlines() if UNMATCHED.search(line)]
    for line in unmatched:
        print(f"{args.level} unmatched constraint: {line.strip()}")
    if unmatched:
        row = covered(keys, args.level, "sdc")
        failed = failed or not row

    print(("FAIL " if failed else "PASS ") + args.level)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
