# ============================================================================
# compare_gds.py: two GDS files compared mask layer by layer
# ============================================================================

import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as xml

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds_a")
parser.add_argument("gds_b")
parser.add_argument("--top", default="jd_engine")
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) of the kit")
parser.add_argument("--out")
args = parser.parse_args()

started = time.time()
lines = []
if args.out and os.path.exists(args.out):
    os.remove(args.out)


def line(text=""):
    lines.append(text)
    print(text, flush=True)


def progress(message):
    print(f"compare_gds: {message} ({time.time() - started:.1f} s)", file=sys.stderr, flush=True)


def write_report():
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as report:
            report.write("\n".join(lines) + "\n")


def fail(message):
    line(f"gds layers: error: {message}")
    line("gds layers: not compared: FAIL")
    write_report()
    sys.exit(2)


# ----------------------------------------------------------------------------
# Layer sets
# ----------------------------------------------------------------------------

# Base layers, every datatype of each: wells, diffusion, implants, poly,
# contacts, li1 and mcon, the area identifiers and boundaries, their
# mask-generation layers, and the layers above met5. A metal-only change
# must leave every one of them as it was.
BASE_LAYERS = [
    "nwell",    "pwell",     "pwelliso",  "dnwell",    "diff",      "tap",
    "fom",      "psdm",      "nsdm",      "npc",       "poly",      "licon1",
    "li1",      "mcon",      "hvtp",      "hvtr",      "lvtn",      "ldntm",
    "hvi",      "vhvi",      "hvntm",     "tunm",      "nsm",       "rpm",
    "urpm",     "npn",       "pnp",       "capacitor", "inductor",  "ncm",
    "areaid",   "prBoundary", "boundary", "overlap",   "prune",     "text",
    "target",   "blanking",  "padCenter", "r1c",       "v20",       "capm",
    "capm2",    "pad",       "pmm",       "pmm2",      "rdl",       "ubm",
    "bump",     "cnwm",      "cdnm",      "cfom",      "cnsdm",     "cpsdm",
    "cnpc",     "cp1m",      "clicm1",    "cli1m",     "clvtnm",    "chvtpm",
    "chvtrm",   "cldntm",    "chvntm",    "clvom",     "ctunm",     "conom",
    "cntm",     "cnsm",      "cncm",      "crpm",      "cctm1",     "cpdm",
    "cpmm",     "cpmm2",     "cpbo",      "ccu1m",     "cubm",      "cbump",
]

# Routing layers with their mask-generation layers (metal fill among them)
METAL_LAYERS = [
    "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5",
    "cmm1", "cviam", "cmm2", "cviam2", "cmm3", "cviam3", "cmm4", "cviam4", "cmm5",
]

if not os.path.isfile(args.layers):
    fail(f"no layer properties file {args.layers}")
try:
    entries = list(xml.parse(args.layers).getroot().iter("properties"))
except xml.ParseError as error:
    fail(f"cannot parse {args.layers}: {error}")

names = {}
for entry in entries:
    name = (entry.findtext("name") or "").split(" - ")[0].strip()
    source = entry.findtext("source") or ""
    match = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", source)
    if not match or not name:
        fail(f"{args.layers}: entry '{name}' with source '{source}' is not read as one GDS layer")
    key = (int(match[1]), int(match[2]))
    if names.get(key, name) != name:
        fail(f"{args.layers}: {key[0]}/{key[1]} is both {names[key]} and {name}")
    names[key] = name
if not names:
    fail(f"{args.layers} names no layer")
map_order = {key: number for number, key in enumerate(names)}

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path, "rb") as stream:
        if stream.read(4) != b"\x00\x06\x00\x02":
            fail(f"{path} does not start with a GDS header record")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{path} has no cell {args.top}")
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [args.top]:
        fail(f"{path} has the top cells {' '.join(tops)}, not {args.top} alone")
    return layout, top


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


layout_a, top_a = read_gds(args.gds_a)
progress(f"read {args.gds_a}")
layout_b, top_b = read_gds(args.gds_b)
progress(f"read {args.gds_b}")
if layout_a.dbu != layout_b.dbu:
    fail(f"database units differ: {layout_a.dbu} um in a, {layout_b.dbu} um in b")
dbu = layout_a.dbu

line(f"gds layers: a {args.gds_a}, sha256 {checksum(args.gds_a)}")
line(f"gds layers: b {args.gds_b}, sha256 {checksum(args.gds_b)}")


