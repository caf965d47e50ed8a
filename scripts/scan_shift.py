#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import cell_models
import netlist

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/checks/scan_shift_tb.sv"
SIMULATE = ROOT / "tools/sim_netlist.sh"
MEMORIES = sorted((ROOT / "rtl/mem").glob("*.sv"))
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF[HL]QN?x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx|HB\dx|CKINVDC|INVx|INVxp)")
MARGIN_CYCLES = 256

# Chains by level: input port bit, output port bit, and their bench positions
CHAINS = {
    "slice": [(f"scan_in[{c}]", f"scan_out[{c}]", c, c) for c in range(16)],
    "top": [(f"scan_in[{c}]", f"scan_out[{c}]", c, c) for c in range(8)]
    + [(f"slice_scan_in[{c}]", f"slice_scan_out[{16 * s + c}]", 8 + c, 8 + 16 * s + c)
       for s in range(4) for c in range(16)],
}
WIDTHS = {"slice": (16, 16), "top": (24, 72)}


class Tracer:
    """Follows chains back from an output port, through buffers, inverters,
    scan flops (QN to SI) and partition instances, to an input port."""

    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.cache = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for master, instance, pins in module.instances:
            if master in self.modules:
                sub = self.modules[master]
                for pin, expression in pins.items():
                    if sub.directions.get(pin) != "output":
                        continue
                    bits = module.expand(expression)
                    for port_bit, net in zip(sub.port_bits(pin), bits):
                        drivers[net] = (master, instance, port_bit, pins)
            elif master in self.outputs:
                for pin in self.outputs[master]:
                    if pin in pins and pins[pin]:
                        for net in module.expand(pins[pin]):
                            drivers[net] = (master, instance, pin, pins)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module_name, net):
        """Returns the input port bit reached, the flops from input to output
        as (name, edge), and the inversion of each segment (one more)."""
        key = (module_name, net)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        flops, links, parity, seen = [], [], 0, set()
        while True:
            if net in seen:
                raise netlist.NetlistError(f"{module_name}: loop at net {net}")
            seen.add(net)
            base = net.split("[")[0]
            if module.directions.get(base) == "input":
                links.append(parity)
                break
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net not in drivers:
                raise netlist.NetlistError(f"{module_name}: chain broken, net {net} has no driver")
            master, instance, pin, pins = drivers[net]
            if master in self.modules:
                reached, sub_flops, sub_links = self.trace(master, pin)
                count = len(sub_flops)
                if count == 0:
                    parity ^= sub_links[0]
                else:
                    links.append(sub_links[count] ^ parity)
                    flops.append((f"{instance}/{sub_flops[count - 1][0]}", sub_flops[count - 1][1]))
                    for index in range(count - 2, -1, -1):
                        links.append(sub_links[index + 1])
                        flops.append((f"{instance}/{sub_flops[index][0]}", sub_flops[index][1]))
                    parity = sub_links[0]
                sub = self.modules[master]
                port = reached.split("[")[0]
                bits = module.expand(pins.get(port, ""))
                mapping = dict(zip(sub.port_bits(port), bits))
                if reached not in mapping:
                    raise netlist.NetlistError(f"{module_name}: {instance} pin {reached} unconnected")
                net = mapping[reached]
                continue
            edge = SCAN_FLOP.match(master)
            if edge and pin == "QN":
                links.append(parity ^ 1)
                flops.append((instance, edge.group(1)))
                parity = 0
                net = module.expand(pins.get("SI", ""))[0] if pins.get("SI") else ""
                continue
            if BUFFER.match(master) and "A" in pins:
                if master.startswith(("INV", "CKINV")):
                    parity ^= 1
                net = module.expand(pins["A"])[0]
                continue
            raise netlist.NetlistError(f"{module_name}: chain broken at {instance} ({master}) pin {pin}")
        result = (net, flops[::-1], links[::-1])
        self.cache[key] = result
        return result


def expected_outputs(flops, links, inputs):
    """Cycle model of one chain: SDFL flops move at the falling edge after
    the input changes, SDFH flops at the next rising edge."""
    state = [None] * len(flops)
    outputs = []

    def move(edge, value):
        nonlocal state
        new = list(state)
        for index, (_, flop_edge) in enumerate(flops):
            if flop_edge != edge:
                continue
            source = value if index == 0 else state[index - 1]
            new[index] = None if source is None else source ^ links[index]
        state = new

    for value in inputs:
        move("L", value)
        last = state[-1] if flops else value
        outputs.append(None if last is None else last ^ links[-1])
        move("H", value)
    return outputs


