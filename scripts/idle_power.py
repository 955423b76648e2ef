"""Activity windows and the judge of the idle to full-load power ratio."""

import argparse
import re
import sys

LIMIT_PCT = 15.0
MACROS = 12


class CannotRun(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


# Gate-level run log

WINDOW = re.compile(r"^POWER window_(start|end)_ns (\d+(?:\.\d+)?)$")


def read_run(path):
    window = {}
    errors = []
    for line in read_lines(path):
        match = WINDOW.match(line)
        if match:
            window[match.group(1)] = float(match.group(2))
        elif line.startswith("ERROR") and "end" not in window:
            errors.append(line)
    if set(window) != {"start", "end"}:
        raise CannotRun(f"{path}: the run did not reach the end of its power window")
    if window["end"] <= window["start"]:
        raise CannotRun(f"{path}: the window ends at {window['end']} ns, before it starts")
    return window["start"], window["end"], errors


# SAIF window

HEADER = re.compile(r"^\((TIMESCALE|DURATION) ([^)]*)\)$")
NET = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\) (\(TZ 0\) \(TX 0\) \(TB 0\)) \(TC (\d+)\)\)$")
UNITS = {"ps": 1e-3, "ns": 1.0, "us": 1e3}


def saif_window(saif, out, start_ns, end_ns):
    # Verilator counts T0 from time zero and a first toggle for every bit that is
    # high when the dump opens. Both are taken off, the toggle only for bits that
    # stay high through the window, so a bit that starts high and then toggles
    # keeps one toggle too many.
    lines = read_lines(saif)
    if not lines or lines[-1].strip() != ")":
        raise CannotRun(f"{saif}: the file is truncated (no closing parenthesis)")
    text = "\n".join(lines)
    if text.count("(") != text.count(")"):
        raise CannotRun(f"{saif}: unbalanced parentheses, the file is truncated or damaged")

    scale = None
    start = end = None
    result = []
    nets = 0
    for number, line in enumerate(lines, 1):
        header = HEADER.match(line)
        if header and header.group(1) == "TIMESCALE":
            match = re.fullmatch(r"(1|10|100)\s*(ps|ns|us)", header.group(2).strip())
            if not match:
                raise CannotRun(f"{saif}:{number}: cannot read the timescale {header.group(2)!r}")
            scale = int(match.group(1)) * UNITS[match.group(2)]
            start = round(start_ns / scale)
            end = round(end_ns / scale)
        elif header and header.group(1) == "DURATION":
            if scale is None:
                raise CannotRun(f"{saif}:{number}: DURATION before TIMESCALE")
            if not header.group(2).strip().isdigit() or abs(int(header.group(2)) - end) > 1:
                raise CannotRun(f"{saif}:{number}: duration {header.group(2)} does not end at the window end ({end})")
            line = f"(DURATION {end - start})"
        elif "(T0 " in line:
            match = NET.match(line)
            if not match or scale is None:
                raise CannotRun(f"{saif}:{number}: cannot read {line.strip()!r}")
            low = int(match.group(2)) - start
            high = int(match.group(3))
            toggles = int(match.group(5))
            if low < 0 or abs(low + high - (end - start)) > 1:
                raise CannotRun(f"{saif}:{number}: the state times do not add up to the window")
            if toggles == 1 and low == 0:
                toggles = 0
            line = f"{match.group(1)}(T0 {low}) (T1 {high}) {match.group(4)} (TC {toggles}))"
            nets += 1
        result.append(line)
    if start is None:
        raise CannotRun(f"{saif}: no TIMESCALE")
    if nets == 0:
        raise CannotRun(f"{saif}: no net activity")
    try:
        with open(out, "w") as handle:
            handle.write("\n".join(result) + "\n")
    except OSError as error:
        raise CannotRun(f"cannot write {out}: {error}")
    return nets


# Power reports

GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+"
                   r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(?:\s+\S+%)?$")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_power(path):
    lines = read_lines(path)
    groups = {}
    macros = set()
    unannotated = []
    in_list = False
    ended = False
    for number, line in enumerate(lines, 1):
        if line.startswith("macro "):
            macros.add(line.split(None, 1)[1].strip())
            continue
        if line.startswith("Unannotated pins:"):
            in_list = True
            continue
        if in_list and line.startswith(" "):
            unannotated.append(line.strip())
            continue
        in_list = False
        if line.strip() == "end of report":
            ended = True
        match = GROUP.match(line.strip())
        if match:
            try:
                groups[match.group(1)] = [float(value) * 1e3 for value in match.group(2, 3, 4, 5)]
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read {line.strip()!r}")
    missing = [name for name in GROUPS if name not in groups]
    if missing:
        raise CannotRun(f"{path}: no {', '.join(missing)} line in the power report")
    if not ended:
        raise CannotRun(f"{path}: the report is truncated")
    if len(macros) != MACROS:
        raise CannotRun(f"{path}: {len(macros)} macros listed, the design has {MACROS}")
    bare = [pin for pin in unannotated if pin.rsplit("/", 1)[0] not in macros]
    if bare:
        raise CannotRun(f"{path}: {len(bare)} standard-cell pins have no simulated activity, first {bare[0]}")
    total = groups["Total"][3]
    if abs(sum(groups[name][3] for name in GROUPS[:5]) - total) > 1e-3 * max(total, 1e-6):
        raise CannotRun(f"{path}: the groups do not add up to the total")
    return {name: values[3] for name, values in groups.items()}


def judge(idle_report, full_report, logs):
    errors = []
    for log in logs:
        count = len(read_run(log)[2])
        if count:
            errors.append(f"{count} in {log}")
    idle = read_power(idle_report)
    full = read_power(full_report)
    idle_cells = idle["Total"] - idle["Macro"]
    full_cells = full["Total"] - full["Macro"]
    if full_cells <= 0.0:
        raise CannotRun(f"{full_report}: no standard-cell power under full load")
    ratio = 100.0 * idle_cells / full_cells

    print(f"idle_power: standard-cell power leaves out the {MACROS} SRAM macros")
    print(f"idle_power: {'run':<10} {'clock':>9} {'sequential':>11} {'combinational':>14} {'cells':>9} {'macros':>9}  (mW)")
    for name, groups, cells in (("idle", idle, idle_cells), ("workload", full, full_cells)):
        print(f"idle_power: {name:<10} {groups['Clock']:9.3f} {groups['Sequential']:11.3f} "
              f"{groups['Combinational']:14.3f} {cells:9.3f} {groups['Macro']:9.3f}")
    print(f"FIGURE idle_power_mw {idle_cells:.3f}")
    print(f"FIGURE full_power_mw {full_cells:.3f}")
    print(f"FIGURE idle_ratio_pct {ratio:.1f}")

    if errors:
        print(f"FAIL idle_power_ratio: the gate-level runs reported bench errors ({', '.join(errors)}), "
              "so their activity is not the design's")
        return 2
    if ratio > LIMIT_PCT:
        print(f"FAIL idle_power_ratio {ratio:.1f}% of full load (target at most {LIMIT_PCT:.0f}%)")
        return 1
    print(f"PASS idle_power_ratio {ratio:.1f}% of full load (target at most {LIMIT_PCT:.0f}%)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    window = steps.add_parser("window", help="cut a run's SAIF to its power window")
    window.add_argument("--log", required=True)
    window.add_argument("--saif", required=True)
    window.add_argument("--out", required=True)

    verdict = steps.add_parser("judge", help="judge the idle and full-load power reports")
    verdict.add_argument("--idle", required=True)
    verdict.add_argument("--full", required=True)
    verdict.add_argument("--logs", nargs="*", default=[], help="gate-level run logs, whose bench errors fail the check")

    args = parser.parse_args()
    try:
        if args.step == "window":
            start, end, errors = read_run(args.log)
            nets = saif_window(args.saif, args.out, start, end)
            print(f"idle_power: {args.log}: window {start:.3f} to {end:.3f} ns, {nets} bits, "
                  f"{len(errors)} bench errors")
            for line in errors[:5]:
                print(f"idle_power:   {line}")
            return 0
        return judge(args.idle, args.full, args.logs)
    except CannotRun as error:
        print(f"idle_power: error: {error}")
        print("FAIL idle_power_ratio: the check could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
