"""Judge of the idle to full-load standard-cell power ratio, from two sign-off power checks."""

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 15.0
REQUIRED_CORNER = "SS"
CELL_GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "pad_power_mw")


class CannotRun(Exception):
    pass


def read_check(folder, run):
    """Standard-cell power of one `signoff run --only power` output, in mW."""
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise CannotRun(f"{path}: no power check in the report")
    if check.get("status") != "pass":
        failed = [item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"]
        raise CannotRun(f"{path}: the power check ended {check.get('status')!r}: {'; '.join(failed) or 'no item'}")

    totals = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", totals[0]) if len(totals) == 1 else None
    if not match:
        raise CannotRun(f"{path}: no line names the run, mode and corner of the power")
    if match.group(1) != f"test={run}":
        raise CannotRun(f"{path}: the power comes from the run {match.group(1)}, not test={run}")
    corner = match.group(3)
    if corner != REQUIRED_CORNER:
        raise CannotRun(f"{path}: the power is at {corner}, not at the required corner {REQUIRED_CORNER} (0.63 V, 100 C)")

    window = None
    for note in check.get("notes", []):
        found = re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's \S+", note)
        if found:
            window = (float(found.group(1)), float(found.group(2)))
    if window is None:
        raise CannotRun(f"{path}: the power check names no activity window, so the {run} run was not cut to it")

    figures = report.get("figures", {})
    try:
        values = {name: float(figures[name]) for name in ("power_mw", "macro_power_mw") + CELL_GROUPS}
    except (KeyError, TypeError, ValueError) as error:
        raise CannotRun(f"{path}: power figure missing or unreadable ({error})")
    cells = values["power_mw"] - values["macro_power_mw"]
    if abs(sum(values[name] for name in CELL_GROUPS) - cells) > 1e-3 * max(cells, 1e-6):
        raise CannotRun(f"{path}: the clock, sequential, combinational and pad power do not add up "
                        f"to the total without macros")
    return cells, values, window, corner


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, help="output folder of the power check on the idle run")
    parser.add_argument("--full", required=True, help="output folder of the power check on the workload run")
    args = parser.parse_args()

    try:
        idle, idle_values, idle_window, idle_corner = read_check(args.idle, "idle")
        full, full_values, full_window, full_corner = read_check(args.full, "workload")
        if full <= 0.0:
            raise CannotRun(f"{args.full}: no standard-cell power under full load")
    except CannotRun as error:
        print(f"idle_power: error: {error}")
        print("FAIL idle_power_ratio: the check could not run")
        return 2

    ratio = 100.0 * idle / full
    print(f"idle_power: sign-off's power check at {idle_corner}; standard cells leave out the SRAM macros")
    print(f"idle_power: {'run':<10} {'window (ns)':>22} {'clock':>8} {'sequential':>11} {'combinational':>14} "
          f"{'cells':>8} {'macros':>8}  (mW)")
    for name, values, cells, window in (("idle", idle_values, idle, idle_window),
                                        ("workload", full_values, full, full_window)):
        print(f"idle_power: {name:<10} {window[0]:>10.3f} {window[1]:>11.3f} {values['clock_power_mw']:8.3f} "
              f"{values['sequential_power_mw']:11.3f} {values['combinational_power_mw']:14.3f} "
              f"{cells:8.3f} {values['macro_power_mw']:8.3f}")
    print(f"FIGURE idle_power_mw {idle:.3f}")
    print(f"FIGURE full_power_mw {full:.3f}")
    print(f"FIGURE idle_ratio_pct {ratio:.1f}")
    if ratio > LIMIT_PCT:
        print(f"FAIL idle_power_ratio {ratio:.1f}% of full load (target at most {LIMIT_PCT:.0f}%)")
        return 1
    print(f"PASS idle_power_ratio {ratio:.1f}% of full load (target at most {LIMIT_PCT:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