# Flat placements of every cell below the top, and from them the flat
# number of shapes of each layer
def placements(layout, top):
    count = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if count[index] == 0:
            continue
        children = collections.Counter()
        for instance in layout.cell(index).each_inst():
            children[instance.cell_index] += instance.size()
        for child, number in children.items():
            count[child] += count[index] * number
    return count


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def flat_shapes(layout, count, indexes):
    return {key: sum(number * layout.cell(cell).shapes(index).size() for cell, number in count.items())
            for key, index in indexes.items()}


count_a = placements(layout_a, top_a)
count_b = placements(layout_b, top_b)
indexes_a = layer_indexes(layout_a)
indexes_b = layer_indexes(layout_b)
shapes_a = flat_shapes(layout_a, count_a, indexes_a)
shapes_b = flat_shapes(layout_b, count_b, indexes_b)
progress("placements counted")

# ----------------------------------------------------------------------------
# Hierarchical comparison
# ----------------------------------------------------------------------------

# Cells are matched by name. For every pair the comparison reports the own
# shapes of each layer and the instances that stand in one file only;
# instance properties (names from the DEF) are not mask content.
own = {"a": collections.defaultdict(lambda: collections.defaultdict(list)),
       "b": collections.defaultdict(lambda: collections.defaultdict(list))}
unmatched = {"a": collections.defaultdict(list), "b": collections.defaultdict(list)}
one_file_only = {"a": [], "b": []}
compare_faults = []
state = {}


# The comparison turns an exception in a callback into a printed warning
# and carries on, so every callback records its own failure. The callbacks
# are given exactly as many arguments as they declare.
def guarded(function):
    def record(error):
        compare_faults.append(f"{function.__name__}: {error!r}")

    def one(first):
        try:
            function(first)
        except Exception as error:
            record(error)

    def two(first, second):
        try:
            function(first, second)
        except Exception as error:
            record(error)

    def three(first, second, third):
        try:
            function(first, second, third)
        except Exception as error:
            record(error)

    return {1: one, 2: two, 3: three}[function.__code__.co_argcount]


@guarded
def begin_cell(cell_a, cell_b):
    state["cell"] = cell_a.name


@guarded
def begin_layer(info, index_a, index_b):
    state["layer"] = (info.layer, info.datatype)


def shape_recorder(side):
    # The objects handed over last only for the call, so copies are kept.
    def shape_in_one_file(shape, property_id):
        if isinstance(shape, db.Path):
            shape = shape.polygon()
        elif isinstance(shape, db.Box):
            shape = db.Polygon(shape)
        own[side][state["cell"]][state["layer"]].append(shape.dup())
    return guarded(shape_in_one_file)


def instance_recorder(side):
    def instance_in_one_file(instance, property_id):
        unmatched[side][state["cell"]].append(instance.dup())
    return guarded(instance_in_one_file)


def fault_recorder(what):
    def record(first, second):
        compare_faults.append(what)
    return record


difference = db.LayoutDiff()
difference.on_begin_cell = begin_cell
difference.on_begin_layer = begin_layer
difference.on_cell_in_a_only = guarded(lambda cell: one_file_only["a"].append(cell.name))
difference.on_cell_in_b_only = guarded(lambda cell: one_file_only["b"].append(cell.name))
difference.on_dbu_differs = fault_recorder("database units differ")
difference.on_edge_in_a_only = fault_recorder("edge shape in a")
difference.on_edge_in_b_only = fault_recorder("edge shape in b")
difference.on_edge_pair_in_a_only = fault_recorder("edge pair shape in a")
difference.on_edge_pair_in_b_only = fault_recorder("edge pair shape in b")
for side in ("a", "b"):
    for kind in ("polygon", "box", "path", "text"):
        setattr(difference, f"on_{kind}_in_{side}_only", shape_recorder(side))
    setattr(difference, f"on_instance_in_{side}_only", instance_recorder(side))

flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
         | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
         | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.DontSummarizeMissingLayers)
same = difference.compare(layout_a, layout_b, flags)
if compare_faults:
    fail(f"{len(compare_faults)} faults in the comparison, the first: {compare_faults[0]}")
progress(f"hierarchies compared, {'no' if same else 'some'} differences")

changed_cells = sorted(({name for side in ("a", "b") for name, shapes in own[side].items()
                         if any(shapes.values())}
                        | {name for side in ("a", "b") for name, arrays in unmatched[side].items() if arrays})
                       - {args.top})

# ----------------------------------------------------------------------------
# Differences placed in the top cell
# ----------------------------------------------------------------------------

