import re
import sys

import numpy
import pya

def argument(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"picture_units: missing -rd {name}=...")
    return value

data_path = argument("data")
output = argument("output")
width = int(argument("width"))

# UNITS
# The eight tiles share one hue. Their shades are ordered so that tiles which
# sit side by side in the current floorplan differ, and each tile also carries
# a numbered tag.
tiles = [(f"tile{index}", f"tile {index}", color)
         for index, color in enumerate([0x08306b, 0x3f3f9f, 0x1c9bd1, 0xc6dbef,
                                        0x2166ac, 0x4a6fa5, 0x9db4e6, 0x6baed6])]
units = [
    ("u_correlator", "correlator compare, map writer", 0xd62728),
    ("u_pixel_ingest", "pixel ingest", 0xe7298a),
    ("u_frame_control", "frame control", 0xffd92f),
    ("banks", "SRAM read capture", 0x525252),
    ("u_peak_finder", "peak finder", 0xff7f0e),
    ("u_corner_queue", "corner queue", 0xff00ff),
    ("u_lattice_fitter", "lattice fitter", 0x2ca02c),
    ("u_bit_sampler", "bit sampler", 0xbcbd22),
    ("u_log_table_builder", "log table builder", 0xf4a6d7),
    ("u_window_decoder", "window decoder", 0x9467bd),
    ("u_position_output", "position output", 0x8c564b),
    ("u_control_registers", "control registers", 0x17becf),
    ("u_axi_lite_slave", "AXI4-Lite slave", 0x006d6f),
    ("u_reset_control", "reset control", 0x000000),
    ("clock", "clock tree", 0x9bff3a),
    ("other", "scan enable, other", 0xb0b0b0),
]
strap_color = 0xc8c8c8
macro_fill = 0xf0f0f0
macro_frame = 0x303030
text_color = 0x202020

# READ
cells = {}
macros = []
straps = []
with open(data_path) as data:
    for line in data:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "dbu":
            dbu = 1.0 / int(fields[1])
        elif kind == "die":
            die = pya.Box(*map(int, fields[1:5]))
        elif kind == "macro":
            macros.append((fields[1], pya.Box(*map(int, fields[2:6]))))
        elif kind == "strap":
            straps.append(pya.Box(*map(int, fields[2:6])))
        elif kind == "cell":
            cells.setdefault(fields[1], []).append(pya.Box(*map(int, fields[2:6])))

# Keys that the list above lacks still get drawn, in grey.
known = {key for key, _, _ in tiles + units}
units += [(key, key, 0x808080) for key in sorted(cells) if key not in known]

# LAYOUT
layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell("units")
layers = {}
def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0, key)
    return layers[key]

for box in straps:
    top.shapes(layer("straps")).insert(box)
for _, box in macros:
    top.shapes(layer("macros")).insert(box)

# BINS
# A cell is far below a pixel here, so cells are counted in squares of two
# pixels, and each square takes the colour of the unit with the most cell area
# in it. Squares less than a tenth full stay empty.
keys = [key for key, _, _ in tiles + units]
pixel = die.width() / width
bin_size = int(2 * pixel)
bins_x = die.width() // bin_size + 1
bins_y = die.height() // bin_size + 1
area = numpy.zeros((len(keys), bins_x, bins_y))
for index, key in enumerate(keys):
    boxes = numpy.array([[box.left, box.bottom, box.right, box.top] for box in cells.get(key, [])], dtype=float)
    if len(boxes) == 0:
        continue
    x = ((boxes[:, 0] + boxes[:, 2]) / 2 - die.left) // bin_size
    y = ((boxes[:, 1] + boxes[:, 3]) / 2 - die.bottom) // bin_size
    numpy.add.at(area[index], (x.astype(int), y.astype(int)),
                 (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1]))
winner = area.argmax(axis=0)
filled = area.sum(axis=0) >= 0.1 * bin_size * bin_size
for x, y in zip(*[indices.tolist() for indices in numpy.nonzero(filled)]):
    left = die.left + x * bin_size
    bottom = die.bottom + y * bin_size
    box = pya.Box(left, bottom, min(left + bin_size, die.right), min(bottom + bin_size, die.top))
    top.shapes(layer(keys[int(winner[x, y])])).insert(box)

