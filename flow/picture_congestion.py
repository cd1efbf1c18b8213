import re
import sys

import numpy
import pya

def argument(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"picture_congestion: missing -rd {name}=...")
    return value

data_path = argument("data")
output = argument("output")
worst_path = argument("worst")
width = int(argument("width"))

# READ
macros = []
capacity = {}
usage = {}
directions = {}
with open(data_path) as data:
    for line in data:
        fields = line.split()
        kind = fields[0]
        if kind == "dbu":
            dbu = 1.0 / int(fields[1])
        elif kind == "die":
            die = pya.Box(*map(int, fields[1:5]))
        elif kind == "grid_x":
            grid_x = numpy.array(fields[1:], dtype=int)
        elif kind == "grid_y":
            grid_y = numpy.array(fields[1:], dtype=int)
        elif kind == "macro":
            macros.append((fields[1], pya.Box(*map(int, fields[2:6]))))
        elif kind == "gcells":
            name, direction, column = fields[1], fields[2], int(fields[3])
            values = numpy.array(fields[4:], dtype=float)
            if name not in capacity:
                capacity[name] = numpy.zeros((len(grid_x), len(grid_y)))
                usage[name] = numpy.zeros((len(grid_x), len(grid_y)))
                directions[name] = direction.lower()
            capacity[name][column] = values[0::2]
            usage[name][column] = values[1::2]

# Layers without tracks (li1 and met5 here) carry no signal routing.
layers = [name for name in capacity if capacity[name].sum() > 0]
edges_x = numpy.append(grid_x, die.right)
edges_y = numpy.append(grid_y, die.top)

# RATIOS
# Usage counts the tracks that blockages take, so a gcell under a macro reads
# full. Those gcells are left out, and the macro is drawn over them.
center_x = (edges_x[:-1] + edges_x[1:]) / 2
center_y = (edges_y[:-1] + edges_y[1:]) / 2
covered = numpy.zeros((len(grid_x), len(grid_y)), dtype=bool)
for _, box in macros:
    covered |= numpy.outer((center_x > box.left) & (center_x < box.right),
                           (center_y > box.bottom) & (center_y < box.top))
ratio = numpy.stack([usage[name] / numpy.maximum(capacity[name], 1) for name in layers])
excess = numpy.stack([usage[name] - capacity[name] for name in layers])

# WORST GCELLS
# Ranked by tracks over capacity, then by usage over capacity.
def span(edges, index):
    return f"{edges[index] * dbu:.1f} - {edges[index + 1] * dbu:.1f}"

layer_index, column, row = numpy.nonzero(numpy.broadcast_to(~covered, excess.shape))
order = numpy.lexsort((-ratio[layer_index, column, row], -excess[layer_index, column, row]))[:10]
with open(worst_path, "w") as report:
    report.write("Global routing usage by gcell, blocked tracks counted as used, gcells under\n")
    report.write("macros left out.\n\n")
    report.write(f"{'layer':<6} {'direction':<11} {'gcells over':>11} {'tracks over':>11} {'mean usage':>10}\n")
    for index, name in enumerate(layers):
        over = numpy.maximum(excess[index], 0)[~covered]
        mean = usage[name][~covered].sum() / capacity[name][~covered].sum()
        report.write(f"{name:<6} {directions[name]:<11} {int((over > 0).sum()):>11} {int(over.sum()):>11} "
                     f"{mean:>10.2f}\n")
    report.write("\nTen worst gcells\n\n")
    report.write(f"{'rank':>4}  {'x (um)':<17} {'y (um)':<17} {'layer':<6} {'usage':>5} {'capacity':>8} {'ratio':>6}\n")
    for rank, position in enumerate(order, 1):
        index, x, y = layer_index[position], column[position], row[position]
        name = layers[index]
        report.write(f"{rank:>4}  {span(edges_x, x):<17} {span(edges_y, y):<17} {name:<6} "
                     f"{usage[name][x, y]:>5.0f} {capacity[name][x, y]:>8.0f} {ratio[index, x, y]:>6.2f}\n")

# COLOUR SCALE
# The map shows the usage summed over the signal layers, in ten steps. A gcell
# over capacity on any one layer is drawn in that layer's colour on top, which
# the warm scale does not use.
steps = [0xffffe5, 0xfff7bc, 0xfee391, 0xfec44f, 0xfe9929, 0xec7014, 0xcc4c02, 0xb2182b, 0x8e0152, 0x4d0026]
overflow_colors = [0x00a000, 0x0040ff, 0x00e5e5, 0xa0a0ff, 0x808080, 0x808080]
summed = sum(usage[name] for name in layers) / numpy.maximum(sum(capacity[name] for name in layers), 1)
level = numpy.minimum((summed * len(steps)).astype(int), len(steps) - 1)
overflow_layer = excess.argmax(axis=0)
overflowing = (excess.max(axis=0) > 0) & ~covered

