"""Run with openroad -python, whose interpreter has both the database (odb) and the KLayout modules:
openroad -no_splash -python scripts/layout_picture.py --odb 6_final.odb --image layout.png
"""
import argparse
import os
import sys
from collections import defaultdict

import klayout.db as kdb
import klayout.lay as lay
import odb

UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0x3b5bdb,
                0xbcbd22, 0xf59f00, 0x2ca02c, 0x7048e8, 0xc2255c, 0x0b7285]
SMALL_UNIT = 20
FLOW_COLOUR = 0x808080
CLOCK_COLOUR = 0x000000
MACRO_COLOUR = 0xe6e6e6
STRAP_COLOUR = 0xa9b4bf
STRAP_LAYERS = ("M5", "M6", "M7")
WIDTH = 2400
MARGIN = 16
LEGEND = 150


def fail(message):
    print(f"layout picture: {message}", file=sys.stderr)
    sys.stdout.flush()
    os._exit(1)


class Canvas:
    def __init__(self, scale):
        self.scale = scale
        self.view = lay.LayoutView()
        self.index = self.view.create_layout(False)
        self.layout = self.view.cellview(self.index).layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = {}
        self.font = kdb.TextGenerator.default_generator()

    def layer(self, name, fill, frame=None, dither=0, width=1):
        if name not in self.layers:
            index = self.layout.layer(len(self.layers) + 1, 0, name)
            self.layers[name] = (index, fill, frame if frame is not None else fill, dither, width)
        return self.layers[name][0]

    def box(self, name, box):
        self.top.shapes(self.layers[name][0]).insert(box)

    def text(self, name, string, x, y, pixels, anchor="left", vertical=False):
        glyphs = self.font.text(string.upper(), self.layout.dbu, pixels / self.scale * 1.25)
        if vertical:
            glyphs = glyphs.transformed(kdb.Trans(kdb.Trans.R90))
        bounds = glyphs.bbox()
        dx = {"left": -bounds.left, "centre": -bounds.center().x, "right": -bounds.right}[anchor]
        dy = -bounds.center().y
        moved = glyphs.moved(int(round(x / self.layout.dbu)) + dx, int(round(y / self.layout.dbu)) + dy)
        self.top.shapes(self.layers[name][0]).insert(moved)
        return bounds.width() * self.layout.dbu, bounds.height() * self.layout.dbu

    def text_width(self, string, pixels):
        return self.font.text(string.upper(), self.layout.dbu, pixels / self.scale * 1.25).bbox().width() * self.layout.dbu

    def save(self, image, world, width, height):
        self.view.select_cell(self.top.cell_index(), self.index)
        for name, (index, fill, frame, dither, line) in self.layers.items():
            props = lay.LayerPropertiesNode()
            props.source = f"{self.layout.get_info(index).layer}/0@1"
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = dither
            props.width = line
            self.view.insert_layer(self.view.end_layers(), props)
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.max_hier()
        self.view.save_image_with_options(image, width, height, 0, 1, 0, world, False)


def unit_of(name):
    head = name.split(".")[0].split("/")[0]
    return head if head.startswith("u_") else None


def macro_label(name):
    parts = [part.replace("\\", "") for part in name.split(".")]
    unit = parts[0][2:].replace("_", " ")
    words = [unit]
    for part in parts[1:-1]:
        if part.startswith("g_"):
            words.append(part[2:].replace("[", " ").replace("]", ""))
        elif part.startswith("u_"):
            words.append(part[2:].replace("_", " "))
    return words


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--image", required=True)
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=WIDTH)
args = parser.parse_args()
if not os.path.isfile(args.odb):
    fail(f"no database {args.odb}")

# database
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
if block is None:
    fail(f"no block in {args.odb}")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_box = kdb.DBox(die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)

# cells by unit
cells = defaultdict(list)
macros = []
unit_x = defaultdict(float)
for inst in block.getInsts():
    master = inst.getMaster()
    bounds = inst.getBBox()
    box = kdb.Box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())
    if master.isBlock():
        macros.append((inst.getName(), box))
        continue
    if master.isFiller() or master.getName().startswith("TAPCELL") or master.getType() == "CORE_WELLTAP":
        continue
    unit = unit_of(inst.getName())
    if unit is None:
        clock = master.getName().startswith(("ICG", "CKINV")) or inst.getName().startswith(("clkbuf", "clkgate", "clkinv"))
        unit = "clock" if clock else "flow"
    else:
        unit_x[unit] += box.center().x
    cells[unit].append(box)
# units of a few cells share one colour and one legend entry
small = sorted(unit for unit in cells if unit not in ("flow", "clock") and len(cells[unit]) < SMALL_UNIT)
if small:
    merged = ", ".join(small)
    cells[merged] = [box for unit in small for box in cells.pop(unit)]
    unit_x[merged] = sum(unit_x[unit] for unit in small)
units = sorted((unit for unit in cells if unit not in ("flow", "clock")), key=lambda unit: unit_x[unit] / len(cells[unit]))
if not units:
    fail(f"no cell of a unit (instance name u_<unit>) in {args.odb}")
if not macros:
    fail(f"no macro in {args.odb}")
if len(units) > len(UNIT_COLOURS):
    fail(f"{len(units)} units and only {len(UNIT_COLOURS)} colours")

# supply straps
straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() not in STRAP_LAYERS or wire.getWireShapeType() != "STRIPE":
                continue
            straps.append((wire.getTechLayer().getName(), kdb.Box(wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())))
strap_layers = sorted({layer for layer, _ in straps})
if not straps:
    fail(f"no supply stripe on {', '.join(STRAP_LAYERS)} in {args.odb}")