# TEXT
# Text is drawn as polygons from KLayout's own font, so that it scales with the
# picture. The height is that of the capitals in pixels, which the font draws
# at 0.56 of the magnification.
generator = pya.TextGenerator.default_generator()
def text(string, height):
    return generator.text(string, dbu, height * pixel * dbu / 0.56)

def place(region, center, key):
    offset = center - region.bbox().center()
    top.shapes(layer(key)).insert(region.moved(offset.x, offset.y))

# Macros are labelled as in the floorplan (F0 to F7, M0 to M3, L0, L1).
for name, box in macros:
    found = re.match(r"(frame|map|log)_banks\\?\[(\d+)", name)
    if found:
        place(text(found.group(1)[0].upper() + found.group(2), 12), box.center(), "macro_text")

# Each tile's number stands on a tag at the median of its cells.
for index, (key, _, _) in enumerate(tiles):
    boxes = cells.get(key, [])
    if not boxes:
        continue
    center = pya.Point(int(numpy.median([box.center().x for box in boxes])),
                       int(numpy.median([box.center().y for box in boxes])))
    label = text(str(index), 9)
    tag = label.bbox().moved(center - label.bbox().center()).enlarged(int(3 * pixel), int(3 * pixel))
    top.shapes(layer("tags")).insert(tag)
    place(label, center, "text")

# LEGEND
# Entries stand below the die in three columns, each with its cell count.
# Every column is as wide as its longest entry.
row_height = int(14 * pixel)
swatch = int(9 * pixel)
gap = int(4 * pixel)
entries = [("tiles", "correlator tiles 0 to 7", None)] + [entry for entry in units if entry[0] in cells]
entries.append(("macros", "SRAM macro", None))
columns = 3
rows = (len(entries) + columns - 1) // columns
legend_top = die.bottom - int(10 * pixel)
x = die.left
for column in range(columns):
    widest = 0
    for row, (key, label, _) in enumerate(entries[column * rows:(column + 1) * rows]):
        y = legend_top - (row + 1) * row_height
        if key == "tiles":
            step = int(swatch * 0.6)
            for index, (tile_key, _, _) in enumerate(tiles):
                top.shapes(layer(tile_key)).insert(pya.Box(x + index * step, y, x + (index + 1) * step, y + swatch))
            offset = len(tiles) * step
            count = sum(len(cells.get(tile_key, [])) for tile_key, _, _ in tiles)
        else:
            top.shapes(layer(key)).insert(pya.Box(x, y, x + swatch, y + swatch))
            offset = swatch
            count = len(macros) if key == "macros" else len(cells.get(key, []))
        region = text(f"{label} ({count:,})", 8)
        top.shapes(layer("text")).insert(region.moved(x + offset + gap, y + int(0.5 * pixel)))
        widest = max(widest, offset + gap + region.bbox().width())
    x += widest + 3 * gap
legend_bottom = legend_top - rows * row_height - int(6 * pixel)

total = sum(len(boxes) for boxes in cells.values())
caption = (f"{die.width() * dbu:,.0f} x {die.height() * dbu:,.0f} um, {total:,} cells, "
           "coloured by the unit of the registers that they drive")
top.shapes(layer("text")).insert(text(caption, 8).moved(die.left, legend_bottom - int(10 * pixel)))
frame = pya.Box(die.left - int(4 * pixel), legend_bottom - int(16 * pixel),
                max(die.right, x) + int(4 * pixel), die.top + int(4 * pixel))
top.shapes(layer("die")).insert(die)

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
def show(key, fill, frame_color=None, dither=0, line=0):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame_color is None else frame_color
    properties.dither_pattern = dither
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

# Each layer in the list is drawn over the ones before it.
show("die", 0xffffff, 0x000000, dither=1, line=1)
show("macros", macro_fill, macro_frame, line=1)
show("straps", strap_color)
for key, _, color in tiles + units:
    if key in layers:
        show(key, color)
show("macro_text", 0x707070)
show("tags", 0xffffff, 0x000000, line=1)
show("text", text_color)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(output, width, height, 0, 2, 0, frame.to_dtype(dbu), False)
print(f"picture_units: wrote {output}, {width} x {height} pixels, {total} cells in {len(cells)} groups")
