import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import pya

METAL_ONLY = "met1 met2 met3 met4 mcon via via2 via3"
TILE_SIZE = 200.0  # um

# Where the suspect area covers more than this share of the die, the tiles
# read the whole layer from the hierarchy instead of a flat copy, which would
# hold most of the layer in memory.
WIDE_SHARE = 0.1

# A bare name in the allowed list also covers the pin and label datatypes of
# its layer. They make no mask of their own, and the merge copies every pin
# shape to drawing, so a moved pin shows on the drawing datatype as well.
FOLLOWING_PURPOSES = ("drawing", "pin", "label")


class CheckFailure(Exception):
    pass


# Names come from klayout -rd NAME=VALUE.
def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        raise CheckFailure(f"missing -rd {name}=...")
    return value


# LAYER NAMES
# The kit's layer properties name every layer and datatype. An entry with a
# purpose wins over a plain one such as "boundary".
def kit_layer_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckFailure(f"cannot read the layer names in {path}: {error}")
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0].split()
        if not source or "/" not in source[-1]:
            continue
        layer, datatype = source[-1].split("/", 1)
        if not (layer.isdigit() and datatype.isdigit()):
            continue
        name = (entry.findtext("name") or "").split(" - ")[0].strip() or " ".join(source[:-1])
        key = (int(layer), int(datatype))
        if key not in names or ("." in name and "." not in names[key]):
            names[key] = name
    if not names:
        raise CheckFailure(f"no layer names in {path}")
    return names


def display_name(name):
    layer, _, purpose = name.partition(".")
    return layer if purpose == "drawing" else name


def is_allowed(name, allowed):
    layer, _, purpose = name.partition(".")
    return name in allowed or (layer in allowed and purpose in FOLLOWING_PURPOSES)


