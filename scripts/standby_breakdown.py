#!/usr/bin/env python3
"""Standby power of mrc by what toggles it, from sign-off's instance tables (generated figures, estimate where marked)."""

import csv
import re
import sys
from collections import defaultdict

from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import read_top  # noqa: E402

NETLIST, IDLE, WORKLOAD, CLASSES = sys.argv[1:5]
FLOP = re.compile(r"^(DFF|SDF|DFH)")
ICG = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV)")
MACRO = re.compile(r"^fake")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def table(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader) != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"standby: {path} is not an instance table")
        for name, cell, internal, switching, leakage, total in reader:
            rows[name] = (cell, float(internal), float(switching), float(leakage))
    return rows


idle, workload = table(IDLE), table(WORKLOAD)
hold_class = dict(line.rstrip("\n").split("\t") for line in open(CLASSES))
top = read_top(NETLIST)
cells = {instance.name: instance for instance in top.instances}
driver, loads = {}, defaultdict(list)
for instance in top.instances:
    for pin, bits in instance.pins.items():
        for bit in bits:
            if pin in OUTPUT_PINS:
                driver[bit] = (instance, pin)
            else:
                loads[bit].append((instance, pin))
alias = defaultdict(list)
for target, source, _ in top.assigns:
    alias[source].append(target)
missing = [name for name in cells if name not in idle or name not in workload]
if missing:
    sys.exit(f"standby: {len(missing)} netlist cells missing from the tables, e.g. {missing[0]}")


def fanout(bit):
    result = list(loads.get(bit, []))
    for target in alias.get(bit, []):
        result += fanout(target)
    return result


def outputs(instance):
    return [bit for pin, bits in instance.pins.items() if pin in OUTPUT_PINS for bit in bits]


group = {}


def claim(name, label):
    if name not in group:
        group[name] = label


# Clock tree top
roots = ["clk_root"] + [f"clk_root_{k}" for k in range(8)]
root_gates = []
for k in range(8):
    for bit in outputs(cells[f"clk_root_{k}"]):
        for instance, pin in fanout(bit):
            if ICG.match(instance.cell) and pin == "CLK":
                root_gates.append(instance.name)
for name in roots + root_gates:
    claim(name, "c")


# Clock trees below a cell: buffers and gates to the label, flops to a flop label
def tree(start, buffer_label, flop_label, gate_label, through_gates):
    stack = list(outputs(cells[start]))
    flops = []
    while stack:
        bit = stack.pop()
        for instance, pin in fanout(bit):
            if FLOP.match(instance.cell) and pin == "CLK":
                flops.append(instance.name)
                claim(instance.name, flop_label)
            elif BUFFER.match(instance.cell) and pin == "A":
                claim(instance.name, buffer_label)
                stack += outputs(instance)
            elif ICG.match(instance.cell) and pin == "CLK":
                claim(instance.name, gate_label)
                if through_gates:
                    stack += outputs(instance)
    return flops


# Monitor lane (a) cone first: capture data flops and what their outputs reach
capture = [name for name in cells if re.match(r"g_sub\[\d\]\.u_capture\.capture_data", name)]
assert len(capture) == 64, len(capture)
for name in capture:
    claim(name, "a")
stack = [bit for name in capture for bit in outputs(cells[name])]
seen = set()
while stack:
    bit = stack.pop()
    if bit in seen:
        continue
    seen.add(bit)
    for instance, pin in fanout(bit):
        if FLOP.match(instance.cell) or MACRO.match(instance.cell) or ICG.match(instance.cell):
            continue
        claim(instance.name, "a")
        stack += outputs(instance)

