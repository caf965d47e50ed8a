#!/usr/bin/env python3
"""Spine cells and registers by unit, from the synthesized flat top netlist."""

import argparse
import re
import sys

import cell_models
import netlist

# Units by register name, first match wins
UNITS = [
    ("write-beat buffers, four", r"u_port[01]\.g_w\[\d+\]\.u_beats\."),
    ("burst header FIFOs, four", r"u_port[01]\.g_w\[\d+\]\.u_headers\."),
    ("link stages, four slices", r"g_link\[\d+\]\.u_link\."),
    ("AW order queues, two", r"u_port[01]\.(order_\w+|pop_ready_q)(\[|$)"),
    ("AXI4 port 0", r"u_port0\."),
    ("AXI4 port 1", r"u_port1\."),
    ("barrier queue", r"u_queue\."),
    ("command checks", r"u_check\."),
    ("dealer and job sender", r"u_dealer\."),
    ("register block", r"u_regs\."),
    ("clocks and resets", r"u_clocks\."),
]
SHARED = "logic shared between units"
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def kit_outputs():
    outputs = {}
    for source in cell_models.SOURCES:
        for cell, pins in netlist.cell_outputs(cell_models.MODELS / source).items():
            outputs[FLAVOR.sub("", cell)] = pins
    for cell in cell_models.PHYSICAL:
        outputs[cell] = set()
    return outputs


def unit_of(register):
    name = register.split("$")[0]
    for index, (_, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def closure(base, depends):
    """Mask of every net: its own bits ORed with those of the nets it depends
    on, through any depth of logic. A combinational loop is an error."""
    mask = {}
    for root in set(base) | set(depends):
        stack, active = [root], set()
        while stack:
            net = stack[-1]
            if net in mask:
                stack.pop()
                continue
            pending = [other for other in depends.get(net, ()) if other not in mask]
            if pending:
                if net in active or any(other in active for other in pending):
                    raise netlist.NetlistError(f"combinational loop through net {net}")
                active.add(net)
                stack += pending
                continue
            value = base.get(net, 0)
            for other in depends.get(net, ()):
                value |= mask[other]
            mask[net] = value
            active.discard(net)
            stack.pop()
    return mask


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dcr_top")
    parser.add_argument("--partition", action="append", default=None,
                        help="master of an instance that is not counted (default dcr_slice)")
    parser.add_argument("--label", default="unit", help="heading of the first column")
    parser.add_argument("--strict", action="store_true",
                        help="a cell fed by several units goes to the last row without looking at its fan-out")
    args = parser.parse_args()
    partitions = set(args.partition or ["dcr_slice"])

    modules = netlist.read_modules([args.netlist])
    if args.top not in modules:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    top = modules[args.top]
    outputs = kit_outputs()

    # cells and their nets
    cells = []
    skipped = 0
    unknown = set()
    for master, instance, pins in top.instances:
        if master in partitions:
            skipped += 1
            continue
        cell = FLAVOR.sub("", master)
        if cell not in outputs or not FLAVOR.search(master):
            unknown.add(master)
            continue
        inputs, driven = [], []
        for pin, expression in pins.items():
            bits = [net for net in top.expand(expression) if not net.startswith("1'b")]
            (driven if pin in outputs[cell] else inputs).extend(bits)
        cells.append((cell, instance, inputs, driven))
    if not cells:
        sys.exit(f"error: no cells in {args.top}")
    if unknown:
        sys.exit(f"error: masters that are neither kit cells nor partitions: {', '.join(sorted(unknown))}")

    loads = {}
    for index, (_, _, inputs, _) in enumerate(cells):
        for net in inputs:
            loads.setdefault(net, []).append(index)

    # registers by name
    unit = {}
    unmatched = []
    for index, (cell, instance, _, _) in enumerate(cells):
        if REGISTER.match(cell):
            found = unit_of(instance)
            if found is None:
                unmatched.append(instance)
            else:
                unit[index] = 1 << found
    if unmatched:
        print(f"error: registers that match no unit ({len(unmatched)}):", file=sys.stderr)
        for name in unmatched:
            print(f"  {name}", file=sys.stderr)
        sys.exit(1)

    # Clock gates take the units of the registers behind them, also through
    # clock buffers and further gates.
    gates = [index for index, (cell, _, _, _) in enumerate(cells) if CLOCK_GATE.match(cell)]
    clocked = {}
    for gate in gates:
        reached, seen, stack = 0, set(), list(cells[gate][3])
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in loads.get(net, ()):
                if load in unit:
                    reached |= unit[load]
                else:
                    stack += cells[load][3]
        clocked[gate] = reached
    unit.update(clocked)

    # fan-in and fan-out masks of every net
    base_in, depends_in = {}, {}
    for index, (_, _, inputs, driven) in enumerate(cells):
        for net in driven:
            if index in unit:
                base_in[net] = unit[index]
            else:
                depends_in[net] = inputs
    base_out, depends_out = {}, {}
    for net, indices in loads.items():
        for index in indices:
            if index in unit:
                base_out[net] = base_out.get(net, 0) | unit[index]
            else:
                depends_out.setdefault(net, []).extend(cells[index][3])
    fan_in = closure(base_in, depends_in)
    fan_out = closure(base_out, depends_out)

    # A logic cell goes with the unit behind it when its fan-in reaches the
    # registers of one unit alone. Otherwise (several units, ports alone or
    # nothing) it goes by the registers that it drives, and the last row
    # keeps the cells that neither settles.
    rows = len(UNITS)
    counts = [0] * (rows + 1)
    registers = [0] * (rows + 1)
    ties = physical = 0
    for index, (cell, _, inputs, driven) in enumerate(cells):
        if index in unit:
            mask = unit[index]
        else:
            mask = 0
            for net in inputs:
                mask |= fan_in.get(net, 0)
            if mask.bit_count() != 1 and not (args.strict and mask):
                mask = 0
                for net in driven:
                    mask |= fan_out.get(net, 0)
            ties += bool(TIE.match(cell))
            physical += bool(PHYSICAL.match(cell))
        row = mask.bit_length() - 1 if mask.bit_count() == 1 else rows
        counts[row] += 1
        if REGISTER.match(cell):
            registers[row] += 1

    names = [name for name, _ in UNITS] + [SHARED, "total"]
    counts.append(sum(counts))
    registers.append(sum(registers))
    width = max(len(name) for name in names + [args.label]) + 2
    rule = f"{'=' * width}  {'=' * 7}  {'=' * 9}"
    print(rule)
    print(f"{args.label:<{width}}  {'cells':<7}  registers")
    print(rule)
    for name, count, held in zip(names, counts, registers):
        print(f"{name:<{width}}  {count:<7,}  {held:,}")
    print(rule)

    print(f"{len(cells):,} cells read, {skipped} partition instances not counted", file=sys.stderr)
    if ties:
        print(f"{ties} tie cells have no fan-in, so they went by the registers they feed", file=sys.stderr)
    if physical:
        print(f"{physical} tap, filler and decap cells connect to nothing, so they went to the last row",
              file=sys.stderr)
    ungated = [cells[gate][1] for gate in gates if clocked[gate] == 0]
    if ungated:
        print(f"{len(ungated)} clock gates clock no register and went to the last row: {', '.join(ungated)}",
              file=sys.stderr)


if __name__ == "__main__":
    main()
