#!/usr/bin/env python3
"""Cell counts of the synthesized netlist from the Yosys statistics."""

import re
import sys
from collections import Counter
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: synth_summary.py synth_stat.txt")
    path = Path(sys.argv[1])
    if not path.exists():
        sys.exit(f"error: {path} is missing")
    cells = Counter()
    area = None
    for line in path.read_text().splitlines():
        match = re.match(r"^\s+(\d+)\s+(?:[-+\d.eE]+\s+)?(\S+_ASAP7_75t_\S+|fake\S+)\s*$", line)
        if match:
            cells[match.group(2)] += int(match.group(1))
        match = re.search(r"Chip area for (?:top )?module.*:\s*([\d.]+)", line)
        if match:
            area = float(match.group(1))
    if not cells:
        sys.exit(f"error: no cells read from {path}")

    total = sum(cells.values())
    macros = sum(count for name, count in cells.items() if name.startswith("fake"))
    flavours = Counter()
    for name, count in cells.items():
        if not name.startswith("fake"):
            flavours[name.rsplit("_", 1)[1]] += count
    flops = sum(count for name, count in cells.items() if re.match(r"(SDF|DFF)", name))
    gates = sum(count for name, count in cells.items() if name.startswith("ICG"))

    print(f"cells {total} (macros {macros})")
    print(f"area_um2 {area}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    for flavour in ("L", "R", "SL"):
        share = 100.0 * flavours[flavour] / max(1, total - macros)
        print(f"vt_{flavour} {flavours[flavour]} ({share:.1f}%)")


if __name__ == "__main__":
    main()
