"""Run with openroad -python, whose interpreter has both the database (odb) and the KLayout modules:
openroad -no_splash -threads 2 -python scripts/congestion_picture.py --odb 5_1_global_route.odb --image congestion.png
"""
import argparse
import bisect
import os
import sys

import klayout.db as kdb
import klayout.lay as lay
import numpy
import odb
import openroad

BINS = ((0.2, 0xe8eef5, "under 20%"), (0.4, 0xa6cee3, "20 to 40%"), (0.6, 0xb2df8a, "40 to 60%"),
        (0.8, 0xfdd835, "60 to 80%"), (0.9, 0xfb8c00, "80 to 90%"), (1.0, 0xe53935, "90 to 100%"),
        (float("inf"), 0x6a1b9a, "over 100%"))
NO_RESOURCE = 0x606060
WIDTH = 2400
MARGIN = 16
LEGEND = 118
THUMB_LABEL = 30
THUMB_GAP = 24
FOOTER = 22


def fail(message):
    print(f"congestion picture: {message}", file=sys.stderr)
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


def layer_range(tech, spec):
    first, _, last = spec.partition("-")
    layers = []
    for name in (first, last or first):
        layer = tech.findLayer(name)
        if layer is None or layer.getType() != "ROUTING":
            fail(f"no routing layer {name} in the technology")
        layers.append(layer.getRoutingLevel())
    return [tech.findRoutingLayer(level) for level in range(layers[0], layers[1] + 1)]


# a net of a wider rule takes as many tracks on a layer as its pitch spans default pitches
def net_costs(net, layers):
    rule = net.getNonDefaultRule()
    costs = {}
    for layer in layers:
        cost = 1
        layer_rule = rule.getLayerRule(layer) if rule is not None else None
        if layer_rule is not None:
            cost = max(1, round((layer_rule.getWidth() + layer_rule.getSpacing()) / (layer.getWidth() + layer.getSpacing())))
        costs[layer.getName()] = cost
    return costs


def cell_index(grid, value):
    return bisect.bisect_right(grid, value) - 1


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--image", required=True)
parser.add_argument("--layers", default="M2-M7", help="signal routing layers of the global route")
parser.add_argument("--clock-layers", default="M6-M7", help="clock routing layers of the global route")
parser.add_argument("--adjustment", type=float, default=0.25, help="layer adjustment of the global route")
parser.add_argument("--layer-adjustment", action="append", default=[], metavar="LAYER=VALUE",
                    help="adjustment of one layer after --adjustment, as the flow sets it (repeatable)")
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=WIDTH)
args = parser.parse_args()
if not os.path.isfile(args.odb):
    fail(f"no database {args.odb}")

# database
technology = openroad.Tech()
design = openroad.Design(technology)
design.readDb(args.odb)
block = design.getBlock()
tech = technology.getDB().getTech()
if block is None:
    fail(f"no block in {args.odb}")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_box = kdb.DBox(die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)
layers = layer_range(tech, args.layers)
layer_range(tech, args.clock_layers)
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

# wire demand from the stored guides, as the router counts it: one track on each gcell edge that a net's
# segment crosses, the edge between a gcell and its east or north neighbour counted at the gcell
grid = block.getGCellGrid()
if grid is None:
    fail(f"no gcell grid in {args.odb}: the database has not been globally routed")
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
shape = (len(grid_x), len(grid_y))
names = [layer.getName() for layer in layers]
demand = {name: numpy.zeros(shape) for name in names}
horizontal = {layer.getName(): layer.getDirection() == "HORIZONTAL" for layer in layers}
guided = 0
unguided = 0
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    guides = net.getGuides()
    if len(guides) == 0:
        unguided += len(net.getITerms()) + len(net.getBTerms()) > 1
        continue
    guided += 1
    costs = net_costs(net, layers)
    edges = set()
    for guide in guides:
        layer = guide.getLayer().getName()
        via = guide.getViaLayer()
        if layer not in demand or (via is not None and via.getName() != layer):
            continue
        box = guide.getBox()
        x0, x1 = cell_index(grid_x, box.xMin()), cell_index(grid_x, box.xMax() - 1)
        y0, y1 = cell_index(grid_y, box.yMin()), cell_index(grid_y, box.yMax() - 1)
        if horizontal[layer]:
            edges.update((layer, x, y0) for x in range(x0, x1))
        else:
            edges.update((layer, x0, y) for y in range(y0, y1))
    for layer, x, y in edges:
        demand[layer][x, y] += costs[layer]
