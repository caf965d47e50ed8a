#!/usr/bin/env python3
"""Power of the top at TT by level and group, idle and under the workload."""

import argparse
import contextlib
import io
import json
import os
import re
import sys
import tomllib
from argparse import Namespace
from pathlib import Path

import cell_models
import power_ratio
from power_ratio import Failure

ROOT = Path(__file__).resolve().parent.parent
POWER_SCRIPT = ROOT / "scripts/power_handoff.tcl"
SLICES = ("u_slice_sw", "u_slice_nw", "u_slice_se", "u_slice_ne")
LEVELS = ("spine",) + SLICES
GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
TESTS = ("idle", "workload")
SUM_TOLERANCE = 0.01


def simulate(test, args, work, files):
    """The check-power run of one test, with its dump kept."""
    options = Namespace(top_netlist=args.top_netlist, top_spef=args.top_spef, slice_netlist=args.slice_netlist,
                        slice_spef=args.slice_spef, workload_cycles=args.workload_cycles, timeout=args.timeout,
                        keep_dumps=True)
    printed = io.StringIO()
    with contextlib.redirect_stdout(printed):
        report = power_ratio.measure(test, options, work, files)
    sys.stdout.write(printed.getvalue())

    # The window again, unrounded, as check-power takes it from the first run
    found = power_ratio.figures((work / f"{test}_find.log").read_text())
    key = "idle" if test == "idle" else "workload"
    start, end = found[f"{key}_start_ns"], found[f"{key}_end_ns"]
    if test == "workload" and args.workload_cycles:
        span = args.workload_cycles * power_ratio.PERIOD_NS
        if span < end - start:
            middle = (start + end) / 2
            start = round((middle - span / 2) / power_ratio.PERIOD_NS) * power_ratio.PERIOD_NS
            end = start + span
    window = {"start_ns": start, "end_ns": end, "groups": str(report)}
    (work / f"{test}.window.json").write_text(json.dumps(window) + "\n")
    return window


def instance_power(test, args, work, window):
    """Power of every leaf cell over the same window, with its level and group."""
    output = work / f"{test}.instances.tsv"
    environment = dict(os.environ, TOP_NETLIST=str(args.top_netlist), TOP_SPEF=str(args.top_spef),
                       SLICE_NETLIST=str(args.slice_netlist), SLICE_SPEF=str(args.slice_spef),
                       POWER_VCD=str(work / f"{test}.vcd"), POWER_INSTANCES=str(output),
                       POWER_BEGIN_PS=str(round(window["start_ns"] * 1000)),
                       POWER_END_PS=str(round(window["end_ns"] * 1000)))
    power_ratio.run([str(power_ratio.LAYOUT_SCRIPT), str(POWER_SCRIPT)], work / f"{test}_instances.log",
                    args.timeout, environment)
    table = {level: {group: 0.0 for group in GROUPS} for level in LEVELS}
    count = 0
    with open(output) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Failure(f"unparsed line in {output}: {line.strip()}")
            name, group, watts = fields
            if group not in GROUPS:
                raise Failure(f"{output}: {name} is in group {group}")
            level = name.split("/", 1)[0] if "/" in name else "spine"
            if level not in table:
                raise Failure(f"{output}: {name} lies in no known level")
            table[level][group] += float(watts)
            count += 1
    if count == 0:
        raise Failure(f"{output} lists no cell")
    return table, count


def group_totals(report):
    groups = json.loads(Path(report).read_text())
    return {group: float(groups[group]["total"]) for group in GROUPS + ("Pad", "Total")}


def macro_figures(limits, slice_netlist):
    """Each slice's SRAMs at their power.macro_mw figures."""
    per_macro = tomllib.loads(Path(limits).read_text())["power"]["macro_mw"]
    text = Path(slice_netlist).read_text()
    counts = {name: len(re.findall(rf"^\s*{re.escape(name)}\s", text, re.M)) for name in per_macro}
    if not any(counts.values()):
        raise Failure(f"{slice_netlist} has none of the SRAMs {', '.join(per_macro)}")
    return counts, per_macro, sum(counts[name] * per_macro[name] for name in per_macro)


