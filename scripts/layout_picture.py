# The picture of the final layout: the metal layers M2 to M7 of the GDS, each in a solid colour (M6 red and
# M7 orange, where the clock runs above its leaves). Run by klayout -zz with -rd gds=... -rd lyp=... -rd image=... -rd width=... -rd height=...
import pya

# each metal in a solid colour of its own, the upper layers drawn last
SHOWN = {"M2 drawing": 0x9ecae1, "M3 drawing": 0xa1d99b, "M4 drawing": 0x6baed6, "M5 drawing": 0x74c476,
         "M6 drawing": 0xd62728, "M7 drawing": 0xff7f0e}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
shown = 0
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    name = " ".join(props.name.split()[3:]) if props.name else ""
    props.visible = name in SHOWN
    if props.visible:
        props.fill_color = props.frame_color = SHOWN[name]
        props.dither_pattern = 0
    shown += props.visible
    view.set_layer_properties(node, props)
    node.next()
if shown != len(SHOWN):
    raise RuntimeError(f"layout picture: {shown} of {len(SHOWN)} metal layers found in {lyp}")
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
print(f"layout picture: {image}")