# For each layer, every cell gets the shapes of its own flat contents that
# stand in one file only: its own differing shapes, the flattened contents
# of its unmatched instances, and the differences of its children placed
# through its matched instances. Only those parts are ever flattened.
layouts = {"a": layout_a, "b": layout_b}
indexes = {"a": indexes_a, "b": indexes_b}
flat_cache = {}


def raw_region():
    region = db.Region()
    region.merged_semantics = False
    return region


def flat_contents(side, cell_index, key):
    if (side, cell_index, key) not in flat_cache:
        cell = layouts[side].cell(cell_index)
        index = indexes[side].get(key)
        if index is None or cell.bbox(index).empty():
            contents = None
        else:
            region = raw_region()
            region.insert(cell.begin_shapes_rec(index))
            contents = (region, db.Texts(cell.begin_shapes_rec(index)))
        flat_cache[(side, cell_index, key)] = contents
    return flat_cache[(side, cell_index, key)]


def members(array):
    return [(array.cell_index, transformation) for transformation in array.each_cplx_trans()]


def add_placed(target, source, transformation):
    target[0].insert(source[0].transformed(transformation))
    target[1].insert(source[1].transformed(transformation))


changed_set = set(changed_cells)


def differences(key):
    deltas = {}
    for index in layout_a.each_cell_bottom_up():
        cell = layout_a.cell(index)
        children = [layout_a.cell(child).name for child in cell.each_child_cell()]
        if cell.name not in changed_set and cell.name != args.top and not any(
                child in deltas for child in children):
            continue
        if layout_b.cell(cell.name) is None:
            continue
        delta = {side: (raw_region(), db.Texts()) for side in ("a", "b")}
        for side in ("a", "b"):
            for shape in own[side][cell.name].get(key, []):
                delta[side][1 if isinstance(shape, db.Text) else 0].insert(shape)
            for array in unmatched[side][cell.name]:
                contents = flat_contents(side, array.cell_index, key)
                if contents is not None:
                    for child, transformation in members(array):
                        add_placed(delta[side], contents, transformation)

        # Matched instances carry their cells' differences.
        left_out = collections.Counter((child, str(transformation)) for array in unmatched["a"][cell.name]
                                       for child, transformation in members(array))
        for child in cell.each_child_cell():
            child_delta = deltas.get(layout_a.cell(child).name)
            if child_delta is None:
                continue
            for parent in layout_a.cell(child).each_parent_inst():
                if parent.parent_cell_index() != index:
                    continue
                for member in members(parent.child_inst().cell_inst):
                    if left_out[(member[0], str(member[1]))] > 0:
                        left_out[(member[0], str(member[1]))] -= 1
                        continue
                    for side in ("a", "b"):
                        add_placed(delta[side], child_delta[side], member[1])

        if any(not part.is_empty() for side in ("a", "b") for part in delta[side]):
            deltas[cell.name] = delta
    return deltas.get(args.top)


def texts_in(texts):
    return {text.to_s() for text in texts.each()}


# A placed shape or text of one file stands in it only when the other file
# has no identical one at that place. A layer differs when a text stands
# in one file only or when its merged shapes differ, since that is what
# the mask is made from; where shapes alone differ, as where a via's li1
# pad lies within a cell pin, the layer is merged-identical. Everything is
# taken inside the bounding boxes of the differing parts, since the files
# match everywhere else.
def compare_layer(key):
    delta = differences(key)
    if delta is None:
        return "identical", 0, 0, 0, 0
    window = db.Region()
    for side in ("a", "b"):
        window.insert(delta[side][0])
        window.insert(delta[side][1].extents(1))
    window = window.extents()
    window.merge()
    flat = {}
    for side, top in (("a", top_a), ("b", top_b)):
        index = indexes[side].get(key)
        region, texts = raw_region(), db.Texts()
        if index is not None:
            region.insert(db.RecursiveShapeIterator(layouts[side], top, index, window, False))
            texts.insert(db.Texts(db.RecursiveShapeIterator(layouts[side], top, index, window, False)))
        flat[side] = (region, texts_in(texts))
    texts_a = len(texts_in(delta["a"][1]) - flat["b"][1])
    texts_b = len(texts_in(delta["b"][1]) - flat["a"][1])
    only_a = delta["a"][0].not_in(flat["b"][0]).count() + texts_a
    only_b = delta["b"][0].not_in(flat["a"][0]).count() + texts_b
    merged = {}
    for side in ("a", "b"):
        merged[side] = flat[side][0].dup()
        merged[side].merged_semantics = True
        merged[side] &= window
    area_a = (merged["a"] - merged["b"]).area()
    area_b = (merged["b"] - merged["a"]).area()
    if area_a or area_b or texts_a or texts_b:
        result = "differs"
    elif only_a or only_b:
        result = "merged-identical"
    else:
        result = "identical"
    return result, only_a, only_b, area_a, area_b


