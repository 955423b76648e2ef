#!/usr/bin/env python3
"""Relate the update lane arcs of a raw mrc timing model to core_clk and upd_clkK."""

import argparse
import re
import sys

SUPPLY_PINS = {"VDD", "VSS"}
PIN_RE = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', re.M | re.S)
TIMING_RE = re.compile(r'^      timing\(\) \{\n(.*?)^      \}\n', re.M | re.S)
TABLE_RE = re.compile(
    r'^        (\w+)\((\w+)\) \{\n(?:          index_1\("([^"]*)"\);\n)?'
    r'          values\("([^"]*)"\);\n        \}\n', re.M)
DELAY_TABLES = ("cell_rise", "rise_transition", "cell_fall", "fall_transition")


def numbers(text):
    return [float(value) for value in text.split(",")]


def parse_group(text):
    group = {"related": None, "type": None, "sense": None, "tables": {}, "comment": None}
    for key, pattern in (("related", r'related_pin : "([^"]+)";'),
                         ("type", r'timing_type : (\w+);'),
                         ("sense", r'timing_sense : (\w+);')):
        match = re.search(pattern, text)
        if match:
            group[key] = match.group(1)
    for name, template, index, values in TABLE_RE.findall(text):
        group["tables"][name] = (template, numbers(index) if index else None, numbers(values))
    return group


def format_group(group):
    lines = ["      timing() {"]
    if group["comment"]:
        lines.append(f"        /* {group['comment']} */")
    if group["related"]:
        lines.append(f'        related_pin : "{group["related"]}";')
    if group["sense"]:
        lines.append(f"        timing_sense : {group['sense']};")
    lines.append(f"        timing_type : {group['type']};")
    for name, (template, index, values) in group["tables"].items():
        lines.append(f"        {name}({template}) {{")
        if index is not None:
            lines.append('          index_1("' + ",  ".join(f"{value:.5f}" for value in index) + '");')
        lines.append('          values("' + ",".join(f"{value:.5f}" for value in values) + '");')
        lines.append("        }")
    lines.append("      }")
    return "\n".join(lines) + "\n"


def at_load(table, load):
    """Linear interpolation on the load axis, extrapolated at the ends as OpenSTA does."""
    _, index, values = table
    if index is None:
        return values[0]
    if len(index) == 1:
        return values[0]
    position = 0
    while position < len(index) - 2 and load > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)


