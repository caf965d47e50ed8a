#!/usr/bin/env python3
"""The slice's Liberty views in a wrapper against its routed netlist, by port group."""

import argparse
import fnmatch
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SESSIONS = ("netlist", "view")
CHECKS = ("setup", "hold")

# Port groups by interface: name, direction, patterns. A port takes the
# first group that fits, so each credit comes ahead of its interface.
GROUPS = [
    ("in_credit", "output", ["in_credit"]),
    ("in_*", "input", ["in_*"]),
    ("req_credit", "input", ["req_credit"]),
    ("req_*", "output", ["req_*"]),
    ("out_credit", "input", ["out_credit"]),
    ("out_*", "output", ["out_*"]),
    ("rsp_*", "input", ["rsp_*"]),
    ("st_*", "output", ["st_*"]),
    ("scan_in*", "input", ["scan_in*"]),
    ("scan_out*", "output", ["scan_out*"]),
    ("rst_n", "input", ["rst_n"]),
]


class Failure(Exception):
    pass


def group_of(port, direction):
    for name, group_direction, patterns in GROUPS:
        if direction == group_direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def read_slacks(path):
    """Port slacks and the session's figures from one session's table."""
    ports = {}
    figures = {}
    if not path.is_file():
        raise Failure(f"missing {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# ") and len(line.split()) == 3:
                figures[line.split()[1]] = line.split()[2]
                continue
            if len(fields) != 4 or fields[1] not in ("input", "output"):
                raise Failure(f"unparsed line {number} of {path}: {line.strip()}")
            port, direction, setup, hold = fields
            values = []
            for value in (setup, hold):
                if value == "none":
                    values.append(None)
                    continue
                try:
                    values.append(float(value))
                except ValueError:
                    raise Failure(f"unparsed line {number} of {path}: {line.strip()}") from None
            ports[port] = (direction, *values)
    for key in ("session", "mode", "corner", "seconds", "peak_gb"):
        if key not in figures:
            raise Failure(f"{path} has no {key} line")
    if not ports:
        raise Failure(f"{path} lists no port")
    return ports, figures


def group_figures(ports):
    """Worst slack and its port for each group and check; ports timed but in no group."""
    worst = {}
    stray = []
    for port, (direction, *values) in ports.items():
        group = group_of(port, direction)
        for check, value in zip(CHECKS, values):
            if value is None:
                continue
            if group is None:
                stray.append(f"{port} {check}")
                continue
            key = (group, check)
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, port)
    return worst, stray


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True, help="folder of the sessions' slack tables")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--pessimistic-ps", type=float, default=5.0, help="most that the view may read below the netlist")
    parser.add_argument("--optimistic-ps", type=float, default=1.0, help="most that the view may read above the netlist")
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = ["dcr_slice Liberty views in a wrapper against the routed netlist",
             f"bar: view at most {args.pessimistic_ps:g} ps below and {args.optimistic_ps:g} ps above the netlist",
             "worst slack of each port group in ps, port delays from the clock edge at the clk port", ""]
    failed = []
    costs = []
    try:
        for mode in args.modes.split():
            for corner in args.corners.split():
                if corner not in CORNERS:
                    raise Failure(f"unknown corner {corner}")
                sides = {}
                for session in SESSIONS:
                    path = args.work / f"slacks_{mode}_{corner}_{session}.tsv"
                    ports, figures = read_slacks(path)
                    if (figures["session"], figures["mode"], figures["corner"]) != (session, mode, corner):
                        raise Failure(f"{path} holds the {figures['session']} session of "
                                      f"{figures['mode']} {figures['corner']}")
                    sides[session] = (ports, figures)
                    costs.append((mode, corner, session, figures["seconds"], figures["peak_gb"]))

                netlist_ports, view_ports = sides["netlist"][0], sides["view"][0]
                for port in sorted(set(netlist_ports) ^ set(view_ports)):
                    side = "netlist" if port in netlist_ports else "view"
                    failed.append(f"{mode} {corner} port {port}: in the {side} session only")
                for port in sorted(set(netlist_ports) & set(view_ports)):
                    if netlist_ports[port][0] != view_ports[port][0]:
                        failed.append(f"{mode} {corner} port {port}: direction differs")
                    for check, netlist_value, view_value in zip(CHECKS, netlist_ports[port][1:], view_ports[port][1:]):
                        if (netlist_value is None) != (view_value is None):
                            side = "netlist" if view_value is None else "view"
                            failed.append(f"{mode} {corner} port {port}: {check} timed in the {side} session only")

                netlist, netlist_stray = group_figures(netlist_ports)
                view, view_stray = group_figures(view_ports)
                for session, stray in (("netlist", netlist_stray), ("view", view_stray)):
                    for item in stray:
                        failed.append(f"{mode} {corner} {session}: {item} is timed but in no port group")

                lines.append(f"{mode} mode, {corner} corner ({CORNERS[corner]})")
                lines.append(f"  {'group':<12}{'check':<7}{'netlist':>10}{'view':>10}{'diff':>8}  worst port (netlist, view)")
                for name, _, _ in GROUPS:
                    for check in CHECKS:
                        key = (name, check)
                        if key not in netlist or key not in view:
                            missing = " and ".join(side for side, figures in (("netlist", netlist), ("view", view))
                                                   if key not in figures)
                            lines.append(f"  {name:<12}{check:<7}  no {missing} figure  OVER")
                            failed.append(f"{mode} {corner} {name} {check}: no {missing} figure")
                            continue
                        difference = view[key][0] - netlist[key][0]
                        note = ""
                        if difference < -args.pessimistic_ps or difference > args.optimistic_ps:
                            note = "  OVER"
                            failed.append(f"{mode} {corner} {name} {check}: view {view[key][0]:.1f}, "
                                          f"netlist {netlist[key][0]:.1f}, {difference:+.1f} ps")
                        ports = netlist[key][1] if netlist[key][1] == view[key][1] else f"{netlist[key][1]}, {view[key][1]}"
                        lines.append(f"  {name:<12}{check:<7}{netlist[key][0]:>10.1f}{view[key][0]:>10.1f}"
                                     f"{difference:>+8.1f}  {ports}{note}")
                lines.append("")
    except (Failure, OSError) as error:
        print(f"error {error}")
        print("FAIL")
        return 1

    lines.append("sessions")
    lines.append(f"  {'mode':<7}{'corner':<9}{'session':<9}{'seconds':>8}{'peak GB':>9}")
    for mode, corner, session, seconds, peak in costs:
        lines.append(f"  {mode:<7}{corner:<9}{session:<9}{seconds:>8}{peak:>9}")
    lines.append("")
    lines += [f"outside the bar: {item}" for item in failed]
    lines.append("FAIL" if failed else "PASS")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
