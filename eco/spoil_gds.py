# ============================================================================
# spoil_gds.py: GDS copy with one shape or instance moved
# ============================================================================

import argparse
import math
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--fault", required=True, choices=["instance", "cell", "shape", "metal", "unknown"])
parser.add_argument("--output", required=True)
parser.add_argument("--expected", required=True, help="layers changed, with their result, one a line")
parser.add_argument("--top", default="jd_engine")
args = parser.parse_args()


def fail(message):
    sys.exit(f"spoil_gds.py: error: {message}")


POLY = (66, 20)
DIFF = (65, 20)
MET2 = (69, 20)
UNMAPPED = (255, 0)
NUDGE = 0.01
MARGIN = 1.0

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.gds}")
centre = top.bbox().center()
units = round(NUDGE / layout.dbu)
margin = round(MARGIN / layout.dbu)


def index_of(key):
    index = layout.find_layer(*key)
    if index is None:
        fail(f"no layer {key[0]}/{key[1]} in {args.gds}")
    return index


def at(vector):
    return f"({vector.x * layout.dbu:.3f} {vector.y * layout.dbu:.3f})"


def first_shape(shapes):
    return min(shapes.each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom, shape.bbox().right,
                                                  shape.bbox().top))


# Standard cells with poly and diffusion, nearest the middle of the block
def placed_cells():
    poly, diff = index_of(POLY), index_of(DIFF)
    found = []
    for instance in top.each_inst():
        cell = instance.cell
        if (cell.name.startswith("sky130_fd_sc_hd__") and not cell.shapes(poly).is_empty()
                and not cell.shapes(diff).is_empty()):
            middle = instance.bbox().center()
            distance = math.hypot(middle.x - centre.x, middle.y - centre.y)
            found.append((distance, str(instance.trans), instance))
    if not found:
        fail("no placed standard cell with poly and diffusion")
    return [instance for distance, trans, instance in sorted(found, key=lambda item: item[:2])]


# ----------------------------------------------------------------------------
# Flat layers around the change
# ----------------------------------------------------------------------------

# The expected results come from the flattened layers inside a window that
# holds the change with a margin, before and after it, and not from the
# hierarchy that the comparison walks. A region made straight from an
# iterator reads the layout only when used, after the change, so the
# shapes are copied into it.
def around(window):
    contents = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region()
        region.merged_semantics = False
        region.insert(db.RecursiveShapeIterator(layout, top, index, window, False))
        texts = db.Texts(db.RecursiveShapeIterator(layout, top, index, window, False))
        contents[f"{info.layer}/{info.datatype}"] = (region, {text.to_s() for text in texts.each()})
    return contents


def results(before, after, window):
    found = {}
    for key in sorted(set(before) | set(after)):
        empty = (db.Region(), set())
        (region_a, texts_a), (region_b, texts_b) = before.get(key, empty), after.get(key, empty)
        merged_a, merged_b = region_a.dup(), region_b.dup()
        merged_a.merged_semantics = merged_b.merged_semantics = True
        if texts_a != texts_b or not ((merged_a & window) ^ (merged_b & window)).is_empty():
            found[key] = "differs"
        elif not (region_a.not_in(region_b).is_empty() and region_b.not_in(region_a).is_empty()):
            found[key] = "merged-identical"
    return found


window = db.Region()

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

if args.fault == "instance":
    instance = placed_cells()[0]
    box = instance.bbox()
    window.insert(box.enlarged(margin, margin))
    window.insert(box.moved(units, 0).enlarged(margin, margin))
    before = around(window)
    trans = instance.trans
    instance.trans = db.Trans(trans.rot, trans.is_mirror(), trans.disp + db.Vector(units, 0))
    changed = POLY
    what = f"{instance.cell.name} at {at(trans.disp)} moved {NUDGE} um east"

# One poly shape moved in the layout of the placed cell kind with the
# fewest placements but more than one, so that every one of them changes.
elif args.fault == "cell":
    poly = index_of(POLY)
    placed = {}
    for instance in top.each_inst():
        placed[instance.cell_index] = placed.get(instance.cell_index, 0) + 1
    kinds = sorted((number, layout.cell(index).name, index) for index, number in placed.items()
                   if number > 1 and layout.cell(index).name.startswith("sky130_fd_sc_hd__")
                   and not layout.cell(index).shapes(poly).is_empty())
    if not kinds:
        fail("no standard cell with poly placed more than once")
    number, name, index = kinds[0]
    for parent in layout.cell(index).each_parent_inst():
        window.insert(parent.child_inst().bbox().enlarged(margin, margin))
    before = around(window)
    first_shape(layout.cell(index).shapes(poly)).transform(db.Trans(0, units))
    changed = POLY
    what = f"one poly shape of {name} moved {NUDGE} um north, in its {number} placements"

# One placed cell gets a copy of its layout with one diffusion shape moved.
elif args.fault == "shape":
    instance = placed_cells()[0]
    window.insert(instance.bbox().enlarged(margin, margin))
    before = around(window)
    original = instance.cell
    copy = layout.create_cell(original.name + "_spoiled")
    copy.copy_shapes(original)
    copy.copy_instances(original)
    first_shape(copy.shapes(index_of(DIFF))).transform(db.Trans(0, units))
    instance.cell_index = copy.cell_index()
    changed = DIFF
    what = f"one diffusion shape of {original.name} at {at(instance.trans.disp)} moved {NUDGE} um north"

elif args.fault == "metal":
    shapes = top.shapes(index_of(MET2))
    if shapes.is_empty():
        fail(f"no met2 shape in {args.top}")
    shape = min(shapes.each(), key=lambda shape: (shape.bbox().center().distance(centre), str(shape)))
    box = shape.bbox()
    window.insert(box.enlarged(margin, margin))
    before = around(window)
    shape.transform(db.Trans(units, 0))
    changed = MET2
    what = f"the met2 shape at {at(box.p1)} {at(box.p2)} of {args.top} moved {NUDGE} um east"

# One box on a layer that the kit's layer map does not name
elif args.fault == "unknown":
    box = db.Box(centre, centre + db.Vector(units * 100, units * 100))
    window.insert(box.enlarged(margin, margin))
    before = around(window)
    top.shapes(layout.layer(*UNMAPPED)).insert(box)
    changed = UNMAPPED
    what = f"a box at {at(box.p1)} {at(box.p2)} on {UNMAPPED[0]}/{UNMAPPED[1]} added to {args.top}"

expected = results(before, around(window), window)
if expected.get(f"{changed[0]}/{changed[1]}") != "differs":
    fail(f"the {args.fault} fault leaves {changed[0]}/{changed[1]} as it was")

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.output, save)
with open(args.expected, "w") as text:
    text.write("".join(f"{key} {result}\n" for key, result in sorted(expected.items())))
print(f"spoil gds: {args.fault}: {what}; differing "
      + " ".join(key for key, result in sorted(expected.items()) if result == "differs")
      + "; merged-identical "
      + (" ".join(key for key, result in sorted(expected.items()) if result == "merged-identical") or "none"))
