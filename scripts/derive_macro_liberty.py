#!/usr/bin/env python3
"""Derive slow and fast Liberty views of the SRAM macros from the kit's typical view."""

# The kit ships a typical view only. The figures written here are estimates: every
# delay and transition is scaled by the ratio of the kit's own flop clock-to-output
# delay at the corner to that at TT. The slow view scales the setup and hold
# constraints too. The fast view keeps the typical constraints, because a shorter
# hold requirement at FF would be optimistic.

import argparse
import gzip
import re
import statistics
import sys
from pathlib import Path

CORNERS = {
    "slow": {"kit": "SS", "voltage": 0.63, "temperature": 100},
    "fast": {"kit": "FF", "voltage": 0.77, "temperature": 0},
}

DELAY_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"}
CONSTRAINT_TABLES = {"rise_constraint", "fall_constraint"}
GROUP_START = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def flop_delays(library_text, cell):
    """All CLK to QN delay table entries of one kit flop."""
    start = library_text.find(f"cell ({cell})")
    if start < 0:
        raise SystemExit(f"error: {cell} not found in the kit library")
    end = library_text.find("\n  cell (", start + 1)
    body = library_text[start:end if end > 0 else len(library_text)]
    values = []
    for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
        block = table.group(1)
        data = block[block.find("values"):]
        values += [float(number) for number in NUMBER.findall(data)]
    if not values:
        raise SystemExit(f"error: no clock-to-output table in {cell}")
    return values


def corner_ratio(kit_dir, vt, corner):
    """Mean ratio of the flop's clock-to-output delay at the corner to that at TT."""
    cell = f"DFFHQNx1_ASAP7_75t_{vt}"
    typical = flop_delays(read_text(kit_dir / f"asap7sc7p5t_SEQ_{vt}VT_TT_nldm_220123.lib"), cell)
    other = flop_delays(read_text(kit_dir / f"asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib"), cell)
    if len(typical) != len(other):
        raise SystemExit(f"error: {cell} tables differ in size between TT and {corner}")
    return statistics.mean(o / t for o, t in zip(other, typical))


def scale_numbers(line, ratio):
    # Only numbers inside the quoted table rows, never the index names
    def scale_quoted(match):
        text = NUMBER.sub(lambda number: f"{float(number.group(0)) * ratio:.4f}", match.group(0))
        return text
    return re.sub(r'"[^"]*"', scale_quoted, line)


def derive(text, name, corner, delay_ratio, constraint_ratio):
    settings = CORNERS[corner]
    condition = f"PVT_{settings['voltage']:.2f}V_{settings['temperature']}C".replace(".", "P")
    output = []
    stack = []
    in_values = False
    depth = 0
    for line in text.splitlines():
        group = GROUP_START.match(line)
        if group:
            stack.append(group.group(1))
        table = stack[-1] if stack else ""
        ratio = None
        if table in DELAY_TABLES:
            ratio = delay_ratio
        elif table in CONSTRAINT_TABLES:
            ratio = constraint_ratio

        # A table's values end where their parentheses close, with or without a semicolon
        if re.match(r"^\s*values\s*\(", line):
            depth = 0
            in_values = True
        if in_values:
            if ratio is not None:
                line = scale_numbers(line, ratio)
            depth += line.count("(") - line.count(")")
            if depth <= 0:
                in_values = False

        if re.match(r"^\s*min_period\s*:", line):
            line = NUMBER.sub(lambda number: f"{float(number.group(0)) * constraint_ratio:.4f}", line, count=1)
        elif re.match(r"^library\s*\(", line):
            line = f"library({name}_{corner}) {{"
        elif re.match(r"^\s*nom_voltage\s*:", line):
            line = f"    nom_voltage : {settings['voltage']};"
        elif re.match(r"^\s*nom_temperature\s*:", line):
            line = f"    nom_temperature : {settings['temperature']:.3f};"
        elif re.match(r"^\s*operating_conditions\s*\(", line):
            line = f"    operating_conditions({condition}) {{"
        elif re.match(r"^\s*temperature\s*:", line):
            line = f"        temperature : {settings['temperature']:.3f};"
        elif re.match(r"^\s*voltage\s*:", line):
            line = f"        voltage : {settings['voltage']};"
        elif re.match(r"^\s*default_operating_conditions\s*:", line):
            line = f"    default_operating_conditions : {condition};"

        output.append(line)
        line_without_group = line[group.end():] if group else line
        closes = line_without_group.count("}")
        opens = line_without_group.count("{")
        for _ in range(closes - opens):
            if stack:
                stack.pop()
    return "\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, type=Path, help="the kit's NLDM Liberty folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--vt", default="R", help="flop flavour whose ratios are used")
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    ratios = {corner: corner_ratio(args.kit, args.vt, CORNERS[corner]["kit"]) for corner in CORNERS}
    args.out.mkdir(parents=True, exist_ok=True)
    summary = [f"# Generated by scripts/derive_macro_liberty.py from DFFHQNx1_ASAP7_75t_{args.vt}"]
    for corner, ratio in ratios.items():
        summary.append(f"{corner} {ratio:.4f}")

    for macro in args.macros:
        source = args.kit / f"{macro}.lib"
        if not source.exists():
            sys.exit(f"error: {source} is missing")
        text = read_text(source)
        for corner, ratio in ratios.items():
            constraint_ratio = ratio if corner == "slow" else 1.0
            header = (f"/* Generated by scripts/derive_macro_liberty.py from {source.name}: estimate, "
                      f"delays x{ratio:.4f}, constraints x{constraint_ratio:.4f} */\n")
            view = derive(text, macro, corner, ratio, constraint_ratio)
            (args.out / f"{macro}_{corner}.lib").write_text(header + view)
    (args.out / "ratios.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
