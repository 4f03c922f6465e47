# ============================================================================
# gds.py: GDS of a DEF with the kit's cell layouts
# ============================================================================

import argparse
import collections
import os
import re
import sys
import tempfile
import time

import klayout.db as db
import klayout.tl as tl

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

started = time.time()
faults = []


def fail(message):
    sys.exit(f"gds.py: error: {message}")


def report(message):
    print(f"gds.py: {message} ({time.time() - started:.0f} s)", flush=True)


for path in [args.def_file, args.tech] + args.lef + args.gds:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# ----------------------------------------------------------------------------
# DEF contents
# ----------------------------------------------------------------------------

# Routing is counted here, apart from the reader, so that a via or wire
# that the reader drops shows up as a difference.
ROUTE_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_END = {"NEW", ";", "+"}


def count_path(tokens, i, special, wires, vias):
    layer = tokens[i]
    i += 2 if special else 1
    points = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "+" and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
            i += 3
        elif token in PATH_END:
            break
        elif token == "(":
            points += 1
            if points > 1:
                wires[layer] += 1
            i = tokens.index(")", i) + 1
        elif token == "RECT":
            wires[layer] += 1
            i = tokens.index(")", i) + 1
        elif token == "VIRTUAL":
            points = 1
            i = tokens.index(")", i) + 1
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            i += 2
        elif token == "TAPER":
            i += 1
        else:
            repeat = 1
            if tokens[i + 1 : i + 2] == ["DO"]:
                repeat = int(tokens[i + 2]) * int(tokens[i + 4])
                i += 7
            vias[token] += repeat
            i += 1
    return i


def count_net(tokens, special, wires, vias):
    i = 0
    while i < len(tokens) - 1:
        if tokens[i] == "+" and tokens[i + 1] in ROUTE_START:
            i = count_path(tokens, i + 2, special, wires, vias)
        elif tokens[i] == "NEW":
            i = count_path(tokens, i + 1, special, wires, vias)
        elif special and tokens[i] == "+" and tokens[i + 1] in ("RECT", "POLYGON"):
            wires[tokens[i + 2]] += 1
            i += 3
        else:
            i += 1


