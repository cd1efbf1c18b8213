import os
import sys

import pya

# Names come from klayout -rd NAME=VALUE.
def argument(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"gds_merge: missing -rd {name}=...")
    return value

def_path = argument("def")
output = argument("output")
lefs = [argument("tech_lef"), argument("cell_lef")] + argument("macro_lefs").split()
layouts = argument("layouts").split()

# LAYERS
# GDS numbers of the DEF's layers: drawing on 20, pins on 16, labels on 5, cut
# layers on 44. Metal fill goes to the kit's fill layers on datatype 28.
metals = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
cuts = {"mcon": 67, "via": 68, "via2": 69, "via3": 70, "via4": 71}
fills = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
entries = []
for name, number in metals.items():
    entries += [f"{name}.drawing : {number}/20", f"{name}.pin : {number}/16", f"{name}.label : {number}/5"]
for name, number in cuts.items():
    entries.append(f"{name}.drawing : {number}/44")
for name, number in fills.items():
    entries.append(f"{name}.FILL : {number}/28")
entries.append("prBoundary.boundary : 235/4")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.layer_map = pya.LayerMap.from_string("\n".join(entries))
options.create_other_layers = False
# The LEF files are named in full, because a technology file would look for
# them beside the DEF and lose the vias without an error.
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lefs]
config.produce_via_geometry = True
config.via_geometry_suffix = ".drawing"
config.produce_routing = True
config.routing_suffix = ".drawing"
config.produce_special_routing = True
config.special_routing_suffix = ".drawing"
config.produce_pins = True
config.pins_suffix = ".pin"
config.produce_lef_pins = True
config.lef_pins_suffix = ".pin"
config.produce_labels = True
config.labels_suffix = ".label"
config.produce_fills = True
config.fills_suffix = ".FILL"
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_cell_outlines = True
config.cell_outline_layer = "prBoundary.boundary"
config.via_cellname_prefix = "VIA_"

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds_merge: read {def_path}, top cell {top.name}, {layout.cells()} cells")

# CELL LAYOUTS
# Each cell that the DEF places takes its layout from the kit's GDS. Both SRAM
# files hold subcells of the same names with other contents, so every layout is
# copied from a library of its own rather than read into one.
libraries = []
for path in layouts:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

masters = set()
for instance in top.each_inst():
    masters.add(instance.cell_index)
missing = []
copied = 0
for index in sorted(masters):
    cell = layout.cell(index)
    if cell.name.startswith(config.via_cellname_prefix):
        continue
    source = None
    for library in libraries:
        if library.has_cell(cell.name):
            source = library.cell(cell.name)
            break
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    copied += 1
if missing:
    sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
print(f"gds_merge: {copied} cells took their layouts")

# PINS
# Pin shapes of the block also go on the drawing datatype, or wires of the
# chip top can stop short of them.
pins = 0
for name, number in metals.items():
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in top.shapes(pin).each():
        if shape.is_text():
            continue
        top.shapes(drawing).insert(shape)
        pins += 1
print(f"gds_merge: {pins} pin shapes copied to drawing")

# Cells that the layouts brought along but nothing places go.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

saving = pya.SaveLayoutOptions()
saving.format = "GDS2"
layout.write(output, saving)
print(f"gds_merge: wrote {output} with {layout.cells()} cells")
