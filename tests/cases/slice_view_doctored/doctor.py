#!/usr/bin/env python3
"""Copy of a slice Liberty view with one output's clock-to-output arcs made shorter."""

import argparse
import re
import sys
from pathlib import Path


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def shorten(values, picoseconds):
    return NUMBER.sub(lambda match: f"{float(match.group(0)) - picoseconds:.2f}", values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--pin", default="st_busy")
    parser.add_argument("--ps", type=float, default=20.0)
    args = parser.parse_args()

    text = args.source.read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        print(f"{args.source} has no pin {args.pin}")
        return 1
    end = block_end(text, start)
    pin = text[start:end]
    if "direction : output;" not in pin:
        print(f"{args.pin} is no output")
        return 1

    # Every cell_rise and cell_fall table of the pin's clock arcs
    tables = re.compile(r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^)]*)(\))')
    doctored, count = tables.subn(lambda match: match.group(1) + shorten(match.group(2), args.ps) + match.group(3), pin)
    if count == 0 or 'related_pin : "clk"' not in pin:
        print(f"no clock-to-output table on {args.pin}")
        return 1

    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(text[:start] + doctored + text[end:])
    print(f"{args.target}: {count} tables of {args.pin} shortened by {args.ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
