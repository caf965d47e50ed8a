#!/usr/bin/env python3
"""Static drop through both levels, for each rail and slice instance."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYOUT_SCRIPT = ROOT / "tools/pnr_script.sh"
IR_SCRIPT = ROOT / "scripts/ir_slices.tcl"
SLICES = ("u_slice_sw", "u_slice_nw", "u_slice_se", "u_slice_ne")
NETS = (("VDD", False), ("VSS", True))
PROBE = re.compile(r"^(?P<slice>.+)_ir_probe_(?P<net>VDD|VSS)_\d+$")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class Failure(Exception):
    pass


def slice_power_w(report):
    """The slice's total power in watts, the power check's power_mw figure."""
    try:
        data = json.loads(Path(report).read_text())
        figure = data["checks"]["power"]["figures"]["power_mw"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report}: no power_mw figure of the power check ({error})")
    if not isinstance(figure, (int, float)) or figure <= 0:
        raise Failure(f"{report}: power_mw is {figure}")
    return figure / 1000.0


def slice_drop_v(log, net):
    """Worst drop in volts from the slice's sign-off analysis of one rail."""
    try:
        text = Path(log).read_text()
    except OSError as error:
        raise Failure(f"cannot read {log}: {error}")
    reports = re.findall(r"^#+ IR report #+$(.*?)^#+$", text, re.M | re.S)
    if len(reports) != 1:
        raise Failure(f"{log}: {len(reports)} IR reports, expected one")
    nets = re.findall(r"^Net\s*:\s*(\S+)\s*$", reports[0], re.M)
    drops = re.findall(r"^Worstcase IR drop\s*:\s*(\S+)\s*V\s*$", reports[0], re.M)
    if nets != [net] or len(drops) != 1:
        raise Failure(f"{log}: expected an IR report of {net}, found nets {nets} and {len(drops)} worst drops")
    try:
        return float(drops[0])
    except ValueError:
        raise Failure(f"{log}: unparsed worst drop {drops[0]}")


def power_window_ns(vcd):
    """The dumped window, from the dump log that the power check leaves beside it."""
    log = Path(vcd).with_name(Path(vcd).stem + "_dump.log")
    if not Path(vcd).is_file():
        raise Failure(f"no dump {vcd}")
    try:
        windows = re.findall(r"^POWER WINDOW (\S+) (\S+)$", log.read_text(), re.M)
    except OSError as error:
        raise Failure(f"cannot read {log}: {error}")
    if len(windows) != 1:
        raise Failure(f"{log}: {len(windows)} POWER WINDOW lines, expected one")
    try:
        begin, end = (float(value) for value in windows[0])
    except ValueError:
        raise Failure(f"{log}: unparsed window {windows[0]}")
    if end <= begin:
        raise Failure(f"{log}: empty window {begin} to {end} ns")
    return begin, end


def run_analysis(args, work):
    environment = dict(os.environ,
                       TOP_DB=str(args.top_db), TOP_SPEF=str(args.top_spef), TOP_SDC=str(args.sdc),
                       IR_SOURCES=str(args.sources), IR_WORK=str(work), IR_PROBES=args.probes,
                       SLICE_POWER_W=repr(slice_power_w(args.slice_report)))
    if args.power_vcd:
        begin_ns, end_ns = power_window_ns(args.power_vcd)
        environment.update(POWER_VCD=str(args.power_vcd), POWER_BEGIN_PS=str(round(begin_ns * 1000)),
                           POWER_END_PS=str(round(end_ns * 1000)))
    for net, _ in NETS:
        (work / f"{net}.voltage.csv").unlink(missing_ok=True)
    log = work / "ir_slices.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(LAYOUT_SCRIPT), str(IR_SCRIPT)], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the drop analysis timed out after {args.timeout} s, log {log}")
    text = log.read_text()
    if result.returncode != 0 or "IR ANALYSIS DONE" not in text:
        raise Failure(f"the drop analysis exited {result.returncode}, log {log}")
    if args.power_vcd:
        annotated = re.findall(r"^Annotated (\d+) pin activities", text, re.M)
        if len(annotated) != 1 or int(annotated[0]) == 0:
            raise Failure(f"no activity annotated from {args.power_vcd}, log {log}")
        print(f"spine activity on {annotated[0]} pins")
    for net, _ in NETS:
        if f"All shapes on net {net} are connected" not in text:
            raise Failure(f"the {net} grid is not reported connected, log {log}")
    totals = re.findall(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)\s+100.0%$", text, re.M)
    if len(totals) != 1:
        raise Failure(f"no power report of the spine, log {log}")
    print(f"spine power {1000 * float(totals[0]):.1f} mW")
    for line in text.splitlines():
        if line.startswith(("probes ", "sources ", "spine activity")):
            print(line)


