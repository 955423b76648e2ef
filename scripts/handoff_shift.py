"""Chain inputs with a setup and a hold check in shift, against the stitch report."""

import argparse
import sys

from scan_shift import CHAINS, CannotRun, read_report


def read_inputs(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    inputs = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if len(fields) != 2 or fields[0] not in ("timed", "untimed"):
            raise CannotRun(f"{path}:{number}: cannot read {line!r}")
        inputs[fields[1]] = fields[0] == "timed"
    if not inputs:
        raise CannotRun(f"{path} names no scan input")
    return inputs


def judge(arguments):
    chains = read_report(arguments.report)
    if sorted(chains) != list(range(CHAINS)):
        raise CannotRun(f"the stitch report lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    total = sum(chain["length"] for chain in chains.values())
    if total == 0:
        raise CannotRun("the stitch report's chains hold no flop")

    setup = read_inputs(arguments.setup)
    hold = read_inputs(arguments.hold)
    if setup.keys() != hold.keys():
        raise CannotRun(f"the two sessions found {len(setup)} and {len(hold)} different scan inputs")
    both = [name for name in setup if setup[name] and hold[name]]
    untimed = sorted(name for name in setup if not (setup[name] and hold[name]))

    print(f"stitch report: {CHAINS} chains, {total} scan inputs")
    print(f"database: {len(setup)} scan inputs, {sum(setup.values())} with a setup check at SS, "
          f"{sum(hold.values())} with a hold check at FF, {len(both)} with both")
    if len(both) >= total:
        print(f"PASS handoff_shift: {len(both)} of {total} chain inputs have a setup and a hold check")
        return 0
    for name in untimed[:5]:
        missing = [check for check, table in (("setup", setup), ("hold", hold)) if not table[name]]
        print(f"untimed: {name}, no {' and no '.join(missing)}")
    print(f"FAIL handoff_shift: {len(both)} of {total} chain inputs have a setup and a hold check")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="scan stitch report of the database's stage")
    parser.add_argument("--setup", required=True, help="timed inputs of the session at SS")
    parser.add_argument("--hold", required=True, help="timed inputs of the session at FF")
    arguments = parser.parse_args()
    try:
        return judge(arguments)
    except CannotRun as error:
        print(f"handoff_shift: error: {error}")
        print("FAIL handoff_shift: the check could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