def write_report(path, args, results, counts, per_macro, slice_macro_mw):
    lines = ["dcr_top power at TT (0.7 V, 25 C), routed netlists with extracted parasitics",
             f"netlists {args.top_netlist} {args.slice_netlist}",
             "activity: gate-level runs of the idle and workload tests, as make check-power",
             "E marks an estimate: the SRAMs are behavioural models with typical-only timing and power views",
             ""]
    for test in TESTS:
        result = results[test]
        table = result["table"]
        lines.append(f"{test}: window {result['start_ns']:.1f} to {result['end_ns']:.1f} ns "
                     f"({round((result['end_ns'] - result['start_ns']) / power_ratio.PERIOD_NS)} cycles), "
                     f"{result['cells']} cells")
        lines.append(f"  {'level':<12}{'sequential':>12}{'combinational':>15}{'clock':>10}"
                     f"{'std cells':>11}{'macro (timer)':>16}{'macro (limits)':>17}{'total':>11}")
        sums = {group: 0.0 for group in GROUPS}
        for level in LEVELS:
            row = table[level]
            standard = row["Sequential"] + row["Combinational"] + row["Clock"]
            limits_mw = slice_macro_mw if level != "spine" else 0.0
            marked = "E" if level != "spine" else " "
            lines.append(f"  {level:<12}{1e3 * row['Sequential']:>12.3f}{1e3 * row['Combinational']:>15.3f}"
                         f"{1e3 * row['Clock']:>10.3f}{1e3 * standard:>11.3f}{1e3 * row['Macro']:>15.3f}{marked}"
                         f"{limits_mw:>16.3f}{marked}{1e3 * standard + limits_mw:>10.3f}{marked}")
            for group in GROUPS:
                sums[group] += row[group]
        standard = sums["Sequential"] + sums["Combinational"] + sums["Clock"]
        limits_total = slice_macro_mw * len(SLICES)
        lines.append(f"  {'unit':<12}{1e3 * sums['Sequential']:>12.3f}{1e3 * sums['Combinational']:>15.3f}"
                     f"{1e3 * sums['Clock']:>10.3f}{1e3 * standard:>11.3f}{1e3 * sums['Macro']:>15.3f}E"
                     f"{limits_total:>16.3f}E{1e3 * standard + limits_total:>10.3f}E")
        groups = result["groups"]
        lines.append(f"  timer's groups for the whole unit: " + ", ".join(
            f"{group.lower()} {1e3 * groups[group]:.3f}" for group in GROUPS + ("Total",)) + " mW")
        lines.append("")
    idle = results["idle"]["standard"]
    workload = results["workload"]["standard"]
    lines.append(f"standard-cell power: idle {1e3 * idle:.3f} mW, workload {1e3 * workload:.3f} mW, "
                 f"idle ratio {100 * idle / workload:.2f}% (specification, Power: 15% at most)")
    lines.append("SRAMs from power.macro_mw, per slice: " + ", ".join(
        f"{counts[name]} x {name} at {per_macro[name]} mW" for name in per_macro) + f" = {slice_macro_mw:.3f} mW")
    lines.append("power.macro_mw gives one figure a macro, so the idle rows carry the same SRAM power as the "
                 "workload rows.")
    lines.append("All figures in mW. The timer's macro column reads the SRAMs' typical view.")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--slice-netlist", type=Path, required=True)
    parser.add_argument("--slice-spef", type=Path, required=True)
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/dcr_slice.limits.toml")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--workload-cycles", type=int, default=1000)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="take the dumps and windows already in --work")
    parser.add_argument("--keep-dumps", action="store_true")
    args = parser.parse_args()

    try:
        work = args.work.resolve()
        work.mkdir(parents=True, exist_ok=True)
        files = work / "files.f"
        lines = [f"+incdir+{ROOT / 'tb/top'}", str(cell_models.write(ROOT / "build/checks/cells"))]
        lines += [str(path) for path in power_ratio.MEMORIES]
        lines += [str(path.resolve()) for path in (args.top_netlist, args.slice_netlist)]
        lines += [str(path) for path in power_ratio.BENCH + [power_ratio.WINDOW_BENCH]]
        files.write_text("\n".join(lines) + "\n")

        counts, per_macro, slice_macro_mw = macro_figures(args.limits, args.slice_netlist)
        results = {}
        for test in TESTS:
            window_file = work / f"{test}.window.json"
            if args.reuse and window_file.is_file() and (work / f"{test}.vcd").is_file():
                window = json.loads(window_file.read_text())
            else:
                window = simulate(test, args, work, files)
            table, cells = instance_power(test, args, work, window)
            groups = group_totals(window["groups"])
            for group in GROUPS:
                summed = sum(table[level][group] for level in LEVELS)
                if abs(summed - groups[group]) > SUM_TOLERANCE * max(groups["Total"], 1e-9):
                    raise Failure(f"{test}: {group} cells add up to {summed:.4e} W, the timer's group "
                                  f"{groups[group]:.4e} W")
            standard = sum(table[level][group] for level in LEVELS for group in GROUPS[:3])
            results[test] = {"table": table, "cells": cells, "groups": groups, "standard": standard,
                             "start_ns": window["start_ns"], "end_ns": window["end_ns"]}
        write_report(args.report, args, results, counts, per_macro, slice_macro_mw)
    except (Failure, OSError, ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"error {error}")
        print("FAIL")
        return 1

    print(Path(args.report).read_text(), end="")
    if not args.keep_dumps:
        for test in TESTS:
            (work / f"{test}.vcd").unlink(missing_ok=True)
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
