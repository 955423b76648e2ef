#!/usr/bin/env python3
"""Share of flops whose clock comes from a clock gate, in a mapped ASAP7 netlist."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import NetlistError, read_top  # noqa: E402

TARGET_PCT = 90.0

FLOP = re.compile(r"^(DFF|SDF|DFH)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
ANONYMOUS = re.compile(r"^_\d+_(\[\d+\])?$")


def fail(message):
    print(f"gated_flops: error: {message}")
    print("FAIL gated_flops_pct: the check could not run")
    sys.exit(2)


def clock_root(bit, drivers, inputs):
    """Follow a clock bit back through buffers and inverters to its source."""
    seen = set()
    while True:
        if bit in seen:
            return "loop", "combinational loop on the clock path"
        seen.add(bit)
        if bit.startswith("'"):
            return "constant", f"tied to {bit[1:]}"
        if bit in inputs:
            return "port", f"port {bit}"
        driver = drivers.get(bit)
        if driver is None:
            return "undriven", f"no driver for {bit}"
        if driver[0] == "assign":
            bit = driver[1]
            continue
        instance, pin = driver
        if GATE.match(instance.cell) and pin == "GCLK":
            return "gate", instance.cell
        if BUFFER.match(instance.cell) and len(instance.pins.get("A", [])) == 1:
            bit = instance.pins["A"][0]
            continue
        if FLOP.match(instance.cell):
            return "flop", f"flop {unit_of(instance.name)}"
        return "cell", f"{instance.cell} {instance.name}"


def unit_of(name):
    """Hierarchy above an instance, with generate indices folded, from Yosys names."""
    if ANONYMOUS.match(name):
        return "(unnamed)"
    if "." not in name:
        return "(top level)"
    return re.sub(r"\[\d+\]", "[*]", name.rsplit(".", 1)[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat mapped Verilog netlist")
    parser.add_argument("--examples", type=int, default=3, help="instances listed per kind")
    arguments = parser.parse_args()

    path = Path(arguments.netlist)
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        top = read_top(path)
    except NetlistError as error:
        fail(f"{path}: {error}")

    # Drivers of every net bit
    drivers = {}
    for instance in top.instances:
        for pin, bits in instance.pins.items():
            if pin in OUTPUT_PINS or pin.endswith("_out"):
                for bit in bits:
                    if bit in drivers:
                        fail(f"{bit} has two drivers")
                    drivers[bit] = (instance, pin)
    for target, source, line in top.assigns:
        if target in drivers:
            fail(f"line {line}: {target} has two drivers")
        drivers[target] = ("assign", source)
    inputs = set()
    for name, direction in top.directions.items():
        if direction == "input":
            bounds = top.ranges.get(name)
            if bounds is None:
                inputs.add(name)
            else:
                step = -1 if bounds[0] >= bounds[1] else 1
                inputs.update(f"{name}[{bit}]" for bit in range(bounds[0], bounds[1] + step, step))

    # Trace every flop
    flops = 0
    gated = 0
    latches = sum(1 for instance in top.instances if LATCH.match(instance.cell))
    gates = sum(1 for instance in top.instances if GATE.match(instance.cell))
    ungated = defaultdict(list)
    for instance in top.instances:
        if not FLOP.match(instance.cell):
            continue
        clock = instance.pins.get("CLK")
        if not clock or len(clock) != 1:
            fail(f"flop {instance.name} ({instance.cell}) has no single-bit CLK connection")
        flops += 1
        kind, source = clock_root(clock[0], drivers, inputs)
        if kind == "gate":
            gated += 1
        else:
            ungated[(source, unit_of(instance.name))].append(instance)
    if flops == 0:
        fail(f"no flops (DFF*, SDF*, DFH*) found in {path}")

    print(f"netlist {path}, top {top.name}")
    print(f"flops {flops}, behind a clock gate {gated}, ungated {flops - gated}")
    print(f"clock gates {gates}, latches {latches} (latches are not counted as flops)")
    if ungated:
        print("ungated flops by clock source and unit:")
        print(f"  {'count':>6}  {'clock source':<36}  {'unit':<36}  cells; examples")
        for (source, unit), members in sorted(ungated.items(), key=lambda item: (-len(item[1]), item[0])):
            cells = Counter(member.cell for member in members)
            cell_text = ", ".join(f"{count} {cell}" for cell, count in cells.most_common())
            examples = " ".join(member.name for member in members[:arguments.examples])
            print(f"  {len(members):>6}  {source:<36}  {unit:<36}  {cell_text}; {examples}")

    share = 100.0 * gated / flops
    print(f"FIGURE gated_flops_pct {share:.2f}")
    if share >= TARGET_PCT:
        print(f"PASS gated_flops_pct: {share:.2f}% of flops are behind clock gates (target at least {TARGET_PCT:.0f}%)")
        return 0
    print(f"FAIL gated_flops_pct: {share:.2f}% of flops are behind clock gates (target at least {TARGET_PCT:.0f}%)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
