import shutil
import sys

import pya

# Names come from klayout -rd NAME=VALUE.
def argument(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"views_gds: missing -rd {name}=...")
    return value

source = argument("gds")
output = argument("output")
top_name = argument("top")

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
if top.name != top_name:
    sys.exit(f"views_gds: top cell of {source} is {top.name}, not {top_name}")

# PIN SHAPES
# The chip top's wires end on the drawing datatype, so every pin shape (16)
# of the top cell must also be drawn (20). The merge copies them.
metals = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
pins = 0
undrawn = []
for name, number in metals.items():
    pin_layer = layout.find_layer(number, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.find_layer(number, 20)
    for shape in top.shapes(pin_layer).each():
        if shape.is_text():
            continue
        pins += 1
        box = shape.bbox()
        covered = drawing_layer is not None and any(
            drawn.bbox().contains(box.p1) and drawn.bbox().contains(box.p2)
            for drawn in top.shapes(drawing_layer).each_overlapping(pya.Shapes.SAll, box))
        if not covered:
            undrawn.append(f"{name} {box}")
    if top.shapes(pin_layer).size():
        print(f"views_gds: {name} {top.shapes(pin_layer).size()} pin shapes")

# LABELS
labels = set()
for number in metals.values():
    label_layer = layout.find_layer(number, 5)
    if label_layer is None:
        continue
    for shape in top.shapes(label_layer).each():
        if shape.is_text():
            labels.add(shape.text_string)

print(f"views_gds: {pins} pin shapes, {len(labels)} pin names labelled")
if undrawn:
    sys.exit(f"views_gds: {len(undrawn)} pin shapes have no drawing beneath, first {undrawn[:5]}")
if pins == 0:
    sys.exit(f"views_gds: no pin shapes in {source}")

shutil.copyfile(source, output + ".tmp")
shutil.move(output + ".tmp", output)
print(f"views_gds: wrote {output}")