design = None
components = collections.Counter()
pins = set()
wires = collections.Counter()
vias = collections.Counter()
section = None
statement = []
with open(args.def_file) as text:
    for line in text:
        tokens = line.split()
        if not tokens:
            continue
        if section is None:
            if tokens[0] == "DESIGN":
                design = tokens[1]
            elif tokens[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = tokens[0]
            continue
        if tokens[:2] == ["END", section]:
            section = None
        elif section == "COMPONENTS" and tokens[0] == "-":
            components[tokens[2]] += 1
        elif section == "PINS" and tokens[0] == "-":
            pins.add(tokens[1].replace("\\", ""))
        elif section in ("NETS", "SPECIALNETS"):
            statement += tokens
            if tokens[-1] == ";":
                count_net(statement, section == "SPECIALNETS", wires, vias)
                statement = []

if design is None:
    fail(f"{args.def_file} names no design")
report(f"DEF {design}: {sum(components.values())} components of "
       f"{len(components)} cells, {len(pins)} pins, {sum(vias.values())} vias, "
       f"{sum(wires.values())} wires")

# Cell sizes from the LEFs
sizes = {}
for path in args.lef:
    macro = None
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(MACRO|SIZE)\s+(\S+)(?:\s+BY\s+(\S+))?", line)
            if match and match[1] == "MACRO":
                macro = match[2]
            elif match and macro:
                sizes[macro] = (float(match[2]), float(match[3]))
                macro = None

# ----------------------------------------------------------------------------
# Reading the DEF
# ----------------------------------------------------------------------------

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config

# The technology's LEF paths count from the DEF's folder, and a DEF read
# from elsewhere loses its vias with a warning only: name every LEF by its
# absolute path, and read none beside the DEF.
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Cells come in empty and take the kit's layouts below.
config.macro_resolution_mode = 2

# Metal fill goes to the kit's fill layers, not to the metal's own number.
fill_layers = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
config.layer_map = db.LayerMap.from_string(
    config.layer_map.to_string() + "\n"
    + "\n".join(f"{name}.FILL : {number}/28" for name, number in fill_layers.items()))

# The reader prints its warnings on standard output, so that is caught and
# every warning fails the run.
tl.Logger.set_verbosity(0)
layout = db.Layout()
with tempfile.TemporaryFile("w+") as caught:
    sys.stdout.flush()
    saved = os.dup(1)
    os.dup2(caught.fileno(), 1)
    try:
        layout.read(args.def_file, options)
    finally:
        sys.stdout.flush()
        os.dup2(saved, 1)
        os.close(saved)
    caught.seek(0)
    messages = caught.read().splitlines()
for message in messages[:20]:
    print(message)
warnings = [message for message in messages if re.search("warning|error", message, re.I)]
if warnings:
    faults.append(f"{len(warnings)} warnings of the DEF reader, the first: {warnings[0]}")

top = layout.cell(design)
if top is None:
    fail(f"no top cell {design} after reading {args.def_file}")

# Placement blockages and regions are no mask layers, and the reader gives
# them numbers of its own choice, so they are dropped by name. Any other
# layer outside the layer map is a fault.
mapped = set(re.findall(r"(\d+)/(\d+)", config.layer_map.to_string()))
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.name in (config.placement_blockage_layer, config.region_layer):
        layout.delete_layer(index)
    elif (str(info.layer), str(info.datatype)) not in mapped:
        faults.append(f"layer {info} is not in the layer map")
report(f"DEF read, {len(messages)} reader messages")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# A layout whose cell names meet a via or the top would be merged into
# them, so names are compared before any layout is read into the design.
owned = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
sources = {}
for path in args.gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in owned:
            fail(f"cell {cell.name} of {path} is also in the DEF's own cells")
        if cell.name in sources:
            fail(f"cell {cell.name} is in both {sources[cell.name]} and {path}")
        sources[cell.name] = path
    layout.read(path)

missing = sorted(name for name in components if name not in sources)
if missing:
    faults.append(f"no layout for {len(missing)} cells: {' '.join(missing)}")

# The boundary, where a cell has one (235/4 or 236/0 in this kit), must
# match the LEF's size, so that the layout sits where the LEF's abstract did.
boundaries = [layout.find_layer(235, 4), layout.find_layer(236, 0)]
bounded = 0
for name in sorted(set(components) - set(missing)):
    cell = layout.cell(name)
    if cell.is_ghost_cell() or cell.bbox().empty():
        faults.append(f"cell {name} is still empty")
        continue
    if name not in sizes:
        faults.append(f"cell {name} has no size in the LEFs")
        continue
    for index in boundaries:
        box = cell.dbbox_per_layer(index) if index is not None else db.DBox()
        if box.empty():
            continue
        bounded += 1
        if box != db.DBox(0, 0, *sizes[name]):
            faults.append(f"cell {name}: boundary {box} against LEF size {sizes[name]}")
        break

# Unused cells of the libraries leave the layout.
unused = [cell.cell_index() for cell in layout.top_cells() if cell.name != design]
layout.prune_cells(unused, -1)
report(f"{len(args.gds)} layouts merged, {bounded} cell boundaries matched to the LEFs")

# ----------------------------------------------------------------------------
# Instances and routing against the DEF
# ----------------------------------------------------------------------------

instances = collections.Counter()
for instance in top.each_inst():
    instances[instance.cell.name] += instance.size()

# Vias are cells of their own, named after the DEF's via with a prefix.
expected = collections.Counter(components)
for name, count in vias.items():
    expected[config.via_cellname_prefix + name] += count
for name in sorted(set(expected) | set(instances)):
    if instances[name] != expected[name]:
        faults.append(f"{name}: {instances[name]} placed in the GDS against "
                      f"{expected[name]} in the DEF")

# Each wire piece and patch of the DEF is one shape on its drawing layer.
drawn = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name.endswith(".drawing"):
        drawn[info.name[: -len(".drawing")]] = top.shapes(index).size()
for layer in sorted(set(wires) | set(drawn)):
    if drawn.get(layer, 0) != wires[layer]:
        faults.append(f"{layer}: {drawn.get(layer, 0)} wire shapes in the GDS against "
                      f"{wires[layer]} in the DEF")
report(f"{sum(instances.values())} instances and {sum(drawn.values())} wire shapes checked")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pin shapes are copied from datatype 16 to the drawing layer (20), so that
# wires at the next level meet them and the DRC deck sees their metal, and
# labels from datatype 5 to 16, where Magic takes a label for a port.
pin_layers = []
label_layers = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name.endswith(".pin"):
        pin_layers.append((index, info))
    elif info.name.endswith(".label"):
        label_layers.append((index, info))

for index, info in pin_layers:
    drawing = layout.layer(info.layer, 20, info.name.replace(".pin", ".drawing"))
    top.shapes(drawing).insert(top.shapes(index))

labels = set()
for index, info in label_layers:
    texts = top.shapes(index)
    top.shapes(layout.layer(info.layer, 16, info.name.replace(".label", ".pin"))).insert(texts)
    labels |= {shape.text_string for shape in texts.each() if shape.is_text()}

unlabelled = sorted(pins - labels)
if unlabelled:
    faults.append(f"{len(unlabelled)} pins without a label: {' '.join(unlabelled[:20])}")

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if faults:
    for fault in faults:
        print(f"gds.py: error: {fault}", file=sys.stderr)
    sys.exit(f"gds.py: {len(faults)} faults, no GDS written")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
layout.write(args.output + ".part", save)
os.replace(args.output + ".part", args.output)
report(f"wrote {args.output}, top cell {design}, {len(labels)} pin labels")
