"""Run with openroad -python, whose interpreter has both the database (odb) and the KLayout modules:
openroad -no_splash -python scripts/clock_picture.py --odb 6_final.odb --image clock_tree.png
"""
import argparse
import os
import sys
from collections import defaultdict

import klayout.db as kdb
import klayout.lay as lay
import odb

CLOCKS = ("clk_core", "clk_reg")
CLASSES = (("lower", 0x9cc3ea, 1), ("M6", 0xd62728, 3), ("M7", 0xf08c00, 3))
LOWER_LAYERS = ("M1", "M2", "M3", "M4", "M5")
BUFFER_CELLS = ("BUF", "HB", "INV", "CKINV")
GATE_CELLS = ("ICG",)
WIDTH = 2400
MARGIN = 16
LEGEND = 132


def fail(message):
    print(f"clock picture: {message}", file=sys.stderr)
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


def output_nets(inst):
    nets = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.getMTerm().getIoType() == "OUTPUT":
            nets.append(net)
    return nets


# the tree from a port: buffers, inverters and the clock pins of clock gates lead on, every other pin is a sink
def walk_tree(block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no clock port {port}")
    queue = [bterm.getNet()]
    seen = {}
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        leaf = False
        for iterm in net.getITerms():
            if iterm.getMTerm().getIoType() == "OUTPUT":
                continue
            inst = iterm.getInst()
            cell = inst.getMaster().getName()
            if cell.startswith(BUFFER_CELLS) or (cell.startswith(GATE_CELLS) and iterm.getMTerm().getName() == "CLK"):
                queue.extend(output_nets(inst))
            elif not cell.startswith(GATE_CELLS):
                leaf = True
        seen[net.getName()] = (net, leaf)
    return seen


# routed segments of a net, decoded as the clock report decodes them
def segments(net):
    wire = net.getWire()
    if wire is None:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    points = {}
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            previous = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = points.get(decoder.getJunctionValue())
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if previous is not None and point != previous:
                found.append((decoder.getLayer().getName(), previous, point))
            points[decoder.getJunctionId()] = point
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if previous is not None:
                points[decoder.getJunctionId()] = previous
    return found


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
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

# clock nets and their wires by layer class
nets = {}
for port in CLOCKS:
    nets.update(walk_tree(block, port))
if len(nets) <= len(CLOCKS):
    fail(f"{len(nets)} clock nets from the ports {', '.join(CLOCKS)}: no tree below them")
drawn = defaultdict(list)
length = defaultdict(float)
non_leaf = defaultdict(float)
lower_found = set()
unrouted = 0
for name, (net, leaf) in nets.items():
    found = segments(net)
    unrouted += not found
    for layer, start, end in found:
        if layer in ("M6", "M7"):
            kind = layer
        elif layer in LOWER_LAYERS:
            kind = "lower"
            lower_found.add(layer)
        else:
            fail(f"clock wire of {name} on layer {layer}, which has no class in the picture")
        um = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / dbu
        length[kind] += um
        if not leaf:
            non_leaf[kind] += um
        drawn[kind].append((start, end))
if not drawn:
    fail(f"no routed wire on the {len(nets)} clock nets")
lower_name = f"{min(lower_found)} to {max(lower_found)}" if len(lower_found) > 1 else "".join(lower_found) or "M2 to M5"

# geometry
scale = (args.width - 2 * MARGIN) / die_box.width()
height = int(round(die_box.height() * scale)) + 2 * MARGIN + LEGEND
world = kdb.DBox(die_box.left - MARGIN / scale, die_box.bottom - (MARGIN + LEGEND) / scale,
                 die_box.right + MARGIN / scale, die_box.top + MARGIN / scale)
canvas = Canvas(scale)

# macros faint, wires by class with the upper layers on top
canvas.layer("macro", 0xf2f2f2, frame=0xc8c8c8)
for box in macros:
    canvas.box("macro", kdb.DBox(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
canvas.layer("die", 0xffffff, frame=0x000000, dither=1, width=2)
canvas.box("die", die_box)
for kind, colour, pixels in CLASSES:
    canvas.layer(kind, colour)
    half = pixels / scale / 2
    for start, end in drawn[kind]:
        x0, x1 = sorted((start[0] / dbu, end[0] / dbu))
        y0, y1 = sorted((start[1] / dbu, end[1] / dbu))
        canvas.box(kind, kdb.DBox(x0 - half, y0 - half, x1 + half, y1 + half))
canvas.layer("port", 0x000000)
canvas.layer("label", 0x000000)
ports = []
for port in CLOCKS:
    for pin in block.findBTerm(port).getBPins():
        box = pin.getBBox()
        centre = kdb.DPoint((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        canvas.box("port", kdb.DBox(centre.x - 5 / scale, centre.y - 5 / scale, centre.x + 5 / scale, centre.y + 5 / scale))
        ports.append(f"{port} at x {centre.x:.1f} y {centre.y:.1f}")

# legend
total = sum(length.values())
upper = length["M6"] + length["M7"]
total_non_leaf = sum(non_leaf.values())
upper_non_leaf = non_leaf["M6"] + non_leaf["M7"]
leaves = sum(1 for _, leaf in nets.values() if leaf)
top = die_box.bottom - (MARGIN + 20) / scale
title = args.title or (f"clock trees {' and '.join(CLOCKS)} of {block.getName()}: {len(nets):,} nets ({leaves:,} with sinks), "
                       f"{total:,.1f} um routed, {100 * upper / total:.1f}% on M6 and M7")
canvas.text("label", title, die_box.left, top, 17)
scale_bar = kdb.DBox(die_box.right - 50.0, top - 3 / scale, die_box.right, top + 3 / scale)
canvas.box("label", scale_bar)
canvas.text("label", "50 um", scale_bar.left - 10 / scale, top, 15, anchor="right")
names = {"lower": lower_name, "M6": "M6", "M7": "M7"}
column = die_box.width() / 4
y = top - 38 / scale
swatch = 22 / scale
for i, (kind, colour, pixels) in enumerate(reversed(CLASSES)):
    x = die_box.left + i * column
    canvas.box(kind, kdb.DBox(x, y - pixels / scale / 2, x + 1.6 * swatch, y + pixels / scale / 2))
    canvas.text("label", f"{names[kind]} {length[kind]:,.1f} um", x + 1.6 * swatch + 8 / scale, y, 15)
    canvas.text("label", f"above the leaves {non_leaf[kind]:,.1f} um", x + 1.6 * swatch + 8 / scale, y - 26 / scale, 13)
x = die_box.left + 3 * column
canvas.layer("key_macro", 0xf2f2f2, frame=0xc8c8c8)
canvas.box("key_macro", kdb.DBox(x, y - swatch / 2, x + 1.6 * swatch, y + swatch / 2))
canvas.text("label", f"memory macros {len(macros)}", x + 1.6 * swatch + 8 / scale, y, 15)
canvas.box("port", kdb.DBox(x + 0.8 * swatch - 5 / scale, y - 31 / scale, x + 0.8 * swatch + 5 / scale, y - 21 / scale))
canvas.text("label", "clock ports, west edge", x + 1.6 * swatch + 8 / scale, y - 26 / scale, 13)
canvas.text("label", f"above the leaves: nets with no register or macro sink, {total_non_leaf:,.1f} um, "
            f"{100 * upper_non_leaf / total_non_leaf:.1f}% on M6 and M7", die_box.left, y - 58 / scale, 13)

canvas.text("label", "made by scripts/clock_picture.py", die_box.right, y - 58 / scale, 12, anchor="right")

canvas.save(args.image, world, args.width, height)
print(f"clock picture: {args.image}, {args.width} x {height} px, {len(nets)} nets ({leaves} with sinks, {unrouted} unrouted), "
      f"{len(macros)} macros; {', '.join(ports)}")
for kind, _, _ in reversed(CLASSES):
    print(f"clock picture: {names[kind]:9} {length[kind]:10.1f} um, above the leaves {non_leaf[kind]:9.1f} um")
print(f"clock picture: total {total:.1f} um, {100 * upper / total:.1f}% on M6 and M7; "
      f"above the leaves {total_non_leaf:.1f} um, {100 * upper_non_leaf / total_non_leaf:.1f}% on M6 and M7")
