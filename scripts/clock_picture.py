#!/usr/bin/env python3
"""Top of the core_clk tree of mrc: the pin, the tree buffers above the first clock gates,
the gates, and the registers behind each gate, with a zoom on the root rows beside the pin.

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


def root_label(name):
    """Short name of a root gate. The colour gives the unit."""
    name = name.replace("\\", "")
    wrapper = name.split(".")[-2].removeprefix("u_").removesuffix("_gate")
    if wrapper == "unit":
        wrapper = SHORT_NAMES.get(unit_of(name) or "other", "other")
    elif "trim_table" in name:
        wrapper = "trim"
    return " ".join([wrapper] + re.findall(r"\[(\d+)\]", name))


class Panel:
    """Drawing area for the root rows, below the whole-die view. Source x runs through
    spans joined by breaks, and y is stretched because the gate rows abut."""

    def __init__(self, spans, low, high, left, top, width, stretch):
        self.spans = spans
        self.high = high
        self.break_width = width * 0.03
        self.scale = (width - self.break_width * (len(spans) - 1)) / sum(end - start for start, end in spans)
        self.stretch = stretch
        self.left, self.top = left, top
        self.bottom = top - (high - low) * self.scale * stretch
        self.right = left + width

    def x(self, source):
        position = self.left
        for start, end in self.spans:
            if source <= end:
                return position + (max(source, start) - start) * self.scale
            position += (end - start) * self.scale + self.break_width
        return self.right

    def y(self, source):
        return self.top - (self.high - source) * self.scale * self.stretch

    def point(self, point):
        return self.x(point.x), self.y(point.y)

    def box(self, box):
        return db.DBox(self.x(box.left), self.y(box.bottom), self.x(box.right), self.y(box.top))

    def breaks(self):
        """Left and right edge of each break in the panel."""
        position, edges = self.left, []
        for start, end in self.spans[:-1]:
            position += (end - start) * self.scale
            edges.append((position, position + self.break_width))
            position += self.break_width
        return edges


def root_rows(picture, block, port, pin, left, top, width, size):
    """Zoom on the root rows beside the pin: the pin buffer, its branch buffers, the
    gates they drive and the first buffers of any branch that drives no gate here.
    Returns the panel's bottom, its source window, the gate and branch counts and the
    number of gate names that found no free place."""
    pin_buffers = [inst for inst in loads(port.getNet()) if is_buffer(inst)]
    branches = [inst for buffer in pin_buffers for inst in loads(output_net(buffer)) if is_buffer(inst)]
    root_gates = {branch.getId(): [inst for inst in loads(output_net(branch)) if is_gate(inst)]
                  for branch in branches}
    root_buffers = [branch for branch in branches if root_gates[branch.getId()]]
    others = [branch for branch in branches if not root_gates[branch.getId()]]
    gates = [gate for branch in root_buffers for gate in root_gates[branch.getId()]]
    if not pin_buffers or not gates:
        sys.exit(f"error: no root gate behind a buffer on {CLOCK_PORT}")

    def outline(inst):
        return box_um(block, inst.getBBox())

    # Source window: the gate block on the left, the pin and its buffers on the right,
    # and a break between them when the gap is wide
    margin = 0.4
    rows = db.DBox()
    for inst in gates + root_buffers:
        rows += outline(inst)
    near_pin = db.DBox(pin, pin)
    for inst in pin_buffers + others:
        near_pin += outline(inst)
    low, high = min(rows.bottom, near_pin.bottom) - 0.9, max(rows.top, near_pin.top) + 0.5
    if near_pin.left - rows.right > 6:
        spans = [(rows.left - margin, rows.right + margin * 6),
                 (near_pin.left - margin * 1.5, near_pin.right + margin * 4)]
    else:
        spans = [(rows.left - margin, near_pin.right + margin * 6)]
    panel = Panel(spans, low, high, left, top, width, 2.0)

    # Styles, later ones on top
    frame_style = picture.style("#ffffff", "#000000", pattern=1, width=1)
    wire_style = picture.style("#cccccc")
    standby_style = picture.style("#7040a0")
    gate_styles, sram_styles = {}, {}
    for unit, colour in UNITS.items():
        gate_styles[unit] = picture.style(colour, "#000000")
        sram_styles[unit] = picture.style(lighter(colour, 0.55), "#000000")
    buffer_style = picture.style("#000000")
    text_style = picture.style("#202020")
    digit_style = picture.style("#ffffff")
    edges = [panel.left] + [x for pair in panel.breaks() for x in pair] + [panel.right]
    for start, end in zip(edges[::2], edges[1::2]):
        picture.box(frame_style, db.DBox(start, panel.bottom, end, panel.top))
    for edge_left, edge_right in panel.breaks():
        for x in (edge_left, edge_right):
            picture.line(frame_style, [(x - size * 0.2, panel.bottom - size * 0.4), (x + size * 0.2, panel.bottom)],
                         size * 0.05)
            picture.line(frame_style, [(x - size * 0.2, panel.top), (x + size * 0.2, panel.top + size * 0.4)],
                         size * 0.05)

    def middle(inst):
        return panel.point(outline(inst).center())

    # Wires from the pin through the pin buffer to the branch buffers and gates
    width_line = size * 0.04
    for buffer in pin_buffers:
        picture.line(wire_style, [panel.point(pin), middle(buffer)], width_line * 2)
        for branch in root_buffers:
            picture.line(wire_style, [middle(buffer), middle(branch)], width_line * 2)
    for branch in root_buffers:
        for gate in root_gates[branch.getId()]:
            picture.line(wire_style, [middle(branch), middle(gate)], width_line)

    # A branch that drives no root gate: its first buffers, out of the panel to the west
    for branch in others:
        chain, net = [], output_net(branch)
        while net is not None:
            following = loads(net)
            if len(following) != 1 or not is_buffer(following[0]):
                break
            chain.append(following[0])
            net = output_net(following[0])
        x, y = middle(branch)
        lane = panel.y(low + 0.35)
        for buffer in pin_buffers:
            picture.line(standby_style, [middle(buffer), (x, y)], width_line * 2)
        picture.line(standby_style, [(x, y), (x, lane), (panel.left + size * 0.6, lane)], width_line * 2)
        arrow = db.DPolygon([db.DPoint(panel.left + size * 0.1, lane),
                             db.DPoint(panel.left + size * 0.6, lane + size * 0.25),
                             db.DPoint(panel.left + size * 0.6, lane - size * 0.25)])
        picture.top.shapes(standby_style).insert(arrow)
        if chain:
            first = outline(chain[0]).center()
            names = ", ".join(inst.getName() for inst in chain)
            picture.text(standby_style, f"to {names} at x = {first.x:.1f} um", panel.left + size * 0.8,
                         lane - size * 0.25, size * 0.5, "left", "top")

    # Gates by unit, lighter when they clock an SRAM
    markers, units = [], Counter()
    for gate in gates:
        unit = unit_of(gate.getName()) or "other"
        sram = any(inst.getMaster().isBlock() for inst in registers(gate))
        marker = panel.box(outline(gate))
        picture.box((sram_styles if sram else gate_styles)[unit], marker)
        markers.append((marker, root_label(gate.getName())))
        units[(unit, sram)] += 1

    # Branch and pin buffers: the branch index inside, the names beside
    taken = [marker for marker, _ in markers]
    for branch in root_buffers:
        marker = panel.box(outline(branch))
        picture.box(buffer_style, marker)
        taken.append(marker)
        index = branch.getName().rsplit("_", 1)[-1]
        picture.text(digit_style, index, marker.center().x, marker.center().y, size * 0.45, "centre", "centre")
    for buffer in pin_buffers + others:
        marker = panel.box(outline(buffer))
        picture.box(buffer_style if buffer in pin_buffers else standby_style, marker)
        taken.append(marker)
        below = buffer in others
        picture.text(standby_style if below else text_style, buffer.getName(), marker.center().x,
                     marker.bottom - size * 0.15 if below else marker.top + size * 0.15,
                     size * 0.5, "centre", "top" if below else "bottom")
        taken.append(db.DBox(marker.center().x - len(buffer.getName()) * size * 0.2, marker.top,
                             marker.center().x + len(buffer.getName()) * size * 0.2, marker.top + size * 0.7))
    x, y = panel.point(pin)
    picture.box(buffer_style, db.DBox(x - size * 0.3, y - size * 0.3, x, y + size * 0.3))
    picture.text(text_style, CLOCK_PORT, x + size * 0.3, y, size * 0.6, "left", "centre")

    # Gate names beside their markers: east or west in their own row if free, else
    # in the row above or below
    label_size = size * 0.45
    crowded = 0
    for marker, text in markers:
        width_text, height, gap = len(text) * label_size, label_size, size * 0.12
        east, west = marker.right + gap, marker.left - gap - width_text
        row = marker.height()
        candidates = [(east, marker.center().y), (west, marker.center().y)]
        candidates += [(marker.left, marker.center().y + shift) for shift in (row, -row)]
        candidates += [(left_text, marker.center().y + shift) for shift in (row, -row) for left_text in (east, west)]
        for left_text, middle_y in candidates:
            box = db.DBox(left_text, middle_y - height / 2, left_text + width_text, middle_y + height / 2)
            inside = panel.left < box.left and box.bottom > panel.bottom and box.top < panel.top
            if inside and not any(box.overlaps(other) for other in taken):
                break
        else:
            crowded += 1
            left_text, middle_y = east, marker.center().y
            box = db.DBox(left_text, middle_y - height / 2, left_text + width_text, middle_y + height / 2)
        taken.append(box)
        picture.text(text_style, text, box.left, middle_y, label_size, "left", "centre")

    # Title and legend
    title = f"Root rows at the {CLOCK_PORT} pin (y scale doubled"
    title += f", {spans[1][0] - spans[0][1]:.1f} um of x cut out at the break)" if len(spans) > 1 else ")"
    picture.text(text_style, title, panel.left, panel.top + size * 0.7, size * 0.6, "left", "bottom")
    entries = [(f"{unit} gate", gate_styles[unit]) for unit in UNITS if units[(unit, False)]]
    entries += [(f"{unit} SRAM gate", sram_styles[unit]) for unit in UNITS if units[(unit, True)]]
    entries += [("root buffer clk_root_N", buffer_style), ("standby branch", standby_style)]
    length = (len(entries) + 2) // 3
    for column in range(3):
        picture.legend(panel.left + column * width / 3, panel.bottom - size * 0.8,
                       entries[column * length:(column + 1) * length], size * 0.6, 1, text_style)
    bottom = panel.bottom - size * (1.2 + 1.1 * length)
    window = db.DBox(spans[0][0], low, spans[-1][1], high)
    return bottom, window, len(gates), len(root_buffers), crowded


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

    # Zoom on the root rows, framed on the whole-die view
    left, right = die.left - size, die.right + size * 7
    bottom, zoomed, root_count, branch_count, crowded = root_rows(
        picture, block, port, pin, left + size * 0.5, bottom - size * 2, right - left - size * 2.5, size)
    picture.box(picture.style("#ffffff", "#000000", pattern=1, width=1), zoomed)
    window = db.DBox(left, bottom, right, die.top + size)
    picture.save(args.png, window, args.width, {
        "Software": "scripts/clock_picture.py",
        "Source": Path(args.odb).name,
        "Description": f"Top of the {CLOCK_PORT} tree of {block.getName()}: tree buffers above the first clock gates, "
                       "and the root rows beside the pin",
    })
    gate_counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"clock_picture: {len(buffers)} tree buffers above {len(gates)} gates ({gate_counts}), "
          f"{sum(register_units.values())} registers behind them")
    print(f"clock_picture: root rows with {root_count} gates behind {branch_count} branch buffers, "
          f"{crowded} gate names without a free place")


if __name__ == "__main__":
    main()