if guided == 0:
    fail(f"no global-route guides in {args.odb}")

# Capacity and blockage per gcell and layer. The router writes its capacities into the gcell grid, and as
# usage its blockage reductions plus its wires; the grid that the flow stores after its incremental routes
# holds the rerouted nets' wires only. An incremental route opened and closed with no change, on the flow's
# layers and adjustment, leaves the capacities and the reductions alone there, and the wires come from the
# guides above.
design.evalTclString(f"set_routing_layers -signal {args.layers} -clock {args.clock_layers}")
design.evalTclString(f"set_global_routing_layer_adjustment {args.layers} {args.adjustment}")
for item in args.layer_adjustment:
    name, sep, value = item.partition("=")
    try:
        value = float(value)
    except ValueError:
        fail(f"--layer-adjustment {item}: not LAYER=VALUE")
    if not sep or tech.findLayer(name) is None:
        fail(f"--layer-adjustment {item}: no such layer")
    design.evalTclString(f"set_global_routing_layer_adjustment {name} {value}")
design.evalTclString("global_route -start_incremental")
design.evalTclString("global_route -end_incremental -allow_congestion")
grid = block.getGCellGrid()
if list(grid.getGridX()) != grid_x or list(grid.getGridY()) != grid_y:
    fail("the router's gcell grid differs from the stored one")
ratio = {}
totals = {}
resources = {}
for layer in layers:
    name = layer.getName()
    capacity = numpy.array([[grid.getCapacity(layer, x, y) for y in range(shape[1])] for x in range(shape[0])])
    blocked = numpy.array([[grid.getUsage(layer, x, y) for y in range(shape[1])] for x in range(shape[0])])
    if capacity.sum() == 0:
        fail(f"layer {name} has no routing capacity in the gcell grid")
    resource = numpy.clip(capacity - blocked, 0, None)
    with numpy.errstate(divide="ignore", invalid="ignore"):
        ratio[name] = numpy.where(resource > 0, demand[name] / resource, numpy.where(demand[name] > 0, numpy.inf, numpy.nan))
    totals[name] = (demand[name].sum(), resource.sum(), int((demand[name] > resource).sum()))
    resources[name] = resource
demand_sum = sum(demand[name] for name in names)
resource_sum = sum(resources[name] for name in names)
over_any = numpy.any(numpy.stack([numpy.isinf(ratio[name]) | (ratio[name] > 1) for name in names]), axis=0)
with numpy.errstate(divide="ignore", invalid="ignore"):
    combined = numpy.where(resource_sum > 0, demand_sum / resource_sum, numpy.nan)
# a gcell with a layer over its resource shows as over, whatever the layers together hold
combined = numpy.where(over_any, numpy.inf, combined)

def draw_map(canvas, values, transform):
    edges_x = [x / dbu for x in grid_x] + [die.xMax() / dbu]
    edges_y = [y / dbu for y in grid_y] + [die.yMax() / dbu]
    limits = [limit for limit, _, _ in BINS]
    regions = {i: kdb.Region() for i in range(len(BINS) + 1)}
    for x in range(shape[0]):
        for y in range(shape[1]):
            value = values[x, y]
            i = len(BINS) if numpy.isnan(value) else min(bisect.bisect_left(limits, value), len(BINS) - 1)
            box = kdb.DBox(edges_x[x], edges_y[y], edges_x[x + 1], edges_y[y + 1]).transformed(transform)
            regions[i].insert(kdb.Box(int(round(box.left / 0.001)), int(round(box.bottom / 0.001)),
                                      int(round(box.right / 0.001)), int(round(box.top / 0.001))))
    for i, region in regions.items():
        region.merge()
        canvas.top.shapes(canvas.layer(f"bin_{i}", BINS[i][1] if i < len(BINS) else NO_RESOURCE)).insert(region)
    for box in macros:
        canvas.box("macro", kdb.DBox(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu).transformed(transform))
    canvas.box("die", die_box.transformed(transform))


