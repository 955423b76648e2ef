"""Judge of the scan shift simulation, and the broken netlist that it must reject."""

import argparse
import re
import sys

CHAINS = 21


class CannotRun(Exception):
    pass


def expected_domain(chain):
    if chain < 16:
        return "core"
    if chain < 20:
        return f"mon{chain - 16}"
    return "upd"


def data_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return [(number, line.split()) for number, line in enumerate(lines, 1)
            if line.strip() and not line.startswith("#")]


def read_report(path):
    chains = {}
    for number, fields in data_lines(path):
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CannotRun(f"{path}:{number}: cannot read {' '.join(fields)!r}")
        chains[int(fields[0])] = {"domain": fields[1], "length": int(fields[2])}
    return chains


def read_trace(path):
    chains = {}
    for number, fields in data_lines(path):
        if len(fields) != 5 or not all(field.isdigit() for field in fields[:1] + fields[2:]):
            raise CannotRun(f"{path}:{number}: cannot read {' '.join(fields)!r}")
        chain, start, flops, falling, inversions = fields
        chains[int(chain)] = {"start": start, "flops": int(flops), "falling": int(falling),
                              "inverted": int(inversions) % 2 == 1}
    return chains


SHIFTED = re.compile(r"^CHAIN (\d+) source (\d+) length (\d+) polarity (true|inverted)$")
LOST = re.compile(r"^CHAIN (\d+) source none length none polarity none toggles (\d+)$")
STALLED = re.compile(r"^CHAIN (\d+) stalled")


def read_simulation(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not any(line.startswith("SCAN DONE") for line in lines):
        raise CannotRun(f"the bench did not finish, see {path}")
    chains = {}
    for line in lines:
        if match := SHIFTED.match(line):
            chains[int(match[1])] = {"source": int(match[2]), "length": int(match[3]),
                                     "inverted": match[4] == "inverted"}
        elif match := LOST.match(line):
            chains[int(match[1])] = {"source": None, "toggles": int(match[2])}
        elif match := STALLED.match(line):
            chains[int(match[1])] = {"source": None, "stalled": True}
        elif line.startswith("CHAIN"):
            raise CannotRun(f"{path}: cannot read {line!r}")
    return chains


def judge(arguments):
    report = read_report(arguments.report)
    trace = read_trace(arguments.trace)
    simulation = read_simulation(arguments.simulation)
    for name, table in (("stitch report", report), ("netlist trace", trace), ("simulation", simulation)):
        if sorted(table) != list(range(CHAINS)):
            raise CannotRun(f"the {name} lists chains {sorted(table)}, not 0 to {CHAINS - 1}")

    print(f"{'chain':>5} {'domain':<6} {'report':>6} {'traced':>6} {'falling':>7} {'shifted':>7} polarity")
    passed = 0
    for chain in range(CHAINS):
        stitched = report[chain]
        traced = trace[chain]
        shifted = simulation[chain]
        faults = []
        if stitched["domain"] != expected_domain(chain):
            faults.append(f"domain {stitched['domain']} in the stitch report, {expected_domain(chain)} expected")
        if traced["start"] != f"scan_in[{chain}]":
            faults.append(f"the netlist trace from scan_out ends at {traced['start']}")
        elif traced["flops"] != stitched["length"]:
            faults.append(f"the netlist trace finds {traced['flops']} flops")

        if shifted.get("stalled"):
            faults.append("its clock stopped")
            measured = "-"
            polarity = "-"
        elif shifted["source"] is None:
            faults.append(f"no pattern reached scan_out ({shifted['toggles']} toggles)")
            measured = "-"
            polarity = "-"
        else:
            measured = str(shifted["length"])
            polarity = "inverted" if shifted["inverted"] else "true"
            if shifted["source"] != chain:
                faults.append(f"scan_out[{chain}] carries the pattern of scan_in[{shifted['source']}]")
            if shifted["length"] != stitched["length"]:
                faults.append(f"shifted length {shifted['length']}, stitch report {stitched['length']}")
            if shifted["inverted"] != traced["inverted"]:
                faults.append("polarity differs from the netlist's inversions")

        print(f"{chain:>5} {stitched['domain']:<6} {stitched['length']:>6} {traced['flops']:>6} "
              f"{traced['falling']:>7} {measured:>7} {polarity}")
        if faults:
            print(f"FAIL chain {chain}: {'; '.join(faults)}")
        else:
            passed += 1

    print(f"FIGURE scan_chains_ok {passed}")
    if passed == CHAINS:
        print(f"PASS scan_chains: {passed} of {CHAINS} chains shift their pattern in their stitched length")
        return 0
    print(f"FAIL scan_chains: {passed} of {CHAINS} chains shift their pattern in their stitched length")
    return 1


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def chain_flops(path, chain):
    flops = [fields[2] for _, fields in data_lines(path) if len(fields) == 3 and fields[0] == str(chain)]
    if len(flops) < 2:
        raise CannotRun(f"chain {chain} has fewer than two flops in {path}")
    return flops


def shift_input(text, flop):
    """Span and net of a flop's SI connection in the netlist text."""
    name = verilog_name(flop)
    start = text.find(name + " (")
    if start < 0 or text.find(name + " (", start + 1) >= 0:
        raise CannotRun(f"instance {name.strip()} is not declared exactly once")
    end = text.index(";", start)
    pins = list(re.finditer(r"\.SI\(([^()]*)\)", text[start:end]))
    if len(pins) != 1:
        raise CannotRun(f"instance {name.strip()} has {len(pins)} SI connections")
    return start + pins[0].start(), start + pins[0].end(), pins[0][1]


def break_netlist(arguments):
    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {arguments.netlist}: {error}")

    # Two chains swapped at the pins that their scan_in ports drive
    first, second = arguments.swap
    pins = [f"(scan_in[{first}])", f"(scan_in[{second}])"]
    for pin in pins:
        if text.count(pin) != 1:
            raise CannotRun(f"{pin} is connected {text.count(pin)} times, not once")
    text = text.replace(pins[0], "(swapped)").replace(pins[1], pins[0]).replace("(swapped)", pins[1])

    # One flop left out of a chain: the next flop takes its shift input
    flops = chain_flops(arguments.order, arguments.bypass)
    bypassed = len(flops) // 2
    _, _, net = shift_input(text, flops[bypassed])
    start, end, _ = shift_input(text, flops[bypassed + 1])
    text = text[:start] + f".SI({net})" + text[end:]

    # One chain cut at the shift input of its middle flop
    flops = chain_flops(arguments.order, arguments.cut)
    middle = len(flops) // 2
    start, end, _ = shift_input(text, flops[middle])
    text = text[:start] + ".SI(1'b0)" + text[end:]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"scan_shift: chains {first} and {second} swapped, chain {arguments.bypass} without its flop "
          f"{bypassed}, chain {arguments.cut} cut at flop {middle} of {len(flops)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    judging = commands.add_parser("judge")
    judging.add_argument("--simulation", required=True)
    judging.add_argument("--trace", required=True)
    judging.add_argument("--report", required=True)
    breaking = commands.add_parser("break")
    breaking.add_argument("--netlist", required=True)
    breaking.add_argument("--order", required=True)
    breaking.add_argument("--swap", type=int, nargs=2, required=True)
    breaking.add_argument("--bypass", type=int, required=True)
    breaking.add_argument("--cut", type=int, required=True)
    breaking.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return judge(arguments) if arguments.command == "judge" else break_netlist(arguments)
    except CannotRun as error:
        print(f"scan_shift: error: {error}")
        print("FAIL scan_chains: the check could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
