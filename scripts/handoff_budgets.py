#!/usr/bin/env python3
"""The slice's port budgets in its SDC of each mode against the [[timing.port]] entries of its sign-off configuration."""

import argparse
import fnmatch
import re
import sys
import tkinter
import tomllib
from pathlib import Path

# The SDC runs in a bare Tcl interpreter. Port queries return their
# patterns, and the delays are recorded by pattern.
STUBS = r"""
set ::delays {}
set ::period {}
proc get_ports {patterns} { return $patterns }
proc get_clocks {names} { return $names }
proc get_lib_cells {names} { return $names }
proc all_outputs {} { return {} }
proc source {file} {}
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc create_clock {args} { set ::period [lindex $args [expr {[lsearch $args -period] + 1}]] }
foreach command {set_clock_uncertainty set_clock_latency set_driving_cell set_case_analysis set_timing_derate
                 set_load set_max_delay set_false_path} {
    proc $command {args} {}
}
proc record {kind args} {
    set side [expr {"-max" in $args ? "max" : "min"}]
    set value {}
    foreach word $args {
        if {[string is double -strict $word]} { set value $word }
    }
    foreach pattern [lindex $args end] { lappend ::delays [list $kind $side $pattern $value] }
}
proc set_input_delay {args} { record input {*}$args }
proc set_output_delay {args} { record output {*}$args }
"""


class Failure(Exception):
    pass


def sdc_delays(path):
    interpreter = tkinter.Tcl()
    interpreter.eval(STUBS)
    try:
        interpreter.evalfile(str(path))
    except tkinter.TclError as error:
        raise Failure(f"{path}: {error}")
    period = float(interpreter.eval("set ::period") or "nan")
    delays = []
    for entry in interpreter.splitlist(interpreter.eval("set ::delays")):
        kind, side, pattern, value = interpreter.splitlist(entry)
        delays.append((kind, side, pattern, float(value)))
    if not delays:
        raise Failure(f"{path} sets no port delay")
    return period, delays


def lef_ports(path):
    ports = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["DIRECTION"] and name:
            ports[name] = words[1].lower()
        elif words[:1] == ["USE"] and name and words[1] in ("POWER", "GROUND"):
            ports.pop(name, None)
            name = None
    if not ports:
        raise Failure(f"{path} has no signal pin")
    return ports


def matches(port, pattern):
    base = re.sub(r"\[\d+\]$", "", port)
    return fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base, pattern)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", type=Path, help="sign-off configuration of the slice")
    parser.add_argument("lef", type=Path, help="the slice's LEF, for its ports")
    parser.add_argument("sdc", nargs="+", metavar="MODE=SDC")
    args = parser.parse_args()

    problems = []
    compared = 0
    try:
        config = tomllib.loads(args.config.read_text())
        entries = config.get("timing", {}).get("port", [])
        ports = lef_ports(args.lef)
        for item in args.sdc:
            mode, _, path = item.partition("=")
            period, delays = sdc_delays(Path(path))
            for port, direction in sorted(ports.items()):
                if direction not in ("input", "output"):
                    continue
                wanted = None
                for entry in entries:
                    if "modes" in entry and mode not in entry["modes"]:
                        continue
                    if not any(matches(port, name) for name in entry["name"]):
                        continue
                    if f"{direction}_ns" in entry:
                        wanted = [1000 * value for value in entry[f"{direction}_ns"]]
                    elif f"{direction}_pct" in entry:
                        wanted = [period * value / 100 for value in entry[f"{direction}_pct"]]
                    else:
                        continue
                    break
                found = {side: value for kind, side, pattern, value in delays
                         if kind == direction and matches(port, pattern)}
                if wanted is None and not found:
                    continue
                if wanted is None:
                    problems.append(f"{mode} {port}: SDC budget {found} has no sign-off entry")
                    continue
                have = [found.get("min"), found.get("max")]
                if None in have or any(abs(a - b) > 0.01 for a, b in zip(have, wanted)):
                    problems.append(f"{mode} {port}: SDC min/max {have} ps, sign-off {wanted} ps")
                compared += 1
            print(f"{mode}: {path}, period {period} ps")
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"error {error}")
        print("FAIL")
        return 1

    print(f"port budgets compared {compared}")
    for problem in problems[:20]:
        print(f"error {problem}")
    if compared == 0:
        problems.append("nothing compared")
        print("error nothing compared")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