# ----------------------------------------------------------------------------
# Layer table
# ----------------------------------------------------------------------------

keys = sorted({key for key in set(shapes_a) | set(shapes_b) if shapes_a.get(key, 0) or shapes_b.get(key, 0)},
              key=lambda key: (map_order.get(key, len(map_order)), key))
empty = len(set(shapes_a) | set(shapes_b)) - len(keys)

line()
line("Only a and only b count the placed shapes and texts of one file that have no identical one at the")
line("same place in the other, and the areas (um2) are those of the merged layer in one file only. A layer")
line("differs when a text or its merged layer differs, and is merged-identical when only its shapes do.")
line()
line(f"{'layer':<22} {'gds':<7} {'set':<6} {'shapes a':>10} {'shapes b':>10} {'only a':>8} {'only b':>8}"
     f" {'area only a':>13} {'area only b':>13}  result")
unknown = []
rows = []
for key in keys:
    name = names.get(key)
    level = name.split(".")[0] if name else None
    if name is None:
        unknown.append(f"{key[0]}/{key[1]} is not in the layer map")
        name, group = "unknown", "base"
    elif level in METAL_LAYERS:
        group = "metal"
    elif level in BASE_LAYERS:
        group = "base"
    else:
        unknown.append(f"{name} ({key[0]}/{key[1]}) is in neither the base nor the metal layers")
        group = "base"
    result, only_a, only_b, area_a, area_b = compare_layer(key)
    rows.append((name, key, group, result))
    gds = f"{key[0]}/{key[1]}"
    line(f"{name:<22} {gds:<7} {group:<6} {shapes_a.get(key, 0):>10,}"
         f" {shapes_b.get(key, 0):>10,} {only_a:>8,} {only_b:>8,} {area_a * dbu * dbu:>13.3f}"
         f" {area_b * dbu * dbu:>13.3f}  {result}")
progress("layers compared")

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------


def instances_by_cell(side, cell):
    tally = collections.Counter(layouts[side].cell(array.cell_index).name for array in unmatched[side][cell])
    ordered = sorted(tally.items(), key=lambda item: (-item[1], item[0]))
    return ", ".join(f"{name} {number}" for name, number in ordered)


line()
line(f"gds layers: cells: {len(count_a)} in a and {len(count_b)} in b, the top included,"
     f" {len(one_file_only['a'])} in a only, {len(one_file_only['b'])} in b only,"
     f" {len(changed_cells)} differing in content besides the top")
for side in ("a", "b"):
    if one_file_only[side]:
        line(f"gds layers: cells in {side} only: {' '.join(sorted(one_file_only[side]))}")
if changed_cells:
    line(f"gds layers: cells differing in content: {' '.join(changed_cells)}")
line(f"gds layers: top cell: {top_a.child_instances():,} instances in a, {top_b.child_instances():,} in b,"
     f" {len(unmatched['a'][args.top]):,} in a only, {len(unmatched['b'][args.top]):,} in b only,"
     f" {sum(len(shapes) for shapes in own['a'][args.top].values()):,} own shapes in a only,"
     f" {sum(len(shapes) for shapes in own['b'][args.top].values()):,} in b only")
for side in ("a", "b"):
    if unmatched[side][args.top]:
        line(f"gds layers: top cell instances in {side} only, by cell: {instances_by_cell(side, args.top)}")

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------


def listed(result):
    found = [f"{name} {key[0]}/{key[1]}" for name, key, group, kind in rows if kind == result]
    return ", ".join(found) or "none"


for text in unknown:
    line(f"gds layers: error: {text}")
line(f"gds layers: differing layers: {listed('differs')}")
line(f"gds layers: merged-identical layers: {listed('merged-identical')}")
if empty:
    line(f"gds layers: {empty} layers of the layer tables hold no shape in either file")
tally = collections.Counter(result for name, key, group, result in rows)
base_differing = [name for name, key, group, result in rows if group == "base" and result == "differs"]
failed = bool(base_differing or unknown)
line(f"gds layers: {len(rows)} layers, {tally['identical']} identical,"
     f" {tally['merged-identical']} merged-identical, {tally['differs']} differing"
     f" ({len(base_differing)} base layers), {len(unknown)} unknown,"
     f" compared in {time.time() - started:.0f} s: {'FAIL' if failed else 'PASS'}")
write_report()
sys.exit(1 if failed else 0)