def merge(kept, new, pin):
    """Keep the larger value of two groups of one type, as the writer does for margins."""
    for name, (template, index, values) in new["tables"].items():
        if name not in kept["tables"]:
            kept["tables"][name] = (template, index, values)
            continue
        old_template, old_index, old_values = kept["tables"][name]
        if old_index != index or len(old_values) != len(values):
            sys.exit(f"handoff_model_arcs: {pin}: {name} tables against core_clk and upd_clk0 differ in their axes")
        kept["tables"][name] = (old_template, old_index, [max(a, b) for a, b in zip(old_values, values)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="model as write_timing_model wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", required=True, help="database named in the model's comment")
    parser.add_argument("--clock-load", type=float, default=5.0,
                        help="load on upd_clkK in fF at which the data arcs are referred to it")
    args = parser.parse_args()

    text = open(args.raw).read()
    cell_start = text.find('  cell ("mrc")')
    if cell_start < 0:
        sys.exit(f"handoff_model_arcs: {args.raw} has no cell mrc")
    pins = [(match.start(), match.end(), match.group(1), match.group(2))
            for match in PIN_RE.finditer(text, cell_start)]
    if not pins:
        sys.exit(f"handoff_model_arcs: {args.raw} has no pins")
    parsed = {}
    for _, _, name, body in pins:
        timing_start = body.find("      timing() {")
        head = body if timing_start < 0 else body[:timing_start]
        parsed[name] = (head, [parse_group(group) for group in TIMING_RE.findall(body)])

    # Forwarded clocks, from core_clk through the divider
    clock_latency = {}
    for name, (head, groups) in parsed.items():
        match = re.fullmatch(r"upd_clk(\d+)", name)
        if not match:
            continue
        by_type = {group["type"]: group for group in groups if group["related"] == "upd_clk0"}
        if set(by_type) != {"rising_edge", "falling_edge"}:
            sys.exit(f"handoff_model_arcs: {name} has no rising and falling arc from upd_clk0")
        rising = by_type["rising_edge"]["tables"]
        falling = by_type["falling_edge"]["tables"]
        arc = {"related": "core_clk", "type": "rising_edge", "sense": None,
               "comment": f"derived: core_clk through the divider, rise and fall of upd_clk{match.group(1)}",
               "tables": {"cell_rise": rising["cell_rise"], "rise_transition": rising["rise_transition"],
                          "cell_fall": falling["cell_fall"], "fall_transition": falling["fall_transition"]}}
        # The table counts the pin's own capacitance too, as the top's timer does
        pin_load = args.clock_load + float(re.search(r"capacitance : ([\d.]+);", head).group(1))
        clock_latency[int(match.group(1))] = {"rise": at_load(rising["cell_rise"], pin_load),
                                             "fall": at_load(falling["cell_fall"], pin_load)}
        parsed[name] = (head, [group for group in groups if group["related"] != "upd_clk0"] + [arc])

    # Lane data against the forwarded clock of their lane
    for name, (head, groups) in parsed.items():
        match = re.fullmatch(r"upd_(?:data(\d+)\[\d+\]|valid(\d+))", name)
        if not match:
            continue
        lane = int(match.group(1) or match.group(2))
        if lane not in clock_latency:
            sys.exit(f"handoff_model_arcs: {name} has no forwarded clock upd_clk{lane}")
        kept = []
        for group in groups:
            if group["related"] != "upd_clk0":
                kept.append(group)
                continue
            edge = {"rising_edge": "rise", "falling_edge": "fall"}.get(group["type"])
            if edge is None:
                sys.exit(f"handoff_model_arcs: {name} has a {group['type']} arc from upd_clk0")
            offset = clock_latency[lane][edge]
            tables = {}
            for table_name, (template, index, values) in group["tables"].items():
                if table_name.startswith("cell_"):
                    values = [value - offset for value in values]
                tables[table_name] = (template, index, values)
            kept.append({"related": f"upd_clk{lane}", "type": group["type"], "sense": None, "tables": tables,
                         "derived": True,
                         "comment": f"derived: from core_clk less the {edge} of upd_clk{lane} "
                                    f"at {args.clock_load:g} fF ({offset:.1f} ps)"})
        parsed[name] = (head, kept)

    # Every other arc of upd_clk: its edges are core_clk rising edges
    for name, (head, groups) in parsed.items():
        kept = [group for group in groups if group["related"] != "upd_clk0" or group.get("derived")]
        for group in groups:
            if group["related"] != "upd_clk0" or group.get("derived"):
                continue
            new_type = re.sub(r"falling", "rising", group["type"])
            new = dict(group, related="core_clk", type=new_type,
                       comment="derived: upd_clk edge taken as the core_clk rising edge that makes it")
            same = [other for other in kept if other["related"] == "core_clk" and other["type"] == new_type]
            if same:
                merge(same[0], new, name)
                same[0]["comment"] = "the larger of the core_clk and upd_clk values"
            else:
                kept.append(new)
        parsed[name] = (head, kept)

    # Every port needs an arc or a check
    related = {group["related"] for _, groups in parsed.values() for group in groups}
    bare = [name for name, (_, groups) in parsed.items()
            if name not in SUPPLY_PINS and not groups and name not in related]
    if bare:
        sys.exit("handoff_model_arcs: no arc or check on " + " ".join(sorted(bare)))

    pieces = [text[:cell_start].replace('comment                        : "";',
                                        f'comment                        : "mrc timing model from {args.source}";')]
    pieces.append(
        "  /* Written by write_timing_model (flow/handoff_model.tcl) and completed by\n"
        "     scripts/handoff_model_arcs.py. The writer cannot follow upd_clk, which the\n"
        "     block divides from core_clk, so the arcs marked as derived come from the\n"
        "     writer's timing of upd_clk on the port upd_clk0: upd_clkK against core_clk,\n"
        f"     and upd_dataK and upd_validK against upd_clkK loaded with {args.clock_load:g} fF.\n"
        "     Other upd_clk checks count against core_clk. No arc carries on-chip\n"
        "     variation. */\n")
    position = cell_start
    for start, end, name, _ in pins:
        pieces.append(text[position:start])
        head, groups = parsed[name]
        pieces.append(f'    pin("{name}") {{\n' + head)
        pieces.extend(format_group(group) for group in groups)
        pieces.append("    }\n")
        position = end
    pieces.append(text[position:])
    open(args.out, "w").write("".join(pieces))
    print(f"handoff_model_arcs: {args.out}: {len(clock_latency)} forwarded clocks derived")


if __name__ == "__main__":
    main()
