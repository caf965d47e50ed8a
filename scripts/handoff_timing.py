#!/usr/bin/env python3
"""Port slacks of the top's timing views in a wrapper against the top's sign-off."""

import argparse
import fnmatch
import math
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Port groups of the functional mode: name, direction, patterns
GROUPS = [
    ("m0_axi in", "input", ["m0_axi_*"]),
    ("m0_axi out", "output", ["m0_axi_*"]),
    ("m1_axi in", "input", ["m1_axi_*"]),
    ("m1_axi out", "output", ["m1_axi_*"]),
    ("bar in", "input", ["bar_*"]),
    ("bar out", "output", ["bar_*"]),
    ("s_axil in", "input", ["s_axil_*"]),
    ("s_axil out", "output", ["s_axil_*"]),
    ("cfg_clk_phase", "output", ["cfg_clk_phase"]),
    ("scan in", "input", ["scan_in*"]),
    ("scan out", "output", ["scan_out*"]),
    ("slice_scan in", "input", ["slice_scan_in*"]),
    ("slice_scan out", "output", ["slice_scan_out*"]),
    ("resets", "input", ["rst_n", "cfg_rst_n"]),
]

# The resets are path delays that ignore the clock latency. The view holds
# them as setup checks from the clock pin, latency included, so they are
# shown and not compared.
NOT_COMPARED = {"resets": "path delay without clock latency, held in the view as a setup check"}


class Failure(Exception):
    pass


def group_of(port, direction):
    for name, group_direction, patterns in GROUPS:
        if group_direction == direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def signoff_slacks(path, directions):
    """Worst setup and hold slack of each port group, in ps, from the sign-off timer's table.

    An input's figure is the least slack of the endpoints whose worst path starts at it, an
    output's that of the port itself."""
    worst = {}
    lines = 0
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise Failure(f"unparsed line in {path}: {line.strip()}")
            _, side, kind, _, value, endpoint, startpoint = fields
            port = endpoint if kind.startswith("output") else startpoint
            if port not in directions:
                continue
            group = group_of(port, directions[port])
            if group is None:
                continue
            key = (group, "setup" if side == "max" else "hold")
            worst[key] = min(worst.get(key, math.inf), 1000 * float(value))
            lines += 1
    if lines == 0:
        raise Failure(f"{path} has no port slack")
    return worst


def view_slacks(path):
    worst = {}
    directions = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Failure(f"unparsed line in {path}: {line.strip()}")
            port, direction, setup, hold = fields
            directions[port] = direction
            group = group_of(port, direction)
            if group is None:
                continue
            for check, value in (("setup", setup), ("hold", hold)):
                if value.upper() in ("INF", "-INF", ""):
                    continue
                worst[(group, check)] = min(worst.get((group, check), math.inf), float(value))
    if not directions:
        raise Failure(f"{path} lists no port")
    return worst, directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off timing folder of the mode")
    parser.add_argument("--slacks", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--mode", default="func", help="mode of the views and of the sign-off folder")
    parser.add_argument("--pessimistic-ps", type=float, default=5.0, help="most that a view may read below sign-off")
    parser.add_argument("--optimistic-ps", type=float, default=1.0, help="most that a view may read above sign-off")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = [f"dcr_top timing views in a wrapper against sign-off ({args.signoff}), {args.mode} mode",
             f"bar: view at most {args.pessimistic_ps} ps below and {args.optimistic_ps} ps above sign-off",
             "worst slack of each port group in ps: view, sign-off, view minus sign-off", ""]
    failed = []
    try:
        for entry in args.slacks:
            corner, _, path = entry.partition("=")
            if corner not in CORNERS or not path:
                raise Failure(f"bad --slacks entry {entry}")
            view, directions = view_slacks(path)
            signoff = signoff_slacks(args.signoff / CORNERS[corner] / "sta.tsv", directions)
            lines.append(f"{corner} ({CORNERS[corner]})")
            lines.append(f"  {'group':<16}{'check':<7}{'view':>9}{'sign-off':>10}{'diff':>8}")
            for name, _, _ in GROUPS:
                for check in ("setup", "hold"):
                    key = (name, check)
                    if key not in view and key not in signoff:
                        continue
                    if key not in view or key not in signoff:
                        side = "view" if key not in view else "sign-off"
                        lines.append(f"  {name:<16}{check:<7}  no {side} figure")
                        if name not in NOT_COMPARED:
                            failed.append(f"{args.mode} {corner} {name} {check}: no {side} figure")
                        continue
                    difference = view[key] - signoff[key]
                    note = ""
                    if name in NOT_COMPARED:
                        note = f"  not compared: {NOT_COMPARED[name]}"
                    elif difference < -args.pessimistic_ps or difference > args.optimistic_ps:
                        note = "  OVER"
                        failed.append(f"{args.mode} {corner} {name} {check}: {difference:+.1f} ps")
                    lines.append(f"  {name:<16}{check:<7}{view[key]:>9.1f}{signoff[key]:>10.1f}"
                                 f"{difference:>+8.1f}{note}")
            lines.append("")
    except (Failure, OSError, ValueError) as error:
        print(f"error {error}")
        print("FAIL")
        return 1

    lines += [f"outside the bar: {item}" for item in failed]
    lines.append("FAIL" if failed else "PASS")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
