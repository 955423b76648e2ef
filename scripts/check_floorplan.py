#!/usr/bin/env python3
"""Hold the placed mrc and the flow's settings to the floorplan and scan targets.

Run in OpenROAD's Python:
    openroad -exit -no_init -python scripts/check_floorplan.py \
        --config flow/config.mk --floorplan FLOORPLAN.odb --placed PLACED.odb
A .def is read with the kit's LEFs. Any missing input, or any rule broken, fails.
"""

import argparse
import os
import re
import sys
from pathlib import Path

import odb

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
KIT_LEFS = [
    PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef" / "fakeregfile_128x64.lef",
    PLATFORM / "lef" / "fakeram7_128x64.lef",
]

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_LIMIT = 1.4
TRIM_INSET_UM = 15.0
TRIM_INSET_TOLERANCE_UM = 3.0
CHAIN_LIMIT = 600
CORE_CHAINS = 16
SYNC_FIRST = re.compile(r"_sync\.first\b")
SIDE_LAYERS = {"north": {"M5", "M7"}, "south": {"M5", "M7"}, "east": {"M4", "M6"}, "west": {"M4", "M6"}}


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_config(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
    else:
        for lef in KIT_LEFS:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"error: no design in {path}")
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def instance_index(name, pattern):
    match = re.search(pattern, name)
    return int(match.group(1)) if match else None


# Settings
def check_settings(checker, settings):
    utilization = settings.get("CORE_UTILIZATION")
    checker.result("settings/utilization", utilization is not None and float(utilization) == UTILIZATION,
                   f"CORE_UTILIZATION {utilization}, target {UTILIZATION:g}")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    checker.result("settings/routing_layers", layers == ("M2", "M7"), f"signals on {layers[0]} to {layers[1]}, target M2 to M7")
    halo = [settings.get("MACRO_ROWS_HALO_X"), settings.get("MACRO_ROWS_HALO_Y")]
    checker.result("settings/keepout", all(value is not None and float(value) > 0 for value in halo),
                   f"macro row keep-out {halo[0]} x {halo[1]} um")


# Outline and utilization
def check_outline(checker, block):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    aspect = max(width, height) / min(width, height)
    checker.result("outline/aspect", aspect <= ASPECT_LIMIT, f"{width:.1f} x {height:.1f} um, {aspect:.2f}:1, limit {ASPECT_LIMIT}:1")
    checker.result("outline/long_side", width >= height, "long side east to west" if width >= height else "long side north to south")


