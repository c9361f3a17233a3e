import pya

COLOURS = {
    "west": 0x1f77b4, "intake": 0xff7f0e, "strip": 0x2ca02c, "coder": 0xd62728, "window": 0x9467bd,
    "assembler": 0x8c564b, "boxes": 0xe377c2, "queue": 0xff9896, "writer": 0x555555, "master": 0xbcbd22, "tiles": 0x17becf,
    "other": 0x000000, "macro": 0xb0b0b0,
}

view = pya.LayoutView()
cellview = view.create_layout(True)
layout = view.cellview(cellview).layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}

with open(outlines) as source:
    for line in source:
        kind, *numbers = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(pya.DBox(*(float(n) for n in numbers)))

view.select_cell(top.cell_index(), cellview)
for kind, index in layers.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{layout.get_info(index).layer}/0@1"
    colour = COLOURS.get(kind.split(":")[-1], 0x000000)
    props.fill_color = colour
    props.frame_color = 0x000000 if kind == "die" else colour
    props.dither_pattern = 1 if kind == "die" or kind.startswith("region:") else 0
    props.width = 2 if kind.startswith("region:") else 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
