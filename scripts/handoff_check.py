#!/usr/bin/env python3
"""Compare an mrc timing model with the block's own port timing at the same corner and mode."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_model_arcs import PIN_RE, SUPPLY_PINS, TIMING_RE, at_load, parse_group  # noqa: E402

UPDATE_PORT = re.compile(r"upd_(?:data(\d+)\[\d+\]|valid(\d+))$")
FORWARDED_CLOCK = re.compile(r"upd_clk(\d+)$")


def read_block(path):
    """Ports and the expected arcs {(port, related, type): {table: ps}} of the block."""
    text = open(path).read()
    if "handoff_check_block: done" not in text:
        raise SystemExit(f"handoff_check: {path} is not a finished block report")
    ports = {}
    outputs = []
    expected = {}
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PORT" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[0] == "OUT" and len(fields) == 6:
            outputs.append((fields[1], fields[2], fields[3], fields[4], float(fields[5])))
        elif fields[0] == "IN" and len(fields) == 6:
            port, kind, clock, edge, value = fields[1], fields[2], fields[3], fields[4], float(fields[5])
            if clock == "upd_clk":
                clock, edge = "core_clk", "rise"
            timing_type = f"{kind}_{'rising' if edge == 'rise' else 'falling'}"
            key = (port, clock, timing_type)
            table = expected.setdefault(key, {})
            table["constraint"] = max(value, table.get("constraint", value))
    if not ports:
        raise SystemExit(f"handoff_check: {path} lists no ports")

    # Forwarded clocks: the clock's own arrival at its port, from core_clk
    clock_latency = {}
    for port, clock, clock_edge, edge, delay in outputs:
        match = FORWARDED_CLOCK.match(port)
        if match and clock == port and clock_edge == edge:
            clock_latency[(int(match.group(1)), edge)] = delay
            table = expected.setdefault((port, "core_clk", "rising_edge"), {})
            table[f"cell_{edge}"] = delay

    for port, clock, clock_edge, edge, delay in outputs:
        if FORWARDED_CLOCK.match(port):
            continue
        update = UPDATE_PORT.match(port)
        if update and clock == "upd_clk":
            lane = int(update.group(1) or update.group(2))
            if (lane, clock_edge) not in clock_latency:
                raise SystemExit(f"handoff_check: no arrival of upd_clk{lane} for {port}")
            key = (port, f"upd_clk{lane}", "rising_edge" if clock_edge == "rise" else "falling_edge")
            delay -= clock_latency[(lane, clock_edge)]
        elif clock == "upd_clk":
            key = (port, "core_clk", "rising_edge")
        else:
            key = (port, clock, "rising_edge" if clock_edge == "rise" else "falling_edge")
        table = expected.setdefault(key, {})
        table[f"cell_{edge}"] = max(delay, table.get(f"cell_{edge}", delay))
    return ports, expected


def read_model(path, load):
    """Pins and the arcs {(pin, related, type): {table: ps}} of a model, tables at the load."""
    text = open(path).read()
    start = text.find('cell ("mrc")')
    if start < 0:
        raise SystemExit(f"handoff_check: {path} has no cell mrc")
    pins = {}
    arcs = {}
    for match in PIN_RE.finditer(text, start):
        name, body = match.groups()
        direction = re.search(r"direction : (\w+);", body)
        pins[name] = direction.group(1) if direction else ""
        # An output's tables count its own capacitance into the load, as the top's timer does
        capacitance = re.search(r"^      capacitance : ([\d.]+);", body, re.M)
        pin_load = load + (float(capacitance.group(1)) if capacitance and pins[name] == "output" else 0.0)
        for group in map(parse_group, TIMING_RE.findall(body)):
            if group["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
                arcs.setdefault((name, name, group["type"]), {})
                continue
            values = {}
            for table, data in group["tables"].items():
                if table in ("rise_constraint", "fall_constraint"):
                    values["constraint"] = max(at_load(data, load), values.get("constraint", -1e9))
                elif table in ("cell_rise", "cell_fall"):
                    values[table] = at_load(data, pin_load)
            arcs[(name, group["related"], group["type"])] = values
    if not pins:
        raise SystemExit(f"handoff_check: {path} has no pins")
    return pins, arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="report of scripts/handoff_check_block.tcl")
    parser.add_argument("--model", required=True)
    parser.add_argument("--load", type=float, default=5.0, help="output load of the block report, fF")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    args = parser.parse_args()

    ports, expected = read_block(args.block)
    pins, arcs = read_model(args.model, args.load)
    failures = []

    for port in sorted(ports):
        if port in SUPPLY_PINS:
            continue
        if port not in pins:
            failures.append(f"FAIL {port}: missing from the model")
    for pin in sorted(pins):
        if pin not in ports and pin not in SUPPLY_PINS:
            failures.append(f"FAIL {pin}: in the model but not a port of the block")
    related = {key[1] for key in arcs}
    for pin in sorted(pins):
        if pin in SUPPLY_PINS:
            continue
        if not any(key[0] == pin for key in arcs) and pin not in related:
            failures.append(f"FAIL {pin}: no arc or check in the model")

    worst = (0.0, "")
    compared = 0
    for key in sorted(expected):
        port, clock, timing_type = key
        if port not in pins:
            continue
        if key not in arcs:
            failures.append(f"FAIL {port}: no {timing_type} arc from {clock} in the model")
            continue
        for table, block_value in sorted(expected[key].items()):
            if table not in arcs[key]:
                failures.append(f"FAIL {port}: {timing_type} from {clock} has no {table}")
                continue
            difference = arcs[key][table] - block_value
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {timing_type} {clock} {table}")
            if abs(difference) > args.tolerance:
                failures.append(f"FAIL {port}: {timing_type} from {clock} {table} model {arcs[key][table]:.1f} ps, "
                                f"block {block_value:.1f} ps")
    for key in sorted(arcs):
        port, clock, timing_type = key
        if timing_type.endswith("clock_tree_path") or key in expected:
            continue
        failures.append(f"FAIL {port}: {timing_type} arc from {clock} in the model but not in the block's timing")

    for line in failures:
        print(line)
    print(f"handoff_check: {args.model}: {compared} values compared with the block, worst difference "
          f"{worst[0]:+.1f} ps ({worst[1]}), tolerance {args.tolerance:g} ps, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