# LAYOUTS
def read_layout(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckFailure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckFailure(f"{path} has {len(tops)} top cells")
    return layout


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


# SUSPECT AREAS
# The hierarchical comparison runs cell by cell on shapes as written, which is
# fast but not a mask comparison. Every shape or instance that it finds in one
# file only marks its box on its layers as suspect. Outside these boxes both
# files hold the same shapes, so the merged XOR is computed inside them alone.
def suspect_boxes(first, second):
    boxes = defaultdict(list)
    one_sided = set()
    changed_cells = set()
    state = {}
    layer_cache = {}
    first_top = first.top_cell().cell_index()

    def begin_cell(cell_a, cell_b):
        state["top"] = cell_a is not None and cell_a.cell_index() == first_top
        state["cell"] = cell_a.name if cell_a is not None else cell_b.name

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    def shape(item, property_id):
        if not state["top"]:
            changed_cells.add(state["cell"])
            return
        boxes[state["layer"]].append(item.bbox().enlarged(1, 1))

    def instance(layout):
        def event(array, property_id):
            if not state["top"]:
                changed_cells.add(state["cell"])
                return
            add_instance(layout, array, boxes, layer_cache)
        return event

    def cell_differs(box_a, box_b):
        if not state["top"]:
            changed_cells.add(state["cell"])

    diff = pya.LayoutDiff()
    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for kind in ("polygon", "box", "path", "text", "edge"):
        getattr(diff, f"on_{kind}_in_a_only")(shape)
        getattr(diff, f"on_{kind}_in_b_only")(shape)
    diff.on_instance_in_a_only(instance(first))
    diff.on_instance_in_b_only(instance(second))
    diff.on_bbox_differs(cell_differs)
    diff.on_per_layer_bbox_differs(cell_differs)
    diff.on_layer_in_a_only(lambda info: one_sided.add((info.layer, info.datatype)))
    diff.on_layer_in_b_only(lambda info: one_sided.add((info.layer, info.datatype)))
    diff.compare(first.top_cell(), second.top_cell(),
                 pya.LayoutDiff.Verbose | pya.LayoutDiff.NoProperties | pya.LayoutDiff.NoLayerNames)

    # A cell below the top that differs makes every top instance above it suspect.
    for layout in (first, second):
        top = layout.top_cell().cell_index()
        marked = set()
        for name in changed_cells:
            cell = layout.cell(name)
            if cell is not None:
                marked.add(cell.cell_index())
                marked.update(cell.caller_cells())
        for index in marked - {top}:
            for parent in layout.cell(index).each_parent_inst():
                if parent.parent_cell_index() == top:
                    add_instance(layout, parent.child_inst().cell_inst, boxes, layer_cache)
    return boxes, one_sided, changed_cells


def add_instance(layout, array, boxes, layer_cache):
    cache_key = (id(layout), array.cell_index)
    if cache_key not in layer_cache:
        cell = layout.cell(array.cell_index)
        layer_cache[cache_key] = [index for index in layout.layer_indexes() if not cell.bbox(index).empty()]
    for index in layer_cache[cache_key]:
        boxes[layer_key(layout, index)].append(array.bbox(layout, index).enlarged(1, 1))


# Shapes are fetched flat through the boxes of the merged suspect area,
# because the shape iterator is many times slower on the merged area itself.
def fetch_area(boxes):
    merged = pya.Region(boxes)
    merged.merge()
    area = pya.Region([polygon.bbox() for polygon in merged.each()])
    area.merge()
    return area


def layer_shapes(layout, key, area):
    region = pya.Region()
    index = layout.find_layer(*key)
    if index is not None:
        region.insert(pya.RecursiveShapeIterator(layout, layout.top_cell(), index, area, False))
    return region


def layer_texts(layout, key, area):
    texts = Counter()
    index = layout.find_layer(*key)
    if index is None:
        return texts
    iterator = pya.RecursiveShapeIterator(layout, layout.top_cell(), index, area, False)
    iterator.shape_flags = pya.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def whole_layer(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return pya.Region()
    return layout.top_cell().begin_shapes_rec(index)


# XOR
# Texts are compared as strings at their positions, apart from the polygons:
# they make no mask, but a label that moves on a frozen layer still means that
# a cell there has changed.
def compare(first, second, allowed, names, threads):
    boxes, one_sided, changed_cells = suspect_boxes(first, second)
    keys = sorted({layer_key(first, index) for index in first.layer_indexes()}
                  | {layer_key(second, index) for index in second.layer_indexes()})
    for name in sorted(changed_cells):
        print(f"note cell {name} differs between the files")
    die = first.top_cell().bbox() + second.top_cell().bbox()

    processor = pya.TilingProcessor()
    processor.dbu = first.dbu
    processor.threads = threads
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    held = []
    results = {}
    for number, key in enumerate(keys):
        if key in one_sided:
            area = pya.Region(die.enlarged(1, 1))
        elif boxes.get(key):
            area = fetch_area(boxes[key])
        else:
            results[key] = (pya.Region(), 0)
            continue
        texts_a = layer_texts(first, key, area)
        texts_b = layer_texts(second, key, area)
        texts = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
        if area.area() > WIDE_SHARE * die.area():
            inputs = [whole_layer(first, key), whole_layer(second, key)]
            script = f"_output(out{number}, a{number} ^ b{number})"
        else:
            inputs = [layer_shapes(first, key, area), layer_shapes(second, key, area)]
            script = f"_output(out{number}, (a{number} ^ b{number}) & area{number})"
        output = pya.Region()
        held += inputs + [area, output]
        processor.input(f"a{number}", inputs[0])
        processor.input(f"b{number}", inputs[1])
        processor.input(f"area{number}", area)
        processor.output(f"out{number}", output)
        processor.queue(script)
        results[key] = (output, texts)
    processor.execute("mask changes")

    failed = False
    micron = first.dbu
    for key in keys:
        output, texts = results[key]
        name = names.get(key, "unnamed")
        allowed_here = is_allowed(name, allowed)
        xor_area = output.area()
        changed = xor_area > 0 or texts > 0
        status = "FAIL" if changed and not allowed_here else "pass"
        failed |= status == "FAIL"
        line = f"{status} {display_name(name)} {key[0]}/{key[1]} {'changed' if changed else 'unchanged'}, " \
               f"xor {xor_area * micron * micron:.6f} um2"
        if texts:
            line += f", {texts} texts differ"
        if xor_area > 0:
            extent = output.bbox().to_dtype(micron)
            line += f", within ({extent.left:.3f},{extent.bottom:.3f};{extent.right:.3f},{extent.top:.3f}) um"
        if changed and not allowed_here:
            line += ", not an allowed layer"
        print(line)
    return failed, len(keys)


# MAIN
def main():
    start = time.time()
    first_path = argument("first")
    second_path = argument("second")
    names = kit_layer_names(argument("layers"))
    allowed = set(argument("allowed", METAL_ONLY).split())
    threads = int(argument("threads", "4"))
    if not 1 <= threads <= 4:
        raise CheckFailure(f"threads={threads} is outside 1 to 4")
    known = set(names.values()) | {name.partition(".")[0] for name in names.values()}
    unknown = sorted(allowed - known)
    if unknown:
        raise CheckFailure(f"no kit layer named {' '.join(unknown)}")
    print(f"mask changes: {first_path} against {second_path}, allowed {' '.join(sorted(allowed))}")

    first = read_layout(first_path)
    second = read_layout(second_path)
    first_top = first.top_cell().name
    second_top = second.top_cell().name
    if first_top != second_top:
        raise CheckFailure(f"top cell {first_top} in {first_path} but {second_top} in {second_path}")
    if abs(first.dbu - second.dbu) > 1e-12:
        raise CheckFailure(f"database units {first.dbu} and {second.dbu} differ")
    print(f"mask changes: read both files, top cell {first_top}, in {time.time() - start:.0f} s")

    failed, count = compare(first, second, allowed, names, threads)
    print(f"mask changes: {count} layers of {first_top} compared in {time.time() - start:.0f} s with {threads} threads")
    return failed


try:
    failed = main()
except CheckFailure as error:
    print(f"FAIL {error}")
    failed = True
except Exception as error:
    print(f"FAIL comparison stopped: {type(error).__name__}: {error}")
    failed = True
print("MASK CHANGES FAIL" if failed else "MASK CHANGES PASS")
sys.stdout.flush()
sys.exit(1 if failed else 0)