# LAYOUT
layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell("congestion")
step_layers = [layout.layer(index + 1, 0) for index in range(len(steps))]
overflow_layers = [layout.layer(index + 50, 0) for index in range(len(layers))]
macro_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
macro_text_layer = layout.layer(103, 0)
die_layer = layout.layer(102, 0)

def gcell(x, y):
    return pya.Box(int(edges_x[x]), int(edges_y[y]), int(edges_x[x + 1]), int(edges_y[y + 1]))

for x, y in zip(*[indices.tolist() for indices in numpy.nonzero(~covered)]):
    top.shapes(step_layers[int(level[x, y])]).insert(gcell(x, y))
# A gcell is under two pixels wide here, so those over capacity are drawn a
# pixel larger on every side, or single ones would not show.
margin = int((die.width() / width))
for x, y in zip(*[indices.tolist() for indices in numpy.nonzero(overflowing)]):
    top.shapes(overflow_layers[int(overflow_layer[x, y])]).insert(gcell(x, y).enlarged(margin, margin))
for _, box in macros:
    top.shapes(macro_layer).insert(box)
top.shapes(die_layer).insert(die)

# TEXT AND LEGEND
pixel = die.width() / width
generator = pya.TextGenerator.default_generator()
def text(string, height, x, y, centered=False):
    region = generator.text(string, dbu, height * pixel * dbu / 0.56)
    if centered:
        x -= region.bbox().width() / 2
    top.shapes(text_layer).insert(region.moved(int(x), int(y)))
    return region.bbox().width()

# Macros are labelled as in the floorplan (F0 to F7, M0 to M3, L0, L1).
for name, box in macros:
    found = re.match(r"(frame|map|log)_banks\\?\[(\d+)", name)
    if found:
        label = generator.text(found.group(1)[0].upper() + found.group(2), dbu, 12 * pixel * dbu / 0.56)
        offset = box.center() - label.bbox().center()
        top.shapes(macro_text_layer).insert(label.moved(offset.x, offset.y))

swatch = int(26 * pixel)
tick = int(pixel)
left = die.left + int(8 * pixel)
bar_top = die.bottom - int(10 * pixel)
bar_bottom = bar_top - int(12 * pixel)
for index in range(len(steps)):
    x = left + index * swatch
    top.shapes(step_layers[index]).insert(pya.Box(x, bar_bottom, x + swatch, bar_top))
for index in range(0, len(steps) + 1, 2):
    x = left + index * swatch
    top.shapes(text_layer).insert(pya.Box(x - tick // 2, bar_bottom - int(3 * pixel), x + tick // 2, bar_bottom))
    text(f"{index / len(steps):.1f}", 8, x, bar_bottom - int(15 * pixel), centered=True)
text(f"usage over capacity, summed over {layers[0]} to {layers[-1]}", 8,
     left + len(steps) * swatch + int(8 * pixel), bar_bottom + int(2 * pixel))

row = bar_bottom - int(34 * pixel)
x = left + text("over capacity on", 8, left, row) + int(10 * pixel)
for index, name in enumerate(layers):
    count = int(((usage[name] > capacity[name]) & ~covered).sum())
    if count == 0:
        continue
    top.shapes(overflow_layers[index]).insert(pya.Box(x, row, x + int(9 * pixel), row + int(9 * pixel)))
    x += int(13 * pixel)
    x += text(f"{name} ({count} gcells)", 8, x, row) + int(16 * pixel)

cell_size = (edges_x[1] - edges_x[0]) * dbu
row -= int(15 * pixel)
text(f"global routing in {cell_size:.1f} um gcells, blocked tracks counted as used", 8, left, row)
frame = pya.Box(die.left - int(4 * pixel), row - int(6 * pixel), die.right + int(4 * pixel), die.top + int(4 * pixel))

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
def show(layer, fill, frame_color=None, dither=0, line=0):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame_color is None else frame_color
    properties.dither_pattern = dither
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

# Each layer in the list is drawn over the ones before it.
show(die_layer, 0xffffff, 0x000000, dither=1, line=1)
for layer, color in zip(step_layers, steps):
    show(layer, color)
for layer, color in zip(overflow_layers, overflow_colors):
    show(layer, color)
show(macro_layer, 0xd9d9d9, 0x202020, line=1)
show(macro_text_layer, 0x707070)
show(text_layer, 0x202020)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(output, width, height, 0, 2, 0, frame.to_dtype(dbu), False)
print(f"picture_congestion: wrote {output}, {width} x {height} pixels, {int(overflowing.sum())} gcells over capacity")
print(f"picture_congestion: wrote {worst_path}")
