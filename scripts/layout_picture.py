# The picture of the final layout: the metal layers M2 to M7 of the GDS in the kit's layer colours, over the
# cell and macro outlines. Run by klayout -zz with -rd gds=... -rd lyp=... -rd image=... -rd width=... -rd height=...
import pya

SHOWN = ("M2 drawing", "M3 drawing", "M4 drawing", "M5 drawing", "M6 drawing", "M7 drawing")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
shown = 0
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    name = " ".join(props.name.split()[3:]) if props.name else ""
    props.visible = name in SHOWN
    shown += props.visible
    view.set_layer_properties(node, props)
    node.next()
if shown != len(SHOWN):
    raise RuntimeError(f"layout picture: {shown} of {len(SHOWN)} metal layers found in {lyp}")
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
print(f"layout picture: {image}")