def check_utilization(checker, block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    percent = 100.0 * used / core_area
    checker.result("floorplan/utilization", abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"{percent:.1f}% of {core_area:.0f} um2 at the floorplan, target {UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g}")


# Macros
def check_macros(checker, block, settings):
    grid = block.getTech().getManufacturingGrid()
    core = block.getCoreArea()
    rings, tables = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "fakeregfile_128x64":
            rings[instance_index(inst.getName(), r"g_ring\\?\[(\d+)\\?\]")] = inst
        elif master == "fakeram7_128x64":
            tables[instance_index(inst.getName(), r"g_sub\\?\[(\d+)\\?\]")] = inst
    checker.result("macros/count", sorted(rings) == list(range(8)) and sorted(tables) == list(range(4)),
                   f"{len(rings)} rings and {len(tables)} trim tables found by master and path")
    if sorted(rings) != list(range(8)) or sorted(tables) != list(range(4)):
        return

    macros = list(rings.values()) + list(tables.values())
    for inst in macros:
        box = inst.getBBox()
        inside = core.xMin() <= box.xMin() and core.yMin() <= box.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        # The SRAMs have their pins on the LEF's west edge: R0 and MX keep them there
        facing_west = inst.getOrient() in ("R0", "MX")
        placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        checker.result(f"macros/{inst.getName()}", inside and on_grid and facing_west and placed,
                       f"{inst.getOrient()}, {'inside' if inside else 'outside'} the core, "
                       f"{'on' if on_grid else 'off'} the grid, {inst.getPlacementStatus()}")

    def x0(inst):
        return inst.getBBox().xMin()

    def y0(inst):
        return inst.getBBox().yMin()

    pairs_ordered = all(x0(rings[2 * pair]) < x0(rings[2 * pair + 2]) for pair in range(3))
    stacked = all(x0(rings[2 * pair]) == x0(rings[2 * pair + 1]) and y0(rings[2 * pair]) > y0(rings[2 * pair + 1]) for pair in range(4))
    checker.result("macros/ring_pairs", pairs_ordered and stacked,
                   "pairs west to east in order, rank 0 stacked above rank 1" if pairs_ordered and stacked else "pair order or stacking broken")
    middle = (core.yMin() + core.yMax()) / 2
    across_middle = all(y0(rings[2 * pair + 1]) < middle < rings[2 * pair].getBBox().yMax() for pair in range(4))
    checker.result("macros/ring_row", across_middle, "every pair spans the middle of the core")

    column = len({x0(table) for table in tables.values()}) == 1
    north_to_south = all(y0(tables[lane]) > y0(tables[lane + 1]) for lane in range(3))
    inset = microns(block, core.xMax() - tables[0].getBBox().xMax())
    checker.result("macros/trim_column", column and north_to_south and abs(inset - TRIM_INSET_UM) <= TRIM_INSET_TOLERANCE_UM,
                   f"{'one column' if column else 'not one column'}, {'lane order' if north_to_south else 'out of lane order'}, "
                   f"{inset:.1f} um inside the east edge")
    east_of_rings = all(x0(tables[0]) > ring.getBBox().xMax() for ring in rings.values())
    checker.result("macros/trim_east_of_rings", east_of_rings, "trim tables east of every ring")

    # Keep-out: no standard cell within the halo of a macro
    halo = block.getDbUnitsPerMicron() * float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo = int(halo * 0.99)
    intruders = []
    boxes = [inst.getBBox() for inst in macros]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in boxes:
            if box.xMin() < macro.xMax() + halo and macro.xMin() - halo < box.xMax() and box.yMin() < macro.yMax() + halo and macro.yMin() - halo < box.yMax():
                intruders.append(inst.getName())
                break
    checker.result("macros/keepout", not intruders, f"{len(intruders)} cells inside a macro keep-out" + (f", first {intruders[0]}" if intruders else ""))

    # Soft blockages over both mouths of each ring pair's channel
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    covered = 0
    for pair in range(4):
        top = rings[2 * pair].getBBox()
        bottom = rings[2 * pair + 1].getBBox()
        north = any(box.yMin() >= top.yMax() - halo and box.yMin() <= top.yMax() + halo and box.xMax() <= top.xMin() for box in soft)
        south = any(box.yMax() <= bottom.yMin() + halo and box.yMax() >= bottom.yMin() - halo and box.xMax() <= bottom.xMin() for box in soft)
        covered += north + south
    checker.result("macros/channel_mouths", covered == 8, f"{covered} of 8 channel mouths under a soft blockage")


# Pins
def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName()
    return None


def expected_side(name):
    if name.startswith(("hdr_", "ref_active")):
        return "north"
    if re.match(r"rel\d_", name):
        return "south"
    if name.startswith(("mon_", "upd_")) or name == "core_clk":
        return "east"
    if name.startswith("scan_") or name == "core_rst_n":
        return "west"
    return None


def check_pins(checker, block):
    wrong_side, wrong_layer, unplaced = [], [], []
    spans = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        status = bterm.getFirstPinPlacementStatus()
        if not bterm.getBPins() or status == "NONE" or status == "UNPLACED":
            unplaced.append(name)
            continue
        side = pin_side(block, bterm)
        want = expected_side(name)
        if want != side:
            wrong_side.append(f"{name} on {side}")
        if pin_layer(bterm) not in SIDE_LAYERS[side]:
            wrong_layer.append(f"{name} on {pin_layer(bterm)}")
        box = bterm.getBBox()
        centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        group = None
        if match := re.match(r"rel(\d)_", name):
            group = f"port{match.group(1)}"
        elif match := re.match(r"(?:mon|upd)_(?:clk|rst_n|valid|data)(\d)", name):
            group = f"lane{match.group(1)}"
        elif name == "core_clk":
            group = "core_clk"
        if group:
            spans.setdefault(group, []).append(centre)
    checker.result("pins/placed", not unplaced, f"{len(unplaced)} signal pins unplaced" + (f", first {unplaced[0]}" if unplaced else ""))
    checker.result("pins/sides", not wrong_side, "every pin on its edge" if not wrong_side else f"{len(wrong_side)} on the wrong edge, first {wrong_side[0]}")
    checker.result("pins/layers", not wrong_layer, "east and west on M4/M6, north and south on M5/M7" if not wrong_layer else f"{len(wrong_layer)} on the wrong layer, first {wrong_layer[0]}")

    groups = [f"port{port}" for port in range(4)]
    if all(group in spans for group in groups):
        ordered = all(max(x for x, _ in spans[groups[i]]) < min(x for x, _ in spans[groups[i + 1]]) for i in range(3))
        checker.result("pins/release_order", ordered, "release ports 0 to 3 west to east, not interleaved" if ordered else "release ports out of order or interleaved")
    else:
        checker.result("pins/release_order", False, "release port pins missing")
    lanes = [f"lane{lane}" for lane in range(4)]
    if all(group in spans for group in lanes + ["core_clk"]):
        ordered = all(min(y for _, y in spans[lanes[i]]) > max(y for _, y in spans[lanes[i + 1]]) for i in range(3))
        clock_y = spans["core_clk"][0][1]
        middle = min(y for _, y in spans["lane1"]) > clock_y > max(y for _, y in spans["lane2"])
        checker.result("pins/lane_order", ordered, "lanes 0 to 3 north to south, monitor and update lane of a subchannel together" if ordered else "lanes out of order or interleaved")
        checker.result("pins/core_clk", middle, "core_clk between lanes 1 and 2" if middle else "core_clk not at the middle of the east edge")
    else:
        checker.result("pins/lane_order", False, "lane pins missing")


# Scan
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, limit=64):
    """The net past any buffers and inverters, walking toward its source."""
    for _ in range(limit):
        if net is None or net.getBTerms():
            return net
        driver = driver_of(net)
        if driver is None:
            return net
        inst = driver.getInst()
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            return net
        net = inst.findITerm("A").getNet()
    return net