# Header (b): port buffers, hold buffers on header inputs, input register, its muxes, the input gate
header_ports = [port for port in top.directions if re.match(r"hdr_(data|valid)", port)]
stack = []
for port in header_ports:
    if port in top.ranges:
        high, low = top.ranges[port]
        stack += [f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
    else:
        stack.append(port)
port_cells = set()
while stack:
    bit = stack.pop()
    for instance, pin in fanout(bit):
        if BUFFER.match(instance.cell):
            port_cells.add(instance.name)
            stack += outputs(instance)
for name in port_cells:
    claim(name, "b")
input_register = [name for name in cells if name.startswith("u_intake.input_data")]
for name in input_register:
    claim(name, "b")
    for bit in cells[name].pins.get("D", []):
        back = [bit]
        while back:
            source = back.pop()
            if source not in driver:
                continue
            instance, _ = driver[source]
            if FLOP.match(instance.cell) or instance.name in port_cells:
                continue
            claim(instance.name, "b")
            for pin, bits in instance.pins.items():
                if pin not in OUTPUT_PINS:
                    back += bits
claim("u_intake.u_input_gate.u_icg", "b")

# Standby branch (d), its free flops (e), update lane (f), monitor lane trees (g)
for name in ["clk_standby_root"]:
    claim(name, "d")
free_flops = tree("clk_standby_root", "d", "e", "j: gates on the standby branch", False)
update_flops = tree("u_divider.u_buffer.u_buffer", "f", "f", "f", True)
claim("u_divider.u_buffer.u_buffer", "f")
for lane in range(4):
    for instance, pin in fanout(f"mon_clk{lane}"):
        claim(instance.name, "g")
        if BUFFER.match(instance.cell) or ICG.match(instance.cell):
            tree(instance.name, "g", "g", "g", True)

# Hold buffers (h) by class, the rest (j)
for name, cls in hold_class.items():
    claim(name, "h: " + (cls if not cls.startswith("mixed") else "mixed classes"))
for name, instance in cells.items():
    if MACRO.match(instance.cell):
        group[name] = "macro"
    elif ICG.match(instance.cell):
        claim(name, "j: gated subtrees (leaf gates, buffers) and gated flops")
    elif FLOP.match(instance.cell):
        claim(name, "j: gated subtrees (leaf gates, buffers) and gated flops")
    elif BUFFER.match(instance.cell) and any(b.startswith("clknet") or "clk" in b for b in outputs(instance)):
        claim(name, "j: gated subtrees (leaf gates, buffers) and gated flops")
    else:
        claim(name, "j: logic and data buffers")

# Sums: dynamic power per row, leakage in (i) by Vt
LABELS = {
    "a": "(a) monitor lane noise: capture data flops and their cone",
    "b": "(b) header noise: port buffers, input register, muxes, input gate",
    "c": "(c) clock top: clk_root, clk_root_0..7, 57 root gates",
    "d": "(d) standby branch buffers",
    "e": "(e) free-running flops on the standby branch",
    "f": "(f) update lane clock tree and flops",
    "g": "(g) monitor lane clock trees and other lane flops",
}
sums = defaultdict(lambda: [0, 0.0, 0.0])
leak = defaultdict(lambda: [0, 0.0, 0.0])
for name, label in group.items():
    if label == "macro":
        continue
    cell = idle[name][0]
    vt = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    vt = vt.group(1) + "VT" if vt else "other"
    row = sums[label]
    row[0] += 1
    row[1] += idle[name][1] + idle[name][2]
    row[2] += workload[name][1] + workload[name][2]
    leak[vt][0] += 1
    leak[vt][1] += idle[name][3]
    leak[vt][2] += workload[name][3]
for name in idle:
    if name not in cells and not re.match(r"^(TAPCELL|FILLER|DECAP)", idle[name][0]) and sum(idle[name][1:]) > 0:
        sys.exit(f"standby: {name} is in the table but not the netlist")

print(f"# Generated by scripts/standby_breakdown.py from {IDLE} and {WORKLOAD}")
print(f"{'Row':<70} {'Cells':>6} {'idle (mW)':>10} {'workload (mW)':>14}")
total = [0, 0.0, 0.0]


def line(text, row):
    print(f"{text:<70} {row[0]:>6} {1e3 * row[1]:>10.4f} {1e3 * row[2]:>14.4f}")


for key in sorted(sums, key=lambda k: (k[0], k)):
    text = LABELS.get(key, "(" + key[0] + ") " + key[3:]) if key[0] in "hj" else LABELS[key]
    line(text, sums[key])
    for i in range(3):
        total[i] += sums[key][i]
for vt in sorted(leak):
    line(f"(i) leakage of {vt} cells", leak[vt])
    for i in range(1, 3):
        total[i] += leak[vt][i]
line("standard cells (rows above, leakage counted once in (i))", total)
reference = [sum(v[1] + v[2] + v[3] for n, v in t.items() if not MACRO.match(v[0])) for t in (idle, workload)]
print(f"sign-off table totals (standard cells): {1e3 * reference[0]:.4f} / {1e3 * reference[1]:.4f} mW; "
      f"difference {1e3 * (total[1] - reference[0]):+.5f} / {1e3 * (total[2] - reference[1]):+.5f} mW")

# Detail for the change estimates
detail = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for name, label in group.items():
    if label in ("a", "b", "c"):
        instance = cells[name]
        if name in capture:
            part = "a capture flops"
        elif name in hold_class:
            part = f"{label} hold buffers"
        elif name in input_register:
            part = "b input register flops"
        elif name in port_cells:
            part = "b port buffers"
        elif name == "u_intake.u_input_gate.u_icg":
            part = "b input gate"
        elif name in root_gates:
            part = "c root gates"
        elif name in roots:
            part = "c root buffers"
        else:
            part = f"{label} logic and other buffers"
        row = detail[part]
        row[0] += 1
        row[1] += idle[name][1]
        row[2] += idle[name][2]
        row[3] += workload[name][1]
        row[4] += workload[name][2]
print()
print(f"{'Part (dynamic)':<40} {'Cells':>6} {'idle int':>9} {'idle sw':>9} {'wl int':>9} {'wl sw':>9}  (mW)")
for part in sorted(detail):
    row = detail[part]
    print(f"{part:<40} {row[0]:>6} " + " ".join(f"{1e3 * value:>9.4f}" for value in row[1:]))
print(f"root gates found: {len(root_gates)}; free flops on the standby branch: {len(free_flops)}; update lane flops: {len(update_flops)}")