def read_nodes(path, net, supply, ground):
    """Worst drop in volts on each slice's probes and on the top's own nodes."""
    probes = {}
    own = (-1.0, None)
    rows = 0
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise Failure(f"{path}: header {header}, expected {HEADER}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6 or row[1] != net:
                raise Failure(f"{path}:{number}: unread line {row}")
            try:
                voltage = float(row[5])
            except ValueError:
                raise Failure(f"{path}:{number}: unread voltage {row[5]}")
            drop = voltage if ground else supply - voltage
            where = f"{row[0]} ({row[3]}, {row[4]})"
            rows += 1
            match = PROBE.match(row[0])
            if match:
                if match["net"] != net:
                    raise Failure(f"{path}:{number}: a {match['net']} probe on {net}")
                count, worst, at = probes.get(match["slice"], (0, -1.0, None))
                probes[match["slice"]] = (count + 1, max(worst, drop), at if worst >= drop else where)
            elif row[0] in SLICES:
                # A slice instance left on the rail would draw at a node of its own.
                raise Failure(f"{path}:{number}: the slice instance {row[0]} is still on {net}")
            elif drop > own[0]:
                own = (drop, where)
    if rows == 0 or own[1] is None:
        raise Failure(f"{path}: no node of the top")
    return probes, own


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", type=Path, help="folder with NET.voltage.csv from an earlier analysis")
    parser.add_argument("--top-db", type=Path, default=ROOT / "build/top/layout/7_eco.odb")
    parser.add_argument("--top-spef", type=Path, default=ROOT / "build/top/layout/dcr_top.spef")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/dcr_top.func.sdc")
    parser.add_argument("--sources", type=Path, default=ROOT / "signoff/dcr_top.sources.toml")
    parser.add_argument("--slice-report", type=Path, default=ROOT / "build/signoff/dcr_slice/report.json")
    parser.add_argument("--slice-ir", type=Path, default=ROOT / "build/signoff/dcr_slice/ir",
                        help="folder of the slice's sign-off VDD.log and VSS.log")
    parser.add_argument("--power-vcd", type=Path,
                        help="the power check's workload dump (kept with --keep-dumps); vectorless without it")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/ir")
    parser.add_argument("--probes", choices=("pins", "centre"), default="pins")
    parser.add_argument("--supply", type=float, default=0.7, help="volts")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="both levels")
    parser.add_argument("--top-limit-pct", type=float, default=2.0, help="the top's share")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    try:
        if args.voltages:
            folder = args.voltages
        else:
            folder = args.work.resolve()
            folder.mkdir(parents=True, exist_ok=True)
            run_analysis(args, folder)
        results = []
        for net, ground in NETS:
            probes, own = read_nodes(folder / f"{net}.voltage.csv", net, args.supply, ground)
            missing = [name for name in SLICES if name not in probes]
            if missing:
                raise Failure(f"{net}: no probe on {', '.join(missing)}")
            inner = slice_drop_v(args.slice_ir / f"{net}.log", net)
            results.append((net, probes, own, inner))
    except Failure as error:
        print(f"FAIL {error}")
        return 1

    failed = False
    pct = lambda volts: 100.0 * volts / args.supply
    for net, probes, own, inner in results:
        for name in SLICES:
            count, top, at = probes[name]
            total = pct(top + inner)
            verdict = "PASS" if total <= args.limit_pct else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {net} {name}: top {pct(top):.2f}% ({1000 * top:.2f} mV, {count} probes, worst at {at}) "
                  f"+ slice {pct(inner):.2f}% ({1000 * inner:.2f} mV) = {total:.2f}%, limit {args.limit_pct}%")
        verdict = "PASS" if pct(own[0]) <= args.top_limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {net} top: {pct(own[0]):.2f}% ({1000 * own[0]:.2f} mV) at {own[1]}, "
              f"limit {args.top_limit_pct}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
