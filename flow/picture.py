import re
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

# SPARES
# Each spare group of the DEF shows as a red box around its cells, 10 um
# wider on every side, since a cell is under a pixel here.
def spare_groups(def_path):
    groups = {}
    units = 1000
    with open(def_path) as def_file:
        text = def_file.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = int(found.group(1))
    for name, x, y in re.findall(r"- (spare_c\d+_r\d+)_\S+ \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text):
        box = groups.setdefault(name, [int(x), int(y), int(x), int(y)])
        box[0], box[1] = min(box[0], int(x)), min(box[1], int(y))
        box[2], box[3] = max(box[2], int(x)), max(box[3], int(y))
    return units, groups

marked = globals().get("def")
if marked:
    units, groups = spare_groups(marked)
    if not groups:
        sys.exit(f"picture: no spare group in {marked}")
    marker = layout.layer(pya.LayerInfo(255, 0, "spares"))
    margin = 10.0
    for x0, y0, x1, y1 in groups.values():
        box = pya.DBox(x0 / units - margin, y0 / units - margin, x1 / units + margin, y1 / units + 3 + margin)
        layout.top_cell().shapes(marker).insert(box)
    properties = pya.LayerPropertiesNode()
    properties.source = "255/0@1"
    properties.fill_color = 0xe00000
    properties.frame_color = 0xe00000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    print(f"picture: {len(groups)} spare groups marked")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(die)
view.save_image(output, width, height)
print(f"picture: wrote {output}, {width} x {height} pixels")