def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getName() == "core_clk":
                return "core"
            if match := re.match(r"mon_clk(\d)$", bterm.getName()):
                return f"mon{match.group(1)}"
        driver = driver_of(net)
        if driver is None:
            return None
        source = driver.getInst()
        master = source.getMaster().getName()
        if master.startswith("ICG"):
            net = source.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = source.findITerm("A").getNet()
        elif source.getName().startswith("u_divider."):
            return "upd"
        else:
            return None
    return None


def is_register(inst):
    return inst.findITerm("CLK") is not None and not inst.getMaster().getName().startswith("ICG")


def crossing_landing(inst, domain, domains):
    """True for a synchronizer's first stage, by name, or when a register of another
    domain reaches the D pin through logic."""
    if SYNC_FIRST.search(inst.getName()):
        return True
    todo = [inst.findITerm("D").getNet()]
    seen = set()
    while todo and len(seen) < 2000:
        net = todo.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        driver = driver_of(net)
        if driver is None:
            continue
        source = driver.getInst()
        if is_register(source):
            if domains.get(source.getName(), clock_domain(source)) != domain:
                return True
            continue
        todo += [iterm.getNet() for iterm in source.getITerms() if iterm.isInputSignal()]
    return False


def reaches_port(net, port, depth=32):
    """True when the net drives the port, directly or through buffers."""
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current is None:
                continue
            if any(bterm.getName() == port for bterm in current.getBTerms()):
                return True
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()):
                    following.append(inst.findITerm("Y").getNet())
        if not following:
            return False
        frontier = following
    return False


