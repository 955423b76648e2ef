#!/usr/bin/env python3
"""Judge of the update lane traces of the mrc RTL and its gate netlist."""

import argparse
import sys

LANES = 4
BEATS = 80


class CannotRun(Exception):
    pass


def read_trace(path, name):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read the {name} trace {path}: {error}")
    start = None
    done = None
    refreshes = []
    samples = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "START":
                start = line
            elif fields[0] == "DONE":
                done = int(fields[1])
            elif fields[0] == "REF":
                refreshes.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "OUT":
                if len(fields) != 9 or len(fields[3]) != LANES or len(fields[4]) != LANES:
                    raise ValueError("wrong number of fields")
                samples[int(fields[1])] = fields[2:]
        except (ValueError, IndexError) as error:
            raise CannotRun(f"{path}:{number}: cannot read '{line}' ({error})")
    if start is None:
        raise CannotRun(f"the {name} simulation printed no start line, see {path}")
    if done is None:
        raise CannotRun(f"the {name} simulation did not finish, see {path}")
    if not samples:
        raise CannotRun(f"the {name} simulation printed no outputs, see {path}")
    return start, done, refreshes, samples


# The bench prints the four lanes of upd_clk and upd_valid as vectors, lane 3 first
def outputs(sample):
    time, clocks, valids = sample[0], sample[1], sample[2]
    values = {}
    for lane in range(LANES):
        values[f"upd_clk{lane}"] = clocks[LANES - 1 - lane]
        values[f"upd_valid{lane}"] = valids[LANES - 1 - lane]
        values[f"upd_data{lane}"] = sample[3 + lane]
    return time, values


def compare(rtl, netlist):
    if sorted(rtl) != sorted(netlist):
        raise CannotRun("the two traces do not cover the same core edges")
    first = None
    differing = 0
    for edge in sorted(rtl):
        time, rtl_values = outputs(rtl[edge])
        _, netlist_values = outputs(netlist[edge])
        names = [name for name in rtl_values if rtl_values[name] != netlist_values[name]]
        if names:
            differing += 1
            if first is None:
                first = (edge, time, names, rtl_values, netlist_values)
    return first, differing


def streams(samples, refreshes):
    """Retrain streams of the RTL trace with their refresh start E."""
    found = []
    edges = sorted(samples)
    for lane in range(LANES):
        valid_edges = []
        for edge in edges:
            _, values = outputs(samples[edge])
            if values[f"upd_valid{lane}"] == "1":
                valid_edges.append(edge)
            elif valid_edges:
                found.append((lane, valid_edges))
                valid_edges = []
    result = []
    for lane, valid_edges in found:
        first = valid_edges[0]
        launches = valid_edges[::2]
        data = [int(outputs(samples[edge])[1][f"upd_data{lane}"], 16) for edge in launches]
        rank = 2 * lane + ((data[0] >> 14) & 1)
        starts = [edge for r, edge in refreshes if r == rank and edge <= first and edge in samples]
        if len(valid_edges) != 2 * BEATS or not starts:
            raise CannotRun(f"the RTL stream of lane {lane} from edge {first} has {len(valid_edges)} valid cycles "
                            f"and {len(starts)} refresh starts of rank {rank} before it, so it cannot be timed")
        for index, word in enumerate(data):
            if (word >> 15, (word >> 14) & 1, (word >> 8) & 0x3F) != (index % 2, rank & 1, index // 2):
                raise CannotRun(f"the RTL stream of lane {lane} from edge {first} has beat {index} = {word:04x}")
        start = starts[-1]
        result.append({
            "rises": outputs(samples[start])[1][f"upd_clk{lane}"] == "1",
            "first": first - start,
            "last": launches[-1] - start,
            "captured": launches[-1] + 1 - start,
            "ends": valid_edges[-1] + 1 - start,
        })
    return result


def span(values):
    low, high = min(values), max(values)
    return f"E + {low}" if low == high else f"E + {low} to {high}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    try:
        rtl_start, rtl_done, rtl_refreshes, rtl = read_trace(args.rtl, "RTL")
        net_start, net_done, net_refreshes, netlist = read_trace(args.netlist, "netlist")
        if (rtl_start, rtl_done, rtl_refreshes) != (net_start, net_done, net_refreshes):
            raise CannotRun("the two simulations did not run the same stimulus")
        first, differing = compare(rtl, netlist)
        found = streams(rtl, rtl_refreshes)
    except CannotRun as error:
        print(f"gate_lane: error: {error}")
        print("FAIL gate_lane: the check could not run")
        return 2

    edges = sorted(rtl)
    print(f"gate_lane: core edges {edges[0]} to {edges[-1]} compared, {len(found)} complete retrain streams in the RTL trace")
    print("Phase                 Streams  First beat  Last beat  Last captured  Last beat ends")
    counts = {}
    for rises, label in ((False, "upd_clk falling at E"), (True, "upd_clk rising at E")):
        group = [stream for stream in found if stream["rises"] == rises]
        counts[label] = len(group)
        if group:
            print(f"{label:<22}{len(group):>7}  {span([s['first'] for s in group]):<10}  "
                  f"{span([s['last'] for s in group]):<9}  {span([s['captured'] for s in group]):<13}  "
                  f"{span([s['ends'] for s in group])}")
        else:
            print(f"{label:<22}{0:>7}")

    if first is not None:
        edge, time, names, rtl_values, netlist_values = first
        name = names[0]
        print(f"FAIL gate_lane: {name} differs at edge {edge} (sampled at {time} ns): "
              f"RTL {rtl_values[name]}, netlist {netlist_values[name]}")
        if len(names) > 1:
            print(f"  also differing at that edge: {', '.join(names[1:])}")
        print(f"  {differing} of {len(edges)} core edges differ")
        return 1
    falling = counts["upd_clk falling at E"]
    rising = counts["upd_clk rising at E"]
    if falling == 0 or rising == 0:
        print(f"gate_lane: error: {falling} streams with upd_clk falling at E and {rising} with it rising, "
              f"but both phases are needed")
        print("FAIL gate_lane: the check could not run")
        return 2
    print(f"PASS gate_lane: upd_clk, upd_valid and upd_data of every lane agree at all {len(edges)} core edges, "
          f"over {falling} streams with upd_clk falling at E and {rising} with it rising")
    return 0


if __name__ == "__main__":
    sys.exit(main())
