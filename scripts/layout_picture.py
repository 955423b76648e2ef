#!/usr/bin/env python3
"""Floorplan picture of mrc from a placed or routed database, and the drawing helpers
that the clock picture shares.

Run in OpenROAD's Python:
    openroad -exit -no_init -python scripts/layout_picture.py DATABASE.odb PICTURE.png
"""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Units by instance name prefix, with their colours
UNITS = {
    "intake": "#e0a030",
    "hold ring": "#4c8cd0",
    "release port": "#50b0a8",
    "drift tracker": "#d06060",
    "lane capture": "#a070c8",
    "update lane": "#c080b0",
    "retrain scheduler": "#909030",
    "retrain sequencer": "#60a850",
    "clock tree": "#505050",
    "other": "#c8c8c8",
}
UNIT_PATTERNS = [
    (r"^g_ring\\?\[\d+\\?\]\.u_ring\.", "hold ring"),
    (r"^g_sub\\?\[\d+\\?\]\.u_port\.", "release port"),
    (r"^g_sub\\?\[\d+\\?\]\.u_tracker\.", "drift tracker"),
    (r"^g_sub\\?\[\d+\\?\]\.u_capture\.", "lane capture"),
    (r"^g_sub\\?\[\d+\\?\]\.u_update\.", "update lane"),
    (r"^g_seq\\?\[\d+\\?\]\.u_sequencer\.", "retrain sequencer"),
    (r"^u_intake\.", "intake"),
    (r"^u_scheduler\.", "retrain scheduler"),
    (r"^(clkbuf|clkload|delaybuf)", "clock tree"),
]

# Pin groups by port name, each drawn as one bracket on its edge
PIN_GROUPS = [
    (r"^(hdr_|ref_active)", "host headers, refresh status"),
    (r"^rel(\d)_", "release {}"),
    (r"^(?:mon|upd)_\D+(\d)", "lane {}"),
    (r"^core_clk$", "core_clk"),
    (r"^(scan_|core_rst_n)", "scan, core reset"),
]

STRAP_LAYERS = {"M8", "M9"}
TEXT_COLOUR = "#202020"
HORIZONTAL = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter}
VERTICAL = {"bottom": db.VAlign.VAlignBottom, "centre": db.VAlign.VAlignCenter, "top": db.VAlign.VAlignTop}


def unit_of(name):
    for pattern, unit in UNIT_PATTERNS:
        if re.match(pattern, name):
            return unit
    return None


