#!/usr/bin/env python3
"""Synthesized cells of a level against 1.5 times its planned size."""

import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Planned cells of a slice and of the spine's own logic. The spine's plan is
# corrected from its synthesized units at 8 lanes (the specification, Sizing
# parameter), and the requirements' estimate is printed beside it.
PLANNED = {"slice": 64000, "top": 64000}
ESTIMATE = {"slice": 64000, "top": 30000}
MARGIN = 1.5
MACROS = {"fakeram7_64x256", "fakeram7_256x32", "fakeram_256x64"}
PARTITIONS = {"top": {"dcr_slice"}, "slice": set()}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "endmodule", "parameter", "localparam", "defparam", "genvar"}
MODULE = re.compile(r"^\s*module\s+([\w$]+)(.*?)^\s*endmodule\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\])?\s*\(",
                      re.M | re.S)


def count_cells(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in MODULE.finditer(text):
        body = match.group(2)
        masters = Counter()
        for master, _, array in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            if array:
                raise ValueError(f"instance array of {master} in module {match.group(1)}")
            masters[master] += 1
        modules[match.group(1)] = masters
    if top not in modules:
        raise ValueError(f"no module {top} in {path}")

    totals = Counter()

    def walk(name, factor, depth):
        if depth > 64:
            raise ValueError(f"module hierarchy too deep at {name}")
        for master, number in modules[name].items():
            if master in modules:
                walk(master, factor * number, depth + 1)
            elif PHYSICAL.match(master):
                totals["physical"] += factor * number
            elif KIT_CELL.search(master):
                totals["cells"] += factor * number
            elif master in MACROS:
                totals["macros"] += factor * number
            elif master in PARTITIONS[level]:
                totals["partitions"] += factor * number
            else:
                raise ValueError(f"unknown master {master} in module {name}")

    level = "top" if top == "dcr_top" else "slice"
    walk(top, 1, 0)
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("netlist")
    args = parser.parse_args()

    top = f"dcr_{args.level}"
    try:
        totals = count_cells(args.netlist, top)
        locked = tomllib.loads((ROOT / f"signoff/{top}.limits.toml").read_text())["cells"]
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"error {error}")
        print("FAIL")
        return 1

    limit = int(MARGIN * PLANNED[args.level])
    print(f"netlist {args.netlist}")
    print(f"cells {totals['cells']}")
    print(f"macros {totals['macros']}")
    print(f"partitions {totals['partitions']}")
    print(f"physical {totals['physical']}")
    print(f"planned {PLANNED[args.level]}")
    print(f"requirements_estimate {ESTIMATE[args.level]}")
    print(f"limit {limit}")
    print(f"ratio_to_planned {totals['cells'] / PLANNED[args.level]:.3f}")
    print(f"locked_cells {locked}")
    failed = totals["cells"] == 0 or totals["cells"] > limit
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