# geometry: the map of all layers together, the legend, then one smaller map for each layer, three to a row
scale = (args.width - 2 * MARGIN) / die_box.width()
per_row = 3
thumb_width = (die_box.width() - (per_row - 1) * THUMB_GAP / scale) / per_row
magnification = thumb_width / die_box.width()
thumb_height = die_box.height() * magnification
rows = -(-len(layers) // per_row)
below = LEGEND + rows * (thumb_height * scale + THUMB_LABEL)
height = int(round(die_box.height() * scale + 2 * MARGIN + below + FOOTER))
world = kdb.DBox(die_box.left - MARGIN / scale, die_box.top + MARGIN / scale - height / scale,
                 die_box.right + MARGIN / scale, die_box.top + MARGIN / scale)
canvas = Canvas(scale)
for i in range(len(BINS) + 1):
    canvas.layer(f"bin_{i}", BINS[i][1] if i < len(BINS) else NO_RESOURCE)
canvas.layer("macro", 0xffffff, frame=0x000000, dither=1, width=1)
canvas.layer("die", 0xffffff, frame=0x000000, dither=1, width=2)
canvas.layer("label", 0x000000)
draw_map(canvas, combined, kdb.DCplxTrans())

# legend
top = die_box.bottom - (MARGIN + 20) / scale
gcell = (grid_x[1] - grid_x[0]) / dbu
overflow = sum(total[2] for total in totals.values())
title = args.title or (f"{block.getName()} global-route congestion of {os.path.basename(args.odb)}: wire demand over routing "
                       f"resource in each gcell of {gcell:.2f} um, {names[0]} to {names[-1]} together")
canvas.text("label", title, die_box.left, top, 17)
adjusted = "".join(f", {item.partition('=')[0]} {float(item.partition('=')[2]):.0%}" for item in args.layer_adjustment)
canvas.text("label", f"resource: tracks left after blockages and the {args.adjustment:.0%} layer adjustment{adjusted}; demand from the "
            f"stored guides of {guided:,} nets; over 100%: a layer of the gcell over its resource "
            f"({int(over_any.sum()):,} gcells, {overflow:,} gcell layers); macros outlined", die_box.left, top - 26 / scale, 13)
swatch = 22 / scale
column = die_box.width() / (len(BINS) + 1)
y = top - 60 / scale
for i, (_, colour, label) in enumerate(list(BINS) + [(0, NO_RESOURCE, "no resource")]):
    x = die_box.left + i * column
    canvas.box(f"bin_{i}", kdb.DBox(x, y - swatch / 2, x + 1.6 * swatch, y + swatch / 2))
    canvas.text("label", label, x + 1.6 * swatch + 8 / scale, y, 15)
scale_bar = kdb.DBox(die_box.right - 50.0, top - 3 / scale, die_box.right, top + 3 / scale)
canvas.box("label", scale_bar)
canvas.text("label", "50 um", scale_bar.left - 10 / scale, top, 15, anchor="right")

# one map for each layer
for k, layer in enumerate(layers):
    name = layer.getName()
    used, resource, over = totals[name]
    left = die_box.left + (k % per_row) * (thumb_width + THUMB_GAP / scale)
    label_y = die_box.bottom - (MARGIN + LEGEND) / scale - (k // per_row) * (thumb_height + THUMB_LABEL / scale)
    bottom = label_y - THUMB_LABEL / scale - thumb_height + 8 / scale
    direction = "horizontal" if horizontal[name] else "vertical"
    canvas.text("label", f"{name} {direction}: demand {100 * used / resource:.1f}% of resource, {over} gcells over 100%",
                left, label_y - 10 / scale, 14)
    draw_map(canvas, ratio[name], kdb.DCplxTrans(magnification, 0, False, left - die_box.left * magnification,
                                                 bottom - die_box.bottom * magnification))

canvas.text("label", "made by scripts/congestion_picture.py", die_box.right, world.bottom + 12 / scale, 12, anchor="right")

canvas.save(args.image, world, args.width, height)
print(f"congestion picture: {args.image}, {args.width} x {height} px, {shape[0]} x {shape[1]} gcells of {gcell:.2f} um, "
      f"{guided} nets with guides, {unguided} nets of two or more pins without")
for name in names:
    used, resource, over = totals[name]
    print(f"congestion picture: {name} demand {used:9.0f} resource {resource:9.0f} {100 * used / resource:6.2f}%, "
          f"{over} gcells over, worst {numpy.nanmax(numpy.where(numpy.isinf(ratio[name]), numpy.nan, ratio[name])):.2f}")
finite = combined[numpy.isfinite(combined)]
print(f"congestion picture: layers together: {100 * (finite >= 0.8).mean():.2f}% of gcells at 80% or more, highest "
      f"{finite.max():.2f}; {int(over_any.sum())} gcells with a layer over 100%")
