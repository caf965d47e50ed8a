#!/usr/bin/env python3
"""Idle over full-load standard-cell power of the top with its slices."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import cell_models

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools/sim_netlist.sh"
LAYOUT_SCRIPT = ROOT / "tools/pnr_script.sh"
POWER_SCRIPT = ROOT / "scripts/power_report.tcl"
BENCH = [ROOT / "tb/model/dcr_model_pkg.sv", ROOT / "tb/top/dcr_top_tb_pkg.sv",
         ROOT / "tb/top/dcr_tb_axi_memory.sv", ROOT / "tb/top/top_tb.sv"]
WINDOW_BENCH = ROOT / "tb/checks/power_window_tb.sv"
MEMORIES = sorted((ROOT / "rtl/mem").glob("*.sv"))
PERIOD_NS = 0.709
LIMIT_PCT = 15.0
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class Failure(Exception):
    pass


def run(command, log, timeout, environment=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment or dict(os.environ))
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {timeout} s, log {log}")
    text = Path(log).read_text()
    if result.returncode != 0:
        raise Failure(f"{Path(command[0]).name} exited {result.returncode}, log {log}")
    return text


def figures(text):
    found = {}
    for line in text.splitlines():
        if line.startswith("FIGURE "):
            fields = line.split()
            if len(fields) != 3:
                raise Failure(f"unparsed line: {line}")
            found[fields[1]] = float(fields[2])
    return found


def standard_power(report):
    """Standard-cell power in watts: all groups but macros and pads."""
    groups = json.loads(Path(report).read_text())
    for group in GROUPS:
        if group not in groups or "total" not in groups[group]:
            raise Failure(f"{report} has no {group} total")
    total = float(groups["Total"]["total"])
    macros = float(groups["Macro"]["total"]) + float(groups["Pad"]["total"])
    parts = sum(float(groups[group]["total"]) for group in GROUPS[:5])
    if total <= 0 or abs(parts - total) > 0.02 * total:
        raise Failure(f"{report}: groups add up to {parts}, total {total}")
    return total - macros, float(groups["Macro"]["total"])


def slice_clock_edges(text):
    """Rising edges at each slice's clock pin in the window, from the dump log."""
    lines = [line for line in text.splitlines() if line.startswith("POWER SLICE CLOCK EDGES")]
    if len(lines) != 1:
        raise Failure(f"{len(lines)} lines of slice clock edges in the dump log, expected one")
    fields = lines[0].split()[4:]
    if len(fields) != 8 or fields[0::2] != ["sw", "nw", "se", "ne"]:
        raise Failure(f"unparsed line: {lines[0]}")
    return {name: int(count) for name, count in zip(fields[0::2], fields[1::2])}


def check_idle_clocks(edges):
    """The idle window counts only if every slice's root gate stays closed in it."""
    open_gates = [name for name, count in edges.items() if count]
    if open_gates:
        raise Failure("slice clock running in the idle window: " + ", ".join(
            f"{name} {edges[name]} edges" for name in open_gates))


def parasitics_kind(path):
    with open(path) as handle:
        first = handle.readline()
    if first.startswith("// estimated"):
        return "estimated"
    if first.startswith("*SPEF"):
        return "extracted"
    raise Failure(f"{path} is no SPEF")


