#!/usr/bin/env python3
"""Instance power table of scripts/cts_power.tcl in the columns of sign-off's power table."""

import argparse
import json
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from verilog_netlist import NetlistError, read_top  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder of scripts/cts_power.tcl")
    args = parser.parse_args()
    folder = Path(args.folder)
    try:
        # the report keeps the backslashes of escaped brackets, which JSON does not allow
        rows = json.loads((folder / "instances.json").read_text().replace("\\", ""))
        top = read_top(folder / "netlist.v")
    except (OSError, ValueError, NetlistError) as error:
        sys.exit(f"cts_power: error: {error}")
    cells = {instance.name: instance.cell for instance in top.instances}
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    missing = 0
    for row in rows:
        name = row["name"]
        cell = cells.get(name)
        if cell is None:
            missing += 1
            continue
        # the total is the sum of the parts, each rounded once in the report
        parts = [row[key] for key in ("internal", "switching", "leakage")]
        lines.append("\t".join([name, cell] + [f"{value:.6e}" for value in parts + [sum(parts)]]))
    if missing:
        sys.exit(f"cts_power: error: {missing} instances of the power table are not in the netlist")
    (folder / "instances.tsv").write_text("\n".join(lines) + "\n")
    print(f"cts_power: {len(lines) - 1} instances in {folder / 'instances.tsv'}")


if __name__ == "__main__":
    main()
