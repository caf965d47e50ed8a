#!/usr/bin/env python3
"""Four-state simulation of a level's netlist: no control output unknown after reset."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import cell_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/checks/four_state_tb.sv"
SIMULATE = ROOT / "tools/sim_netlist.sh"
MEMORIES = sorted((ROOT / "rtl/mem").glob("*.sv"))
SLICE_RTL = sorted((ROOT / "rtl/common").glob("*.sv")) + sorted((ROOT / "rtl/slice").glob("*.sv"))

# Every control output that the bench samples, by level
EXPECTED = {
    "slice": ["in_credit", "req_valid", "out_valid", "st_busy", "st_done", "st_done_seq", "st_error"],
    "top": ["cfg_clk_phase", "bar_cmd_ready", "bar_done_valid", "bar_done_tag", "bar_done_error"]
    + [f"m{port}_axi_{name}" for port in (0, 1) for name in ("awvalid", "wvalid", "bready", "arvalid", "rready")]
    + ["s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"],
}


def fail(message):
    print(f"error {message}")
    print("FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("netlist")
    parser.add_argument("--slice", help="slice netlist at the top, or 'rtl'")
    parser.add_argument("--work", default=str(ROOT / "build/checks/four_state"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work).resolve() / args.level
    work.mkdir(parents=True, exist_ok=True)
    netlists = [Path(args.netlist)]
    sources = []
    environment = dict(os.environ)
    if args.level == "top":
        if not args.slice:
            return fail("the top needs --slice NETLIST or --slice rtl")
        if args.slice == "rtl":
            # The slice RTL's assertions see the unknown start before the
            # spine's reset synchronizer settles, so they are dropped here.
            environment["SIM_NO_ASSERT"] = "1"
            sources += SLICE_RTL
        else:
            netlists.append(Path(args.slice))
    for path in netlists:
        if not path.is_file():
            return fail(f"missing netlist {path}")

    files = [cell_models.write(ROOT / "build/checks/cells")] + MEMORIES + sources + netlists + [BENCH]
    filelist = work / "files.f"
    defines = [f"+incdir+{BENCH.parent}"] + (["+define+FOUR_STATE_TOP"] if args.level == "top" else [])
    filelist.write_text("\n".join(defines + [str(Path(name).resolve()) for name in files]) + "\n")
    print(f"netlist {' '.join(str(path) for path in netlists)}")
    if args.level == "top":
        print(f"slice {args.slice}")

    log = work / "sim.log"
    try:
        with open(log, "w") as handle:
            run = subprocess.run([str(SIMULATE), str(filelist), "four_state_tb"], stdout=handle,
                                 stderr=subprocess.STDOUT, timeout=args.timeout, cwd=work,
                                 env=environment)
    except subprocess.TimeoutExpired:
        return fail(f"simulation timed out after {args.timeout} s, log {log}")
    text = log.read_text()
    if run.returncode != 0:
        print("\n".join(text.splitlines()[-15:]))
        return fail(f"simulation exited {run.returncode}, log {log}")
    if "FOUR STATE END" not in text:
        return fail(f"the bench did not finish, log {log}")

    figures = {}
    unknown = {}
    for line in text.splitlines():
        if not line.startswith("FIGURE "):
            continue
        fields = line.split()
        if len(fields) == 3 and re.fullmatch(r"\d+", fields[2]):
            figures[fields[1]] = int(fields[2])
        elif len(fields) == 4 and fields[1] == "unknown_cycles" and re.fullmatch(r"\d+", fields[3]):
            unknown[fields[2]] = int(fields[3])
        else:
            return fail(f"unparsed line: {line}")

    failed = False
    checked = figures.get("checked_cycles", 0)
    print(f"reset_cycles {figures.get('reset_cycles', 'missing')}")
    print(f"checked_cycles {checked}")
    if figures.get("reset_cycles", 0) < 16 or checked == 0:
        print("error reset shorter than 16 cycles or nothing checked")
        failed = True
    for name in EXPECTED[args.level]:
        if name not in unknown:
            print(f"error output {name} not sampled")
            failed = True
            continue
        print(f"unknown_cycles.{name} {unknown[name]}")
        if unknown[name]:
            failed = True
    for name in sorted(set(unknown) - set(EXPECTED[args.level])):
        print(f"unknown_cycles.{name} {unknown[name]}")
        failed |= unknown[name] > 0
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