def chain_from(block, index):
    """Flops from scan_in[index] to scan_out[index], following SI and QN."""
    port_in = block.findBTerm(f"scan_in[{index}]")
    port_out = block.findBTerm(f"scan_out[{index}]")
    if port_in is None or port_out is None:
        return None, "scan ports missing"
    flops = []
    net = port_in.getNet()
    visited = set()
    while True:
        loads = []
        frontier = [net]
        # Follow the shift net forward, past buffers, to the next SI pin
        while frontier:
            current = frontier.pop()
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI":
                    loads.append(inst)
                elif re.match(r"(BUF|HB)", inst.getMaster().getName()):
                    frontier.append(inst.findITerm("Y").getNet())
        loads = [inst for inst in loads if inst.getName() not in visited]
        if not loads:
            break
        if len(loads) > 1:
            return flops, f"shift net of {net.getName()} reaches {len(loads)} SI pins"
        flop = loads[0]
        visited.add(flop.getName())
        flops.append(flop)
        net = flop.findITerm("QN").getNet()
    if not flops:
        return flops, "no flop on the chain"
    if not reaches_port(flops[-1].findITerm("QN").getNet(), port_out.getName()):
        return flops, f"last flop does not drive scan_out[{index}]"
    return flops, None


def check_scan(checker, block):
    scan_flops = {}
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan_flops[inst.getName()] = inst
        elif re.match(r"DFF[HL]Q", master) and not inst.getName().startswith("u_divider."):
            plain.append(inst.getName())
    checker.result("scan/swapped", not plain and scan_flops,
                   f"{len(scan_flops)} scan flops, {len(plain)} plain flops outside the divider" + (f", first {plain[0]}" if plain else ""))

    domains = {name: clock_domain(inst) for name, inst in scan_flops.items()}
    on_chain = {}
    for index in range(21):
        flops, problem = chain_from(block, index)
        want = "core" if index < CORE_CHAINS else (f"mon{index - CORE_CHAINS}" if index < 20 else "upd")
        if problem:
            checker.result(f"scan/chain{index}", False, problem)
            continue
        chain_domains = {domains.get(flop.getName()) for flop in flops}
        length_ok = len(flops) <= CHAIN_LIMIT or want != "core"
        tail = flops[-1]
        landing = crossing_landing(tail, want, domains)
        for flop in flops:
            on_chain[flop.getName()] = on_chain.get(flop.getName(), 0) + 1
        checker.result(f"scan/chain{index}", chain_domains == {want} and length_ok and not landing,
                       f"{len(flops)} flops of {','.join(sorted(str(d) for d in chain_domains))} (want {want}), "
                       f"ends on {tail.getName()}{', a crossing landing' if landing else ''}")
    missing = [name for name in scan_flops if on_chain.get(name) != 1]
    checker.result("scan/coverage", not missing, f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on exactly one chain")

    scan_en = block.findBTerm("scan_en")
    enable_net = scan_en.getNet() if scan_en else None
    loose = []
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG"):
            net = through_buffers(inst.findITerm("SE").getNet())
            if net is None or net != enable_net:
                loose.append(inst.getName())
    checker.result("scan/gate_enables", enable_net is not None and not loose,
                   "every clock gate's SE on scan_en" if not loose else f"{len(loose)} gates with SE elsewhere, first {loose[0]}")


# Routing layers in the database
def check_layers(checker, block):
    top = block.getTech().findLayer("M7").getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (op := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(layer.getName())
    for bterm in block.getBTerms():
        layer = pin_layer(bterm)
        if bterm.getSigType() not in ("POWER", "GROUND") and layer and block.getTech().findLayer(layer).getRoutingLevel() > top:
            high.add(layer)
    checker.result("routing/layers", not high, "no signal wire or pin above M7" if not high else f"signals on {sorted(high)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--floorplan", required=True, type=Path)
    parser.add_argument("--placed", required=True, type=Path)
    args = parser.parse_args()
    for path in (args.config, args.floorplan, args.placed):
        if not path.exists():
            print(f"FAIL input: {path} is missing")
            sys.exit(1)

    checker = Checker()
    settings = read_config(args.config)
    check_settings(checker, settings)

    _, floorplan = load(args.floorplan)
    check_utilization(checker, floorplan)

    _, placed = load(args.placed)
    check_outline(checker, placed)
    check_macros(checker, placed, settings)
    check_pins(checker, placed)
    check_scan(checker, placed)
    check_layers(checker, placed)

    print(f"check_floorplan: {checker.failures} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
