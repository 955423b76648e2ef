#!/usr/bin/env python3
"""Standard-cell power of mrc by group, from sign-off's per-instance power tables."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import NetlistError, read_top  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF|DFH)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
MACRO = re.compile(r"^fake")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_CLOCK_PINS = {"clk", "wclk", "rclk"}
CLOCK_PORTS = ("core_clk", "mon_clk0", "mon_clk1", "mon_clk2", "mon_clk3")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Units of the ungated core_clk flops, first match wins
UNITS = [
    (r"^g_sub\[\d+\]\.u_tracker\.u_(write|drop)_sync\.", "tracker synchronizers"),
    (r"^g_sub\[\d+\]\.u_tracker\.", "drift trackers"),
    (r"^g_ring\[\d+\]\.u_ring\.", "hold rings"),
    (r"^u_scheduler\.", "retrain scheduler"),
    (r"^g_seq\[\d+\]\.u_sequencer\.", "retrain sequencers"),
    (r"^g_sub\[\d+\]\.u_port\.", "release ports"),
    (r"^u_intake\.", "intake"),
    (r"^g_sub\[\d+\]\.u_update\.", "update lanes, core side"),
    (r"^u_divider\.", "clock divider"),
    (r"^(u_core_reset\.|rst\$)", "core reset"),
]

# Report order
GROUPS = [
    "core_clk trunk above the unit gates",
    "core_clk branches to ungated flops",
    "core_clk padding buffers",
    "unit and leaf gates on the ungated tree",
    "SRAM clock gates",
    "gated subtrees (leaf gates, buffers)",
    *[f"ungated flops: {unit}" for _, unit in UNITS],
    "ungated flops: other",
    "flops behind clock gates",
    "monitor lane clock trees",
    "monitor lane flops",
    "update clock tree",
    "update lane output flops",
    "hold buffers",
    "logic and data buffers",
]


class CannotRun(Exception):
    pass


def read_table(path):
    """Instance power of one sign-off run, in watts."""
    rows = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise CannotRun(f"{path}: header {header} is not sign-off's instance table")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                raise CannotRun(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
            name, cell = fields[0], fields[1]
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read {fields[2:]}")
            # Liberty's internal power tables may dip below zero (run r15: -1.5e-15 W on
            # an AND2 with no switching), so only switching, leakage and the total must
            # not be negative
            if any(math.isnan(value) for value in values) or any(value < 0.0 for value in values[1:]):
                raise CannotRun(f"{path}:{number}: power of {name} is negative or not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(values[3], 1e-12) + 1e-15:
                raise CannotRun(f"{path}:{number}: the parts of {name} do not add up to its total")
            if name in rows:
                raise CannotRun(f"{path}:{number}: {name} is listed twice")
            rows[name] = (cell, values)
    if not rows:
        raise CannotRun(f"{path}: no instances")
    return rows


class ClockNetwork:
    """Clock roots, cells and sinks of a flat netlist, traced forward from the clock ports."""

    def __init__(self, top):
        self.cells = {instance.name: instance.cell for instance in top.instances}
        self.drivers = {}
        self.loads = defaultdict(list)
        for instance in top.instances:
            for pin, bits in instance.pins.items():
                output = pin in OUTPUT_PINS or pin.endswith("_out")
                for bit in bits:
                    if output:
                        if bit in self.drivers:
                            raise CannotRun(f"net {bit} has two drivers")
                        self.drivers[bit] = (instance, pin)
                    else:
                        self.loads[bit].append((instance, pin))
        for target, source, _ in top.assigns:
            self.loads[source].append((None, target))

        # Per clock cell and sink: its root and the gates above it
        self.root = {}
        self.gates_above = {}
        self.unit_gate = {}
        self.children = defaultdict(list)
        self.sinks = {}
        for port in CLOCK_PORTS:
            if port not in top.directions:
                raise CannotRun(f"the netlist has no port {port}")
            self.walk(port, port, 0, None, None)

        # Clocks made by flops (the divider): roots of their own
        for instance in top.instances:
            if FLOP.match(instance.cell) and instance.name in self.sinks:
                for pin in ("Q", "QN"):
                    for bit in instance.pins.get(pin, []):
                        if self.feeds_clock(bit):
                            self.walk(bit, "flop " + instance.name, 0, None, None)

        # Every flop and macro clock pin must be reached
        for instance in top.instances:
            if FLOP.match(instance.cell) and instance.name not in self.sinks:
                raise CannotRun(f"flop {instance.name} is on no traced clock")
            if MACRO.match(instance.cell):
                for pin in MACRO_CLOCK_PINS & set(instance.pins):
                    if (instance.name, pin) not in self.sinks:
                        raise CannotRun(f"macro pin {instance.name}/{pin} is on no traced clock")

        self.below = {}
        for name in list(self.root):
            self.summarize(name)

    def feeds_clock(self, bit):
        for instance, pin in self.loads.get(bit, []):
            if instance is None:
                if self.feeds_clock(pin):
                    return True
            elif BUFFER.match(instance.cell) and pin == "A":
                for out in instance.pins.get("Y", []):
                    if self.feeds_clock(out):
                        return True
            elif pin == "CLK" or (MACRO.match(instance.cell) and pin in MACRO_CLOCK_PINS):
                return True
        return False

    def walk(self, bit, root, gates, unit_gate, parent):
        stack = [(bit, gates, unit_gate, parent)]
        while stack:
            bit, gates, unit_gate, parent = stack.pop()
            for instance, pin in self.loads.get(bit, []):
                if instance is None:
                    stack.append((pin, gates, unit_gate, parent))
                    continue
                name = instance.name
                if MACRO.match(instance.cell) and pin in MACRO_CLOCK_PINS:
                    self.sinks[(name, pin)] = (root, gates, unit_gate)
                    self.children[parent].append(("macro", name))
                elif FLOP.match(instance.cell) and pin == "CLK":
                    self.sinks[name] = (root, gates, unit_gate)
                    self.children[parent].append(("flop", name))
                elif GATE.match(instance.cell) and pin == "CLK":
                    self.enter(name, root, gates, unit_gate, parent)
                    for out in instance.pins.get("GCLK", []):
                        stack.append((out, gates + 1, unit_gate or name, name))
                elif BUFFER.match(instance.cell) and pin == "A":
                    self.enter(name, root, gates, unit_gate, parent)
                    for out in instance.pins.get("Y", []):
                        stack.append((out, gates, unit_gate, name))

    def enter(self, name, root, gates, unit_gate, parent):
        if name in self.root:
            raise CannotRun(f"{name} is reached twice from the clock roots")
        self.root[name] = root
        self.gates_above[name] = gates
        self.unit_gate[name] = unit_gate
        self.children[parent].append(("cell", name))

    def summarize(self, name):
        """Gates, macro pins and flops below a clock cell."""
        if name in self.below:
            return self.below[name]
        stack = [name]
        order = []
        while stack:
            current = stack.pop()
            order.append(current)
            for kind, child in self.children.get(current, []):
                if kind == "cell":
                    stack.append(child)
        for current in reversed(order):
            if current in self.below:
                continue
            counts = {"gates": 0, "macros": 0, "flops": 0}
            for kind, child in self.children.get(current, []):
                if kind == "cell":
                    for key, value in self.below[child].items():
                        counts[key] += value
                    if GATE.match(self.cell_of(child)):
                        counts["gates"] += 1
                elif kind == "macro":
                    counts["macros"] += 1
                else:
                    counts["flops"] += 1
            self.below[current] = counts
        return self.below[name]

    def cell_of(self, name):
        return self.cells[name]


def unit_of(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "other"


def classify(top, network):
    """Group of every instance of the netlist."""
    groups = {}
    sram_gates = {name for name in network.root
                  if GATE.match(network.cell_of(name)) and network.below[name]["macros"]}
    for instance in top.instances:
        name = instance.name
        cell = instance.cell
        if MACRO.match(cell):
            groups[name] = "SRAM macros"
        elif name in network.root:
            root = network.root[name]
            gates = network.gates_above[name]
            if root.startswith("mon_clk"):
                groups[name] = "monitor lane clock trees"
            elif root.startswith("flop "):
                groups[name] = "update clock tree"
            elif name in sram_gates or network.unit_gate[name] in sram_gates:
                groups[name] = "SRAM clock gates"
            elif gates > 0:
                groups[name] = "gated subtrees (leaf gates, buffers)"
            elif GATE.match(cell):
                groups[name] = "unit and leaf gates on the ungated tree"
            elif name.startswith("delaybuf_"):
                groups[name] = "core_clk padding buffers"
            elif network.below[name]["gates"] == 0 and network.below[name]["macros"] == 0:
                groups[name] = "core_clk branches to ungated flops"
            else:
                groups[name] = "core_clk trunk above the unit gates"
        elif FLOP.match(cell):
            root, gates, _ = network.sinks[name]
            if root.startswith("mon_clk"):
                groups[name] = "monitor lane flops"
            elif root.startswith("flop "):
                groups[name] = "update lane output flops"
            elif gates > 0:
                groups[name] = "flops behind clock gates"
            else:
                groups[name] = f"ungated flops: {unit_of(name)}"
        elif re.match(r"^hold\d+$", name):
            groups[name] = "hold buffers"
        else:
            groups[name] = "logic and data buffers"
    return groups


def breakdown(groups, table, path):
    """Power per group and leakage per threshold voltage of one run, in mW."""
    power = defaultdict(float)
    counts = defaultdict(int)
    leakage = defaultdict(float)
    macros = [0.0, 0.0, 0.0]
    for name, (cell, values) in table.items():
        group = groups.get(name)
        if group is None:
            if PHYSICAL.match(cell) and values[3] == 0.0:
                continue
            raise CannotRun(f"{path}: {name} ({cell}) is not in the netlist")
        power[group] += values[3] * 1e3
        counts[group] += 1
        if group == "SRAM macros":
            macros = [total + value * 1e3 for total, value in zip(macros, values)]
        else:
            match = VT.search(cell)
            if not match:
                raise CannotRun(f"{path}: no threshold voltage in the cell name {cell}")
            leakage[match.group(1)] += values[2] * 1e3
    missing = [name for name in groups if name not in table]
    if missing:
        raise CannotRun(f"{path}: {len(missing)} netlist instances have no power, first {missing[0]}")
    return power, counts, leakage, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist that the power tables belong to")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=TABLE",
                        help="run name and its power/instances.tsv, idle first")
    parser.add_argument("--rst", action="store_true", help="print the table as an RST list-table")
    arguments = parser.parse_args()

    try:
        runs = []
        for entry in arguments.run:
            name, _, path = entry.partition("=")
            if not name or not path:
                raise CannotRun(f"--run {entry}: expected NAME=TABLE")
            runs.append((name, path))
        top = read_top(arguments.netlist)
        network = ClockNetwork(top)
        groups = classify(top, network)
        results = []
        for name, path in runs:
            power, counts, leakage, macros = breakdown(groups, read_table(path), path)
            cells = sum(value for group, value in power.items() if group != "SRAM macros")
            if abs(sum(power.get(group, 0.0) for group in GROUPS) - cells) > 1e-9:
                raise CannotRun(f"{path}: groups do not add up to the standard-cell total")
            results.append((name, power, counts, leakage, cells, macros))
    except (CannotRun, NetlistError) as error:
        print(f"power_breakdown: error: {error}")
        return 2

    names = [result[0] for result in results]
    counts = results[0][2]
    flop_count = sum(counts[group] for group in GROUPS if group.startswith("ungated flops"))
    branch_share = [result[1]["core_clk branches to ungated flops"] + result[1]["core_clk padding buffers"]
                    for result in results]

    rows = []
    for group in GROUPS:
        rows.append([group, str(counts.get(group, 0))]
                    + [f"{result[1].get(group, 0.0):.3f}" for result in results]
                    + [f"{100.0 * result[1].get(group, 0.0) / result[4]:.1f}" for result in results[:1]])
    rows.append(["standard cells", str(sum(counts[group] for group in GROUPS))]
                + [f"{result[4]:.3f}" for result in results] + ["100.0"])
    for vt in ("L", "R", "SL"):
        rows.append([f"of which leakage of {vt}VT cells", ""] + [f"{result[3][vt]:.3f}" for result in results]
                    + [f"{100.0 * results[0][3][vt] / results[0][4]:.1f}"])
    macro_count = str(counts.get("SRAM macros", 0))
    rows.append(["SRAM macros, pin power (not in the ratio)", macro_count]
                + [f"{result[5][0] + result[5][1]:.3f}" for result in results] + [""])
    rows.append(["SRAM macros, leakage (not in the ratio)", macro_count]
                + [f"{result[5][2]:.3f}" for result in results] + [""])
    header = ["Group", "Cells"] + [f"{name} (mW)" for name in names] + [f"share of {names[0]} (%)"]

    if arguments.rst:
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for row in [header] + rows:
            print(f"   * - {row[0]}")
            for value in row[1:]:
                print(f"     - {value}")
    else:
        print(f"{header[0]:<44} {header[1]:>7} " + " ".join(f"{text:>16}" for text in header[2:]))
        for row in rows:
            print(f"{row[0]:<44} {row[1]:>7} " + " ".join(f"{text:>16}" for text in row[2:]))

    for name, share in zip(names, branch_share):
        if flop_count:
            print(f"power_breakdown: {name}: branches and padding of the ungated core_clk tree "
                  f"{1e3 * share / flop_count:.2f} uW per ungated core_clk flop ({flop_count})")
    if len(results) > 1:
        print(f"FIGURE power_ratio_pct {100.0 * results[0][4] / results[1][4]:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