def fail(message):
    print(f"error {message}")
    print("FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("netlist")
    parser.add_argument("--slice", help="stitched slice netlist, at the top")
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan_shift"))
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work).resolve() / args.level
    work.mkdir(parents=True, exist_ok=True)
    netlists = [Path(args.netlist)]
    if args.level == "top":
        if not args.slice:
            return fail("the top needs --slice with the stitched slice netlist")
        netlists.append(Path(args.slice))
    for path in netlists:
        if not path.is_file():
            return fail(f"missing netlist {path}")
    print(f"netlist {' '.join(str(path) for path in netlists)}")

    # Chains from the netlist
    models = cell_models.write(ROOT / "build/checks/cells")
    try:
        modules = netlist.read_modules(netlists)
        tracer = Tracer(modules, netlist.cell_outputs(models))
        chains = []
        for scan_in, scan_out, in_position, out_position in CHAINS[args.level]:
            reached, flops, links = tracer.trace(f"dcr_{args.level}", scan_out)
            if reached != scan_in:
                raise netlist.NetlistError(f"{scan_out} leads back to {reached}, not {scan_in}")
            chains.append((scan_out, flops, links, in_position, out_position))
    except (netlist.NetlistError, KeyError, IndexError) as error:
        return fail(error)

    failed = False
    on_chains = {}
    for scan_out, flops, links, _, _ in chains:
        for name, _ in flops:
            on_chains[name] = on_chains.get(name, 0) + 1
    scan_flops = plain_flops = 0
    for module in modules.values():
        for master, _, _ in module.instances:
            scan_flops += bool(SCAN_FLOP.match(master))
            plain_flops += bool(PLAIN_FLOP.match(master))
    top_module = modules[f"dcr_{args.level}"]
    expected_flops = sum(bool(SCAN_FLOP.match(master)) for master, _, _ in top_module.instances)
    for master, _, _ in top_module.instances:
        if master in modules and master != top_module.name:
            expected_flops += sum(bool(SCAN_FLOP.match(inner)) for inner, _, _ in modules[master].instances)
    lengths = [len(flops) for _, flops, _, _, _ in chains]
    print(f"chains {len(chains)}")
    print(f"scan_flops {expected_flops}")
    print(f"flops_on_chains {len(on_chains)}")
    print(f"flops_on_two_chains {sum(count > 1 for count in on_chains.values())}")
    print(f"plain_flops {plain_flops}")
    print(f"chain_length_min {min(lengths)}")
    print(f"chain_length_max {max(lengths)}")
    if min(lengths) == 0 or len(on_chains) != expected_flops or any(count > 1 for count in on_chains.values()):
        print("error not every scan flop is on exactly one chain, or a chain is empty")
        failed = True
    if plain_flops:
        print("error plain flops left outside the chains")
        failed = True

    # Shift simulation
    cycles = max(lengths) + MARGIN_CYCLES
    filelist = work / "files.f"
    lines = [f"+incdir+{BENCH.parent}"] + (["+define+SCAN_SHIFT_TOP"] if args.level == "top" else [])
    lines += [str(models)] + [str(path) for path in MEMORIES]
    lines += [str(path.resolve()) for path in netlists] + [str(BENCH)]
    filelist.write_text("\n".join(lines) + "\n")
    log = work / "sim.log"
    try:
        with open(log, "w") as handle:
            run = subprocess.run([str(SIMULATE), str(filelist), "scan_shift_tb", f"+cycles={cycles}"],
                                 stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=work,
                                 env=dict(os.environ))
    except subprocess.TimeoutExpired:
        return fail(f"simulation timed out after {args.timeout} s, log {log}")
    text = log.read_text()
    if run.returncode != 0 or "SCAN SHIFT END" not in text:
        print("\n".join(text.splitlines()[-15:]))
        return fail(f"simulation exited {run.returncode} or did not finish, log {log}")

    in_width, out_width = WIDTHS[args.level]
    samples = []
    for line in text.splitlines():
        if not line.startswith("SHIFT "):
            continue
        fields = line.split()
        if len(fields) != 4 or len(fields[2]) != in_width or len(fields[3]) != out_width \
                or not re.fullmatch(r"[01]+", fields[2]) or int(fields[1]) != len(samples):
            return fail(f"unparsed line: {line}")
        samples.append((fields[2][::-1], fields[3][::-1].lower()))
    if len(samples) != cycles:
        return fail(f"{len(samples)} cycles sampled, {cycles} driven")

    for scan_out, flops, links, in_position, out_position in chains:
        inputs = [int(sample[0][in_position]) for sample in samples]
        expected = expected_outputs(flops, links, inputs)
        compared = mismatches = 0
        first_known = None
        values = set()
        for cycle, value in enumerate(expected):
            if value is None:
                continue
            first_known = cycle if first_known is None else first_known
            actual = samples[cycle][1][out_position]
            compared += 1
            values.add(value)
            if actual != str(value):
                mismatches += 1
        inversions = sum(links) % 2
        name = scan_out.replace("[", "_").replace("]", "")
        print(f"{name}.length {len(flops)}")
        print(f"{name}.inverting {inversions}")
        print(f"{name}.first_known_cycle {first_known}")
        print(f"{name}.compared {compared}")
        print(f"{name}.mismatches {mismatches}")
        if mismatches or compared < MARGIN_CYCLES // 2 or values != {0, 1}:
            failed = True
    print(f"shift_cycles {cycles}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