def measure(test, args, work, files):
    """Gate-level run of one test, then its window dumped, then its power."""
    text = run([str(SIMULATE), str(files), "top_tb", f"+test={test}"], work / f"{test}_find.log", args.timeout)
    if "BENCH PASS" not in text:
        raise Failure(f"the {test} run did not pass on the netlist, log {work / f'{test}_find.log'}")
    found = figures(text)
    key = "idle" if test == "idle" else "workload"
    if f"{key}_start_ns" not in found or f"{key}_end_ns" not in found:
        raise Failure(f"the {test} run printed no window")
    start, end = found[f"{key}_start_ns"], found[f"{key}_end_ns"]
    if end <= start:
        raise Failure(f"empty {test} window {start} to {end} ns")

    # A dump of the whole workload window takes hours, so a window of
    # whole cycles in its middle stands for it.
    if test == "workload" and args.workload_cycles:
        span = args.workload_cycles * PERIOD_NS
        if span < end - start:
            middle = (start + end) / 2
            start = round((middle - span / 2) / PERIOD_NS) * PERIOD_NS
            end = start + span
    print(f"{test}.window_ns {start:.1f} {end:.1f}")
    print(f"{test}.window_cycles {round((end - start) / PERIOD_NS)}")

    vcd = work / f"{test}.vcd"
    text = run([str(SIMULATE), str(files), "top_tb,power_window_tb", f"+test={test}",
                f"+window_start_ns={start:.3f}", f"+window_end_ns={end:.3f}", f"+window_vcd={vcd}"],
               work / f"{test}_dump.log", args.timeout)
    if "POWER WINDOW" not in text or "BENCH PASS" not in text or not vcd.is_file():
        raise Failure(f"the {test} dump did not finish, log {work / f'{test}_dump.log'}")
    edges = slice_clock_edges(text)
    print(f"{test}.slice_clock_edges " + " ".join(f"{name}={count}" for name, count in edges.items()))
    if test == "idle":
        check_idle_clocks(edges)

    report = work / f"{test}.json"
    environment = dict(os.environ, TOP_NETLIST=str(args.top_netlist), TOP_SPEF=str(args.top_spef),
                       SLICE_NETLIST=str(args.slice_netlist), SLICE_SPEF=str(args.slice_spef),
                       POWER_VCD=str(vcd), POWER_JSON=str(report),
                       POWER_BEGIN_PS=str(round(start * 1000)), POWER_END_PS=str(round(end * 1000)))
    text = run([str(LAYOUT_SCRIPT), str(POWER_SCRIPT)], work / f"{test}_power.log", args.timeout, environment)
    match = re.search(r"Annotated (\d+) pin activities", text)
    if not match or int(match.group(1)) == 0:
        raise Failure(f"no activity annotated from {vcd}")
    print(f"{test}.annotated_pins {match.group(1)}")
    if not args.keep_dumps:
        vcd.unlink()
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--top-spef", type=Path)
    parser.add_argument("--slice-netlist", type=Path)
    parser.add_argument("--slice-spef", type=Path)
    parser.add_argument("--reports", nargs=2, type=Path, metavar=("IDLE", "WORKLOAD"),
                        help="power reports (JSON) of runs already made")
    parser.add_argument("--workload-cycles", type=int, default=1000)
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/power")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--keep-dumps", action="store_true")
    parser.add_argument("--idle-dump-log", type=Path, help="judge only the slice clocks of an idle dump log")
    args = parser.parse_args()

    if args.idle_dump_log:
        try:
            edges = slice_clock_edges(args.idle_dump_log.read_text())
            print("idle.slice_clock_edges " + " ".join(f"{name}={count}" for name, count in edges.items()))
            check_idle_clocks(edges)
        except (Failure, OSError) as error:
            print(f"error {error}")
            print("FAIL")
            return 1
        print("PASS")
        return 0

    try:
        if args.reports:
            idle_report, workload_report = args.reports
            print("activity from the reports given")
        else:
            inputs = [args.top_netlist, args.top_spef, args.slice_netlist, args.slice_spef]
            if any(path is None or not path.is_file() for path in inputs):
                raise Failure("missing netlist or parasitics: " + " ".join(str(path) for path in inputs))
            print(f"parasitics.top {parasitics_kind(args.top_spef)}")
            print(f"parasitics.slice {parasitics_kind(args.slice_spef)}")
            work = args.work.resolve()
            work.mkdir(parents=True, exist_ok=True)
            files = work / "files.f"
            lines = [f"+incdir+{ROOT / 'tb/top'}", str(cell_models.write(ROOT / "build/checks/cells"))]
            lines += [str(path) for path in MEMORIES]
            lines += [str(path.resolve()) for path in (args.top_netlist, args.slice_netlist)]
            lines += [str(path) for path in BENCH + [WINDOW_BENCH]]
            files.write_text("\n".join(lines) + "\n")
            idle_report = measure("idle", args, work, files)
            workload_report = measure("workload", args, work, files)

        idle, idle_macros = standard_power(idle_report)
        workload, workload_macros = standard_power(workload_report)
    except (Failure, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"error {error}")
        print("FAIL")
        return 1

    ratio = 100.0 * idle / workload if workload > 0 else float("inf")
    print(f"idle.standard_cell_mw {1000 * idle:.3f}")
    print(f"idle.macro_mw {1000 * idle_macros:.3f}")
    print(f"workload.standard_cell_mw {1000 * workload:.3f}")
    print(f"workload.macro_mw {1000 * workload_macros:.3f}")
    print(f"idle_ratio_pct {ratio:.2f}")
    print(f"limit_pct {LIMIT_PCT}")
    print("estimate yes")
    failed = not ratio <= LIMIT_PCT
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
