#!/usr/bin/env python3
"""Top of the core_clk tree of mrc: the pin, the tree buffers above the first clock gates,
the gates, and the registers behind each gate.

Run in OpenROAD's Python:
    openroad -exit -no_init -python scripts/clock_picture.py DATABASE.odb PICTURE.png
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

from layout_picture import UNITS, Picture, box_um, load, macro_label, unit_of

CLOCK_PORT = "core_clk"
BUFFERS = ("BUF", "INV", "CKINV")
SHORT_NAMES = {
    "intake": "intake", "hold ring": "ring", "release port": "port", "drift tracker": "tracker",
    "update lane": "update", "retrain scheduler": "scheduler", "retrain sequencer": "sequencer",
}


def is_buffer(inst):
    return inst.getMaster().getName().startswith(BUFFERS)


def is_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def loads(net):
    return [iterm.getInst() for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]


def tree_top(net, driver, edges, gates):
    """Edges from driver through buffers down to the first clock gates. A buffer whose
    subtree reaches no gate is left out."""
    reached = False
    for inst in loads(net):
        below = output_net(inst) if is_buffer(inst) else None
        if is_gate(inst) or (below is not None and tree_top(below, inst, edges, gates)):
            edges.append((driver, inst))
            reached = True
            if is_gate(inst):
                gates.append(inst)
    return reached


def registers(gate):
    """Flops and macros behind a gate, through buffers and leaf gates."""
    found = []
    nets = [output_net(gate)]
    while nets:
        net = nets.pop()
        for inst in loads(net) if net is not None else []:
            if is_buffer(inst) or is_gate(inst):
                nets.append(output_net(inst))
            else:
                found.append(inst)
    return found


def gate_label(name):
    unit = unit_of(name) or "other"
    wrapper = name.replace("\\", "").split(".")[-2]
    role = wrapper.removeprefix("u_").removesuffix("_gate")
    words = [SHORT_NAMES.get(unit, unit)]
    if role not in (words[0], "unit", "ring", "port"):
        words.append(role)
    return " ".join(words + re.findall(r"\[(\d+)\]", name.replace("\\", "")))


def lighter(colour, share):
    channels = [int(colour[position:position + 2], 16) for position in (1, 3, 5)]
    return "#" + "".join(f"{round(value + (255 - value) * share):02x}" for value in channels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    block = load(args.odb)
    port = block.findBTerm(CLOCK_PORT)
    if port is None or port.getNet() is None:
        sys.exit(f"error: {args.odb} has no connected {CLOCK_PORT} port")
    pin = box_um(block, port.getBPins()[0].getBBox()).center()

    edges, gates = [], []
    tree_top(port.getNet(), None, edges, gates)
    if not gates:
        sys.exit(f"error: no clock gate is reached from {CLOCK_PORT} through buffers")
    buffers = {driver.getId() for driver, _ in edges if driver is not None}

    def centre(inst):
        point = pin if inst is None else box_um(block, inst.getBBox()).center()
        return point.x, point.y

    # Styles, later ones on top
    picture = Picture()
    die = box_um(block, block.getDieArea())
    size = die.width() / 60
    outline_style = picture.style("#ffffff", "#000000", pattern=1, width=2)
    register_styles = {unit: picture.style(lighter(colour, 0.6)) for unit, colour in UNITS.items()}
    macro_style = picture.style("#ffffff", "#909090", pattern=1)
    wire_style = picture.style("#303030")
    buffer_style = picture.style("#000000")
    gate_styles = {unit: picture.style(colour, "#000000", width=2) for unit, colour in UNITS.items()}
    sram_gate_style = picture.style("#ffffff", "#000000", width=2)
    leaf_gate_style = picture.style("#ffffff", "#808080", pattern=1, width=2)
    macro_text_style = picture.style("#909090")
    text_style = picture.style("#202020")

    picture.box(outline_style, die)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            outline = box_um(block, inst.getBBox())
            upright = outline.height() > 1.5 * outline.width()
            picture.box(macro_style, outline)
            picture.text(macro_text_style, macro_label(inst.getName()), outline.center().x, outline.center().y,
                         size * 0.6, "centre", "centre", upright)

    # Registers behind each gate, lightly, and a marker per gate
    kinds = Counter()
    markers = []
    register_units = Counter()
    for gate in gates:
        behind = registers(gate)
        named = Counter(filter(None, (unit_of(inst.getName()) for inst in behind)))
        unit = unit_of(gate.getName()) or (named.most_common(1)[0][0] if named else "other")
        for inst in behind:
            if not inst.getMaster().isBlock():
                picture.box(register_styles[unit], box_um(block, inst.getBBox()))
                register_units[unit] += 1
        if not gate.getName().endswith(".u_icg"):
            style, kind = leaf_gate_style, "leaf gates on the root tree"
        elif any(inst.getMaster().isBlock() for inst in behind):
            style, kind = sram_gate_style, "SRAM clock gates"
        else:
            style, kind = gate_styles[unit], "unit gates"
        kinds[kind] += 1
        x, y = centre(gate)
        marker = db.DBox(x - size * 0.35, y - size * 0.35, x + size * 0.35, y + size * 0.35)
        picture.box(style, marker)
        markers.append((marker, gate_label(gate.getName()) if kind == "unit gates" else None))

    # A unit gate's label goes beside its marker, at the first corner that covers no
    # other label or marker
    label_size = size * 0.55
    taken = [marker for marker, _ in markers]
    for marker, text in markers:
        if text is None:
            continue
        width, height, gap = len(text) * label_size * 0.75, label_size, size * 0.1
        east, west = marker.right + gap, marker.left - gap - width
        middle_x, middle_y = marker.center().x - width / 2, marker.center().y
        corners = ((east, middle_y), (east, middle_y - height), (west, middle_y), (west, middle_y - height),
                   (middle_x, marker.top + gap), (middle_x, marker.bottom - gap - height))
        for left, bottom in corners:
            box = db.DBox(left, bottom, left + width, bottom + height)
            if not any(box.overlaps(other) for other in taken):
                break
        taken.append(box)
        picture.text(text_style, text, box.left, box.bottom, label_size)

    # Nets of the tree top, straight from driver to load
    for driver, load_inst in edges:
        picture.line(wire_style, [centre(driver), centre(load_inst)], size * 0.06)
    for inst in block.getInsts():
        if inst.getId() in buffers:
            x, y = centre(inst)
            picture.box(buffer_style, db.DBox(x - size * 0.2, y - size * 0.2, x + size * 0.2, y + size * 0.2))
    picture.box(buffer_style, db.DBox(pin.x - size * 0.5, pin.y - size * 0.5, pin.x, pin.y + size * 0.5))
    picture.text(text_style, CLOCK_PORT, pin.x + size * 0.5, pin.y, size, "left", "centre")

    # Legend
    entries = [("tree buffer", buffer_style), ("unit gate, in its unit's colour", gate_styles["hold ring"]),
               ("SRAM clock gate", sram_gate_style), ("leaf gate on the root tree", leaf_gate_style)]
    entries += [(f"registers, {unit}", register_styles[unit]) for unit in UNITS if register_units[unit]]
    picture.legend(die.left, die.bottom - size * 1.5, entries, size * 0.8, 3, text_style)
    bottom = die.bottom - size * (2 + 1.45 * ((len(entries) + 2) // 3))
    window = db.DBox(die.left - size, bottom, die.right + size * 7, die.top + size)
    picture.save(args.png, window, args.width, {
        "Software": "scripts/clock_picture.py",
        "Source": Path(args.odb).name,
        "Description": f"Top of the {CLOCK_PORT} tree of {block.getName()}: tree buffers above the first clock gates",
    })
    gate_counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"clock_picture: {len(buffers)} tree buffers above {len(gates)} gates ({gate_counts}), "
          f"{sum(register_units.values())} registers behind them")


if __name__ == "__main__":
    main()