# geometry
scale = (args.width - 2 * MARGIN) / die_box.width()
height = int(round(die_box.height() * scale)) + 2 * MARGIN + LEGEND
world = kdb.DBox(die_box.left - MARGIN / scale, die_box.bottom - (MARGIN + LEGEND) / scale,
                 die_box.right + MARGIN / scale, die_box.top + MARGIN / scale)
canvas = Canvas(scale)
colours = {unit: UNIT_COLOURS[i] for i, unit in enumerate(units)}
colours["flow"] = FLOW_COLOUR
colours["clock"] = CLOCK_COLOUR

# straps, cells, macros and labels, bottom to top. Each stripe is drawn under the cells as a line of one
# pixel along its middle, so that it shows only between them.
canvas.layer("strap", STRAP_COLOUR)
line = int(round(dbu / scale / 2))
for _, box in straps:
    centre = box.center()
    if box.width() < box.height():
        canvas.top.shapes(canvas.layers["strap"][0]).insert(kdb.Box(centre.x - line, box.bottom, centre.x + line, box.top))
    else:
        canvas.top.shapes(canvas.layers["strap"][0]).insert(kdb.Box(box.left, centre.y - line, box.right, centre.y + line))
for unit in units + ["flow", "clock"]:
    if unit not in cells:
        continue
    canvas.layer(unit, colours[unit])
    region = kdb.Region(cells[unit])
    region.merge()
    for polygon in region.each():
        canvas.top.shapes(canvas.layers[unit][0]).insert(polygon)
canvas.layer("macro", MACRO_COLOUR, frame=0x000000, width=2)
canvas.layer("die", 0xffffff, frame=0x000000, dither=1, width=2)
canvas.layer("label", 0x000000)
canvas.box("die", die_box)
for name, box in sorted(macros):
    canvas.top.shapes(canvas.layers["macro"][0]).insert(box)
    outline = kdb.DBox(box.left / dbu, box.bottom / dbu, box.right / dbu, box.top / dbu)
    words = macro_label(name)
    centre = outline.center()
    if outline.width() * scale < 70:
        lines = [" ".join(words[:-2]), " ".join(words[-2:])] if len(words) > 2 else [" ".join(words)]
        size = min(18, 0.4 * outline.width() * scale, 0.85 * outline.height() / max(canvas.text_width(line, 1) for line in lines))
        pitch = 1.5 * size / scale
        for i, line in enumerate(lines):
            canvas.text("label", line, centre.x + (i - (len(lines) - 1) / 2) * pitch, centre.y, size, anchor="centre", vertical=True)
    else:
        lines = words[0].split() + words[1:]
        size = min(18, 0.85 * outline.width() / max(canvas.text_width(line, 1) for line in lines))
        pitch = 1.5 * size / scale
        for i, line in enumerate(lines):
            canvas.text("label", line, centre.x, centre.y + ((len(lines) - 1) / 2 - i) * pitch, size, anchor="centre")

# legend
counts = {unit: len(cells[unit]) for unit in cells}
entries = [(unit, f"{unit} {counts[unit]:,}", colours[unit]) for unit in units]
entries.append(("flow", f"buffers added by the flow {counts.get('flow', 0):,}", FLOW_COLOUR))
entries.append(("clock", f"clock buffers and gates {counts.get('clock', 0):,}", CLOCK_COLOUR))
entries.append(("macro", f"memory macros {len(macros)}", MACRO_COLOUR))
entries.append(("strap", f"supply stripes {', '.join(strap_layers)}", STRAP_COLOUR))
text_pixels = 15
row_pitch = 30 / scale
swatch = 22 / scale
columns = 5
column = die_box.width() / columns
top = die_box.bottom - (MARGIN + 20) / scale
title = args.title or f"{block.getName()} routed layout, die {die_box.width():.3f} x {die_box.height():.3f} um"
canvas.text("label", title, die_box.left, top, 17)
scale_bar = kdb.DBox(die_box.right - 50.0, top - 3 / scale, die_box.right, top + 3 / scale)
canvas.box("label", scale_bar)
canvas.text("label", "50 um", scale_bar.left - 10 / scale, top, text_pixels, anchor="right")
for i, (name, label, colour) in enumerate(entries):
    x = die_box.left + (i % columns) * column
    y = top - (i // columns + 1) * row_pitch - 8 / scale
    key = f"key_{name}"
    if name == "macro":
        canvas.layer(key, MACRO_COLOUR, frame=0x000000, width=2)
    elif name == "strap":
        for k in range(4):
            canvas.box("strap", kdb.DBox(x + (k + 0.5) * swatch * 0.4 - 0.5 / scale, y - swatch / 2,
                                         x + (k + 0.5) * swatch * 0.4 + 0.5 / scale, y + swatch / 2))
        canvas.text("label", label, x + swatch * 1.6 + 8 / scale, y, text_pixels)
        continue
    else:
        canvas.layer(key, colour)
    canvas.box(key, kdb.DBox(x, y - swatch / 2, x + swatch * 1.6, y + swatch / 2))
    canvas.text("label", label, x + swatch * 1.6 + 8 / scale, y, text_pixels)

canvas.text("label", "made by scripts/layout_picture.py", scale_bar.left - 100 / scale, top, 12, anchor="right")

canvas.save(args.image, world, args.width, height)
print(f"layout picture: {args.image}, {args.width} x {height} px, {sum(counts.values()):,} cells in {len(units)} units, "
      f"{len(macros)} macros, {len(straps)} stripes")