def unit_index(name):
    match = re.match(r"^g_\w+?\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def macro_label(name):
    kind = "hold ring" if unit_of(name) == "hold ring" else "trim table"
    return f"{kind} {unit_index(name)}"


def load(path):
    # odb exists only in OpenROAD's Python, and layout_image.py imports this module
    # from plain Python
    import odb

    if not Path(path).is_file():
        sys.exit(f"error: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        sys.exit(f"error: no design in {path}")
    return block


def box_um(block, rect):
    scale = block.getDbUnitsPerMicron()
    return db.DBox(rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def stamp_png(path, fields):
    """Add tEXt chunks after the PNG header."""
    data = Path(path).read_bytes()
    chunks = b""
    for key, value in fields.items():
        body = key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 25
    Path(path).write_bytes(data[:header_end] + chunks + data[header_end:])


class Picture:
    """A scratch layout with one layer per style, rendered by KLayout."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.rulers = []

    # Styles made later are drawn on top
    def style(self, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, pattern, width))
        return index

    def box(self, style, box):
        self.top.shapes(style).insert(box)

    def line(self, style, points, width):
        self.top.shapes(style).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(self, style, string, x, y, size, align="left", vertical="bottom", rotate=False):
        text = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)), size, -1)
        text.halign = HORIZONTAL[align]
        text.valign = VERTICAL[vertical]
        self.top.shapes(style).insert(text)

    def ruler(self, start, end, label):
        ruler = lay.Annotation()
        ruler.p1, ruler.p2 = db.DPoint(*start), db.DPoint(*end)
        ruler.style = lay.Annotation.StyleArrowBoth
        ruler.fmt = label
        self.rulers.append(ruler)

    def legend(self, x, y, entries, size, columns, text_style):
        step = max(len(name) for name, _ in entries) * size * 0.75 + size * 2.5
        for number, (name, style) in enumerate(entries):
            left = x + (number % columns) * step
            top = y - (number // columns) * size * 1.8
            self.box(style, db.DBox(left, top - size, left + size, top))
            self.text(text_style, name, left + size * 1.5, top - size / 2, size, vertical="centre")

    def save(self, png, window, width, fields):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("ruler-color", TEXT_COLOUR)
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell_name = "picture"
        for layer, fill, frame, pattern, line_width in self.styles:
            info = self.layout.get_info(layer)
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        for ruler in self.rulers:
            view.insert_annotation(ruler)
        view.max_hier()
        height = round(width * window.height() / window.width())
        view.save_image_with_options(str(png), width, height, 0, 2, 0, window, False)
        stamp_png(png, fields)
        print(f"{Path(fields['Software']).stem}: {png}, {width} x {height}, {Path(png).stat().st_size // 1024} kB")


def cell_units(block):
    """Unit of every placed standard cell: from its name, else by a vote of the named
    cells on its nets. Synthesis leaves most logic cells unnamed."""
    unit = {}
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    for inst in cells:
        unit[inst.getId()] = unit_of(inst.getName())

    # Two rounds reach the cells one step further from a named flop
    for _ in range(2):
        votes = defaultdict(Counter)
        for net in block.getNets():
            if net.getSigType() != "SIGNAL" or net.getITermCount() > 40:
                continue
            insts = [iterm.getInst() for iterm in net.getITerms()]
            named = Counter(unit.get(inst.getId()) for inst in insts)
            named = Counter({name: count for name, count in named.items() if name not in (None, "clock tree")})
            if not named:
                continue
            for inst in insts:
                if inst.getId() in unit and unit[inst.getId()] is None:
                    votes[inst.getId()].update(named)
        for inst_id, count in votes.items():
            unit[inst_id] = count.most_common(1)[0][0]
    return [(inst, unit[inst.getId()] or "other") for inst in cells]


def pin_group(name):
    for pattern, label in PIN_GROUPS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "other ports"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    block = load(args.odb)
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    picture = Picture()
    size = die.width() / 60

    core_style = picture.style("#ffffff", "#a0a0a0", pattern=1)
    unit_styles = {unit: picture.style(colour) for unit, colour in UNITS.items()}
    strap_styles = {"POWER": picture.style("#f4c8c8", pattern=1), "GROUND": picture.style("#c8d4f4", pattern=1)}
    macro_style = picture.style("#f4f4f4", "#303030", width=2)
    outline_style = picture.style("#ffffff", "#000000", pattern=1, width=2)
    pin_style = picture.style("#000000")
    text_style = picture.style(TEXT_COLOUR)

    picture.box(outline_style, die)
    picture.box(core_style, core)

    # Upper power straps
    for net in block.getNets():
        if net.getSigType() not in strap_styles:
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() in STRAP_LAYERS:
                    picture.box(strap_styles[net.getSigType()], box_um(block, shape))

    # Standard cells by unit, and the macros by ring and trim table
    counts = Counter()
    macros = 0
    for inst, unit in cell_units(block):
        if inst.isPlaced():
            picture.box(unit_styles[unit], box_um(block, inst.getBBox()))
            counts[unit] += 1
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        outline = box_um(block, inst.getBBox())
        picture.box(macro_style, outline)
        centre = outline.center()
        upright = outline.height() > 1.5 * outline.width()
        picture.text(text_style, macro_label(inst.getName()), centre.x, centre.y,
                     size if upright else size * 0.6, "centre", "centre", upright)
        macros += 1
    if macros == 0 or not counts:
        sys.exit(f"error: {args.odb} has no placed cells or macros")

    # Ports: a tick per pin, a bracket and a label per group and edge
    tick = size * 0.6
    groups = defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            pin = box_um(block, bpin.getBBox()).center()
            edge = min((pin.y - die.bottom, "south"), (die.top - pin.y, "north"),
                       (pin.x - die.left, "west"), (die.right - pin.x, "east"))[1]
            along = pin.x if edge in ("north", "south") else pin.y
            groups[(edge, pin_group(bterm.getName()))].append(along)
            step_x, step_y = {"north": (0, tick), "south": (0, -tick), "east": (tick, 0), "west": (-tick, 0)}[edge]
            picture.line(pin_style, [(pin.x, pin.y), (pin.x + step_x, pin.y + step_y)], size * 0.08)

    # A label that would overlap its neighbour on the north or south edge moves one line out
    gap = tick * 1.6
    taken = []
    for (edge, label), positions in sorted(groups.items(), key=lambda item: min(item[1])):
        low, high = min(positions), max(positions)
        middle = (low + high) / 2
        half = len(label) * size * 0.4
        line = 0
        while any(other == edge and row == line and left < middle + half and middle - half < right
                  for other, row, left, right in taken):
            line += 1
        taken.append((edge, line, middle - half, middle + half))
        shift = line * size * 1.3
        if edge == "north":
            picture.line(pin_style, [(low, die.top + gap), (high, die.top + gap)], size * 0.15)
            picture.text(text_style, label, middle, die.top + gap * 1.5 + shift, size, "centre", "bottom")
        elif edge == "south":
            picture.line(pin_style, [(low, die.bottom - gap), (high, die.bottom - gap)], size * 0.15)
            picture.text(text_style, label, middle, die.bottom - gap * 1.5 - shift, size, "centre", "top")
        elif edge == "east":
            picture.line(pin_style, [(die.right + gap, low), (die.right + gap, high)], size * 0.15)
            picture.text(text_style, label, die.right + gap * 1.5, middle, size, "left", "centre")
        else:
            picture.line(pin_style, [(die.left - gap, low), (die.left - gap, high)], size * 0.15)
            picture.text(text_style, label, die.left - gap * 1.5, middle, size, "centre", "bottom", True)

    # Dimensions and legend
    picture.ruler((die.left, die.bottom - size * 5), (die.right, die.bottom - size * 5), f"{die.width():.2f} um")
    picture.ruler((die.right + size * 9, die.bottom), (die.right + size * 9, die.top), f"{die.height():.2f} um")
    entries = [(unit, unit_styles[unit]) for unit in UNITS if counts[unit]]
    picture.legend(die.left, die.bottom - size * 7, entries, size, 4, text_style)
    bottom = die.bottom - size * (7.5 + 1.8 * ((len(entries) + 3) // 4))
    window = db.DBox(die.left - size * 5, bottom, die.right + size * 12, die.top + size * 3.5)
    picture.save(args.png, window, args.width, {
        "Software": "scripts/layout_picture.py",
        "Source": Path(args.odb).name,
        "Description": f"Floorplan of {block.getName()}: cells by unit, macros, ports by edge, M8 and M9 straps",
    })
    print(f"layout_picture: {macros} macros, " + ", ".join(f"{counts[unit]} {unit}" for unit in UNITS if counts[unit]))


if __name__ == "__main__":
    main()
