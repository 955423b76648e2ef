#!/usr/bin/env python3
"""Share of SLVT instances among the standard cells of a mapped netlist or a DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import NetlistError, read_top  # noqa: E402

TARGET_PCT = 32.0

STANDARD_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def fail(message):
    print(f"vt_share: error: {message}")
    print("FAIL slvt_share_pct: the check could not run")
    sys.exit(2)


def def_cells(path):
    """Cell of every component in the COMPONENTS section of a DEF."""
    cells = []
    declared = None
    inside = False
    statement = ""
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                inside = False
                break
            if not text:
                continue
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", statement)
            if not match:
                raise ValueError(f"line {number}: cannot read component {statement.strip()!r}")
            cells.append(match.group(2))
            statement = ""
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if inside or statement.strip():
        raise ValueError("COMPONENTS section is not closed")
    if len(cells) != declared:
        raise ValueError(f"COMPONENTS declares {declared} components, {len(cells)} read")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat mapped Verilog netlist (.v) or DEF (.def)")
    arguments = parser.parse_args()

    path = Path(arguments.design)
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        if path.suffix == ".def":
            cells = def_cells(path)
        elif path.suffix in (".v", ".vg", ".sv"):
            cells = [instance.cell for instance in read_top(path).instances]
        else:
            fail(f"{path}: expected a .v or .def file")
    except (NetlistError, ValueError, OSError, UnicodeDecodeError) as error:
        fail(f"{path}: {error}")

    # Sort instances
    flavours = Counter()
    physical = Counter()
    others = Counter()
    for cell in cells:
        match = STANDARD_CELL.match(cell)
        if not match:
            others[cell] += 1
        elif PHYSICAL_ONLY.match(match.group("base")):
            physical[cell] += 1
        else:
            flavours[match.group("vt")] += 1
    standard = sum(flavours.values())
    if standard == 0:
        fail(f"no ASAP7 standard cells found in {path}")

    print(f"design {path}: {len(cells)} instances, {standard} standard cells counted")
    for vt in ("R", "L", "SL", "SRAM"):
        print(f"  {VT_NAMES[vt]:<5} {flavours[vt]:>7}  {100.0 * flavours[vt] / standard:6.2f}%")
    excluded = ", ".join(f"{count} {cell}" for cell, count in sorted(physical.items())) or "none"
    print(f"excluded physical-only cells: {excluded}")
    excluded = ", ".join(f"{count} {cell}" for cell, count in sorted(others.items())) or "none"
    print(f"excluded macros and other cells: {excluded}")

    share = 100.0 * flavours["SL"] / standard
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share <= TARGET_PCT:
        print(f"PASS slvt_share_pct: {share:.2f}% of standard-cell instances are SLVT (target at most {TARGET_PCT:.0f}%)")
        return 0
    print(f"FAIL slvt_share_pct: {share:.2f}% of standard-cell instances are SLVT (target at most {TARGET_PCT:.0f}%)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
