import sys

import pya

def argument(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"picture: missing -rd {name}=...")
    return value

gds_path = argument("gds")
output = argument("output")
width = int(argument("width"))

view = pya.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(argument("layers"))
layout = view.cellview(0).layout()
die = layout.top_cell().dbbox()
height = int(round(width * die.height() / die.width()))

# Metal only: at this scale a cell is under a pixel, so the cells' own layers
# would only grey the picture. The SRAMs show by their metal.
shown = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20)}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    source = pya.LayerInfo(properties.source_layer, properties.source_datatype)
    properties.visible = (source.layer, source.datatype) in shown
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(die)
view.save_image(output, width, height)
print(f"picture: wrote {output}, {width} x {height} pixels")
