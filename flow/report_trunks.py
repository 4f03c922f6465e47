# ============================================================================
# report_trunks.py: clock trunk nets by layer, width, load and transition
# ============================================================================

import argparse
import os
import re
import sys
import traceback

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_folder = f"{flow_home}/platforms/sky130hd/lef"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/jd_engine/6_final.def")
parser.add_argument("--lef", default=f"{lef_folder}/sky130_fd_sc_hd.tlef")
parser.add_argument("--cell-lef", action="append",
                    help="cell and macro views, for pin directions")
parser.add_argument("--loads", default="build/jd_engine/reports/6_final_trunk_loads.txt",
                    help="loads and transitions of flow/report_trunk_loads.tcl, on both extractions")
parser.add_argument("--liberty", default="build/grade/sky130_fd_sc_hd__ss_100C_1v60.lib",
                    help="slow-corner cell Liberty, for the load budgets of other drivers")
parser.add_argument("--out", default="build/jd_engine/reports/6_final_trunks.txt")
parser.add_argument("--ports", nargs="+", default=["clk", "reg_clk"])
parser.add_argument("--access", type=float, default=10.0,
                    help="pin access wire allowed per pin, um")
parser.add_argument("--layers-only", action="store_true",
                    help="print the trunk nets that fail on layers or width, for the flow's repair, "
                         "and write no report")
args = parser.parse_args()
if not args.cell_lef:
    args.cell_lef = [f"{lef_folder}/sky130_fd_sc_hd_merged.lef",
                     "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]

UPPER = ("met4", "met5")
FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?df|sdf|dl[xr][tb])")
GATE = re.compile(r"sdlclkp|dlclkp")
SRAM = re.compile(r"sky130_sram_")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

# Clock transition limit at ss, 1.60 V, 100 C
TRANSITION_LIMIT = 0.40

# Sizing targets of the flow at ss: load budgets and stage transition
SLEW_TARGET = 0.35
CELL_BUDGETS = {"sky130_fd_sc_hd__clkinv_16": 0.30, "sky130_fd_sc_hd__clkbuf_16": 0.20}
RULE_INPUT = 0.35
RULE_OUTPUT = 0.32

# The driving cell of a clock port stands outside the block, and the
# specification budgets the stage at the pin by its delay into the root,
# not by the 0.32 ns target of the tree's own cells. Its budget is the load
# at which it reaches the 0.35 ns stage transition at the input transition
# that the constraints give it (none, so the table's first row).
PORT_INPUT = 0.0
PORT_OUTPUT = SLEW_TARGET
PORT_BUDGETS = {}

TERMS = ("layers", "width", "transition", "figures")


class Unrunnable(Exception):
    pass


def fail(message):
    raise Unrunnable(message)


def tokens_of(line):
    return re.findall(r'"[^"]*"|\S+', line.split("#", 1)[0])


def number(token, where):
    try:
        return float(token)
    except ValueError:
        fail(f"{where}: '{token}' is not a number")


# ----------------------------------------------------------------------------
# Technology and cell views
# ----------------------------------------------------------------------------

def read_technology(path):
    tokens = []
    with open(path) as lef:
        for line in lef:
            tokens += tokens_of(line)

    layers = {}
    order = []
    vias = {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "LAYER", "VIA", "VIARULE",
                    "SITE", "NONDEFAULTRULE", "MACRO", "ARRAY"):
            name = word if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else tokens[index + 1]
            end = index + 1
            while end + 1 < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            if end + 1 >= len(tokens):
                fail(f"{path}: {word} {name} has no END")
            statements = [[]]
            for token in tokens[index + 2:end]:
                if token == ";":
                    statements.append([])
                else:
                    statements[-1].append(token)
            if word == "LAYER":
                layers[name] = layer_rules(name, statements)
                order.append(name)
            elif word == "VIA":
                vias[name] = [s[s.index("LAYER") + 1] for s in statements if "LAYER" in s[:-1]]
            index = end + 2
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1

    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    for layer in UPPER:
        if layer not in routing:
            fail(f"{path}: no routing layer {layer}")
    return routing, {name: layers[name] for name in routing}, vias


def layer_rules(name, statements):
    rules = {"type": None, "width": None, "spacing": None}
    spacings = []
    for statement in statements:
        if not statement:
            continue
        if statement[0] == "TYPE":
            rules["type"] = statement[1]
        elif statement[0] == "WIDTH" and len(statement) == 2:
            rules["width"] = number(statement[1], f"layer {name}")
        elif statement[0] == "SPACING":
            spacings.append(number(statement[1], f"layer {name}"))
        elif statement[0] == "SPACINGTABLE" and "WIDTH" in statement:
            row = statement[statement.index("WIDTH") + 2:]
            if row[:1] == ["PRLENGTH"]:
                row = row[2:]
            spacings.append(number(row[0], f"layer {name} spacing table"))
    if spacings:
        rules["spacing"] = min(spacings)
    if rules["type"] == "ROUTING" and (rules["width"] is None or rules["spacing"] is None):
        fail(f"layer {name}: no default width or spacing in the technology view")
    return rules


def read_pin_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no cell view {path}")
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = tokens_of(line)
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and words[1] == pin:
                    pin = None
                elif words[0] == "END" and words[1] == macro:
                    macro = None
    return directions


# ----------------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\\\n|[^\s(){}:;,"]+')


def liberty_groups(text, where):
    # Nested groups as (type, arguments, attributes, groups). Simple and
    # complex attributes both land in attributes, a complex one as a list.
    tokens = [t for t in LIBERTY_TOKEN.findall(text) if not t.startswith("\\")]
    index = 0

    def group_body():
        nonlocal index
        attributes, groups = {}, []
        while index < len(tokens) and tokens[index] != "}":
            name = tokens[index]
            index += 1
            if index >= len(tokens):
                break
            if tokens[index] == ":":
                end = tokens.index(";", index)
                attributes[name] = " ".join(tokens[index + 1:end]).strip('"')
                index = end + 1
            elif tokens[index] == "(":
                end = tokens.index(")", index)
                arguments = [t.strip('"') for t in tokens[index + 1:end] if t != ","]
                index = end + 1
                if index < len(tokens) and tokens[index] == "{":
                    index += 1
                    inner_attributes, inner_groups = group_body()
                    if index >= len(tokens):
                        fail(f"{where}: group {name} has no closing brace")
                    index += 1
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    attributes[name] = arguments
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
            else:
                fail(f"{where}: unparsed '{name} {tokens[index]}'")
        return attributes, groups

    try:
        return group_body()
    except ValueError:
        fail(f"{where}: statement without its end")


def liberty_block(text, kind, name, where):
    match = re.search(rf'\b{kind}\s*\(\s*"?{re.escape(name)}"?\s*\)\s*{{', text)
    if not match:
        return None
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    fail(f"{where}: {kind} {name} has no closing brace")


def numbers_of(values, where):
    return [[number(item, where) for item in row.split(",")] for row in values]


def interpolate(points, values, x):
    # Linear between the two nearest points, extended past the ends, as the
    # timer reads a table.
    if len(points) == 1:
        return values[0]
    upper = 1
    while upper < len(points) - 1 and points[upper] < x:
        upper += 1
    x0, x1 = points[upper - 1], points[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def load_at_transition(table, templates, where, rule_input=RULE_INPUT, rule_output=RULE_OUTPUT):
    template = templates.get(table[1][0]) if table[1] else None
    if template is None:
        fail(f"{where}: table template {table[1]} not found")
    attributes = table[2]
    variables = [template.get("variable_1"), template.get("variable_2")]
    first = numbers_of(attributes.get("index_1", template.get("index_1", [])), where)[0]
    second = numbers_of(attributes.get("index_2", template.get("index_2", [])), where)[0]
    values = numbers_of(attributes.get("values", []), where)
    if variables == ["input_net_transition", "total_output_net_capacitance"]:
        slews, loads = first, second
        rows = values
    elif variables == ["total_output_net_capacitance", "input_net_transition"]:
        slews, loads = second, first
        rows = [list(column) for column in zip(*values)]
    else:
        fail(f"{where}: table on {variables} is not read")
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        fail(f"{where}: table size does not match its indices")

    # Transition against load at the rule's input slew, then the load at
    # which it reaches the rule's output transition
    curve = [interpolate(slews, [row[column] for row in rows], max(rule_input, slews[0]))
             for column in range(len(loads))]
    if curve[0] >= rule_output:
        return 0.0
    for column in range(1, len(loads)):
        if curve[column] >= rule_output or column == len(loads) - 1:
            x0, x1 = loads[column - 1], loads[column]
            y0, y1 = curve[column - 1], curve[column]
            if y1 <= y0:
                fail(f"{where}: transition does not grow with load")
            return x0 + (x1 - x0) * (rule_output - y0) / (y1 - y0)


def derived_budgets(path, cells, rule_input=RULE_INPUT, rule_output=RULE_OUTPUT):
    # Load of each cell at which its slowest output transition at ss, any arc
    # and either edge, reaches 0.32 ns at 0.35 ns input
    if not os.path.isfile(path):
        fail(f"no Liberty file {path}")
    with open(path, errors="strict") as liberty:
        text = liberty.read()
    if not re.search(r'time_unit\s*:\s*"1ns"', text) or \
       not re.search(r'capacitive_load_unit\s*\(\s*1(\.0*)?\s*,\s*"?pf"?\s*\)', text):
        fail(f"{path}: units are not ns and pF")
    header = text[:text.find("cell (")]
    templates = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*"?([^")\s]+)"?\s*\)\s*{([^}]*)}', header):
        attributes, _ = liberty_groups(match.group(2), f"{path} template {match.group(1)}")
        templates[match.group(1)] = attributes
    budgets = {}
    for cell in cells:
        where = f"{path} cell {cell}"
        block = liberty_block(text, "cell", cell, where)
        if block is None:
            fail(f"{path}: no cell {cell}")
        _, groups = liberty_groups(block, where)
        bounds = []
        for kind, _, attributes, pin_groups in groups:
            if kind != "pin" or attributes.get("direction") != "output":
                continue
            for timing in (g for g in pin_groups if g[0] == "timing"):
                for table in (g for g in timing[3] if g[0] in ("rise_transition", "fall_transition")):
                    bounds.append(load_at_transition(table, templates, where, rule_input, rule_output))
        if not bounds:
            fail(f"{where}: no output transition table")
        budgets[cell] = min(bounds)
    return budgets


# ----------------------------------------------------------------------------
# Extracted loads
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_loads(path):
    # clock net driver cell loads, then total_pF wire_pF driver_ns load_ns
    # on sign-off's parasitics and again on the layout tool's
    if not os.path.isfile(path):
        fail(f"no loads file {path}")
    figures = {}
    try:
        with open(path, errors="strict") as loads:
            lines = loads.readlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    for line_number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{path} line {line_number}"
        fields = text.split()
        if len(fields) != 13:
            fail(f"{where}: unparsed line '{text[:80]}'")
        clock, net, driver, cell, count = fields[:5]
        if not re.fullmatch(r"\d+", count):
            fail(f"{where}: load count '{count}' is not a number")
        values = [number(field, where) for field in fields[5:]]
        total, wire, driver_slew, load_slew, layout_total, layout_wire, layout_driver, layout_load = values
        if min(values) < 0 or wire > total or layout_wire > layout_total:
            fail(f"{where}: figures out of range '{text[:80]}'")
        if plain(net) in figures:
            fail(f"{where}: net {net} given twice")
        if cell == "none":
            fail(f"{where}: the driver of net {net} has no cell")
        figures[plain(net)] = {"clock": clock, "driver": driver, "cell": cell, "loads": int(count),
                               "total": total, "wire": wire, "driver_slew": driver_slew,
                               "load_slew": load_slew, "layout_total": layout_total,
                               "layout_slew": max(layout_driver, layout_load)}
    if not figures:
        fail(f"{path}: no net")
    return figures


# ----------------------------------------------------------------------------
# DEF statements
# ----------------------------------------------------------------------------

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
            "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT"}


def statements(handle, offset=0, line_number=0):
    # Yields (section, tokens, line, byte offset of that line) for each
    # statement. The file is read as bytes, so that a net can be sought again
    # by its offset.
    handle.seek(offset)
    section = None
    tokens = []
    first_line = start = 0
    position = offset
    for raw in handle:
        line_number += 1
        here = position
        position += len(raw)
        line = raw.decode("utf-8")
        if line.lstrip().startswith("#"):
            continue
        words = tokens_of(line) if '"' in line else line.split()
        if not tokens and words[:1] == ["END"] and len(words) == 2:
            section = None
            continue
        for word in words:
            if not tokens:
                first_line, start = line_number, here
            if word != ";":
                tokens.append(word)
                continue
            if section is None and tokens and tokens[0] in SECTIONS:
                section = tokens[0]
            elif tokens:
                yield section, tokens, first_line, start
            tokens = []
    if tokens:
        fail(f"statement from line {first_line} has no closing ';'")


def parse_rule(tokens, where):
    name = tokens[1]
    layers = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            fail(f"{where}: unexpected '{tokens[index]}' in rule {name}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "HARDSPACING":
            continue
        if keyword == "LAYER":
            layer = tokens[index]
            values = {}
            index += 1
            while index < len(tokens) and tokens[index] != "+":
                values[tokens[index]] = number(tokens[index + 1], where)
                index += 2
            layers[layer] = values
        elif keyword in ("VIA", "VIARULE", "MINCUTS", "PROPERTY"):
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            fail(f"{where}: unknown '+ {keyword}' in rule {name}")
    return name, layers


def parse_connections(tokens, where):
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "MUSTJOIN":
            index += 1
        if tokens[index] != "(":
            fail(f"{where}: unexpected '{tokens[index]}' in the pins of net {tokens[1]}")
        close = tokens.index(")", index)
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    return connections, index


# ----------------------------------------------------------------------------
# First pass: rules, vias, cells, pins and connections
# ----------------------------------------------------------------------------

routing_layers, layer_defaults, via_layers = None, None, None


def first_pass(handle, directions):
    design = {"units": None, "rules": {}, "vias": {}, "cells": {}, "ports": {},
              "nets": {}, "offsets": {}, "outputs": {}}
    saw_rules = False
    for section, tokens, line, offset in statements(handle):
        where = f"line {line}"
        if section is None:
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = number(tokens[3], where)
            continue
        if section not in ("NONDEFAULTRULES", "VIAS", "COMPONENTS", "PINS", "NETS"):
            continue
        if tokens[0] != "-":
            fail(f"{where}: unparsed statement in {section}: {' '.join(tokens[:6])}")
        if section == "NONDEFAULTRULES":
            saw_rules = True
            name, layers = parse_rule(tokens, where)
            design["rules"][name] = layers
        elif section == "VIAS":
            found = [layer for layer in routing_layers if layer in tokens]
            if not found:
                fail(f"{where}: via {tokens[1]} names no routing layer")
            design["vias"][tokens[1]] = found
        elif section == "COMPONENTS":
            design["cells"][tokens[1]] = tokens[2]
        elif section == "PINS":
            if "NET" not in tokens:
                fail(f"{where}: pin {tokens[1]} names no net")
            design["ports"][tokens[1]] = tokens[tokens.index("NET") + 1]
        elif section == "NETS":
            net = tokens[1]
            connections, _ = parse_connections(tokens, where)
            design["nets"][net] = connections
            design["offsets"][net] = (offset, line - 1)
            for instance, pin in connections:
                master = design["cells"].get(instance)
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    design["outputs"].setdefault(instance, []).append((pin, net))
    if design["units"] is None:
        fail("no UNITS DISTANCE MICRONS line")
    if not design["nets"]:
        fail("no NETS section")
    if not saw_rules:
        fail("no NONDEFAULTRULES section, so no trunk rule")
    return design


# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

def sram_pins_only(net, design, directions):
    loads = [(instance, pin) for instance, pin in design["nets"].get(net, [])
             if instance != "PIN" and directions.get(design["cells"].get(instance), {}).get(pin) != "OUTPUT"]
    return bool(loads) and all(SRAM.search(design["cells"].get(instance, "")) for instance, _ in loads)


def clock_network(port, design, directions):
    if port not in design["ports"]:
        fail(f"no clock port {port}")
    start = design["ports"][port]
    if start not in design["nets"]:
        fail(f"port {port} names net {start}, which the NETS section lacks")
    queue = [start]
    seen = {start}
    network = []
    while queue:
        net = queue.pop(0)
        kind = "trunk"
        driver = None
        loads = 0
        for instance, pin in design["nets"][net]:
            if instance == "PIN":
                if pin == port:
                    driver = f"port {pin}"
                else:
                    loads += 1
                continue
            master = design["cells"].get(instance)
            if master not in directions:
                fail(f"cell {instance} ({master}) on clock net {net} has no view")
            if directions[master].get(pin) == "OUTPUT":
                driver = f"{instance} ({master})"
                continue
            loads += 1
            following = []
            if SRAM.search(master):
                kind = "leaf"
            elif GATE.search(master):
                following = [out for name, out in design["outputs"].get(instance, []) if name == "GCLK"]
                # An SRAM port's gate stands below the leaf buffer of its pin.
                if following and all(sram_pins_only(out, design, directions) for out in following):
                    kind = "leaf"
            elif FLOP.search(master):
                kind = "leaf"
            else:
                following = [out for name, out in design["outputs"].get(instance, [])]
            for next_net in following:
                if next_net not in seen:
                    seen.add(next_net)
                    queue.append(next_net)
        network.append({"clock": port, "net": net, "kind": kind,
                        "driver": driver or "none", "loads": loads,
                        "pins": len(design["nets"][net])})
    return network


# ----------------------------------------------------------------------------
# Second pass: routing of the clock nets
# ----------------------------------------------------------------------------

def other_layer(via, layer, design):
    layers = design["vias"].get(via) or [name for name in via_layers.get(via, [])
                                         if name in layer_defaults]
    if len(layers) != 2:
        return None
    return layers[1] if layer == layers[0] else layers[0]


def read_routing(handle, entry, design):
    offset, line = design["offsets"][entry["net"]]
    for section, tokens, line, _ in statements(handle, offset, line):
        if tokens[:2] == ["-", entry["net"]]:
            break
    else:
        fail(f"net {entry['net']} is not found again at line {line}")
    where = f"net {entry['net']} (line {line})"
    units = design["units"]
    _, index = parse_connections(tokens, where)
    rule = None
    segments = []
    routed = False
    while index < len(tokens):
        if tokens[index] != "+":
            fail(f"{where}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "NONDEFAULTRULE":
            rule = tokens[index]
            index += 1
        elif keyword in ("USE", "SOURCE", "PATTERN", "WEIGHT", "XTALK", "ESTCAP",
                         "FREQUENCY", "ORIGINAL", "SHIELDNET", "FIXEDBUMP"):
            index += 1
        elif keyword == "PROPERTY":
            index += 3
        elif keyword in ROUTING:
            routed = True
            index = read_wires(tokens, index, where, units, design, segments)
        else:
            fail(f"{where}: unknown '+ {keyword}'")
    if not routed or not segments:
        fail(f"{where}: no routed wire")
    return rule, segments


def read_wires(tokens, index, where, units, design, segments):
    layer = None
    taper = False
    previous = None
    expect_layer = True
    while index < len(tokens):
        token = tokens[index]
        if expect_layer:
            if token not in layer_defaults:
                fail(f"{where}: '{token}' is not a routing layer")
            layer, taper, previous, expect_layer = token, False, None, False
            index += 1
            continue
        if token == "NEW":
            expect_layer = True
            index += 1
        elif token == "TAPER":
            taper = True
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            taper = taper or token == "TAPERRULE"
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            if previous is None and "*" in (x, y):
                fail(f"{where}: first point has '*'")
            point = (previous[0] if x == "*" else number(x, where) / units,
                     previous[1] if y == "*" else number(y, where) / units)
            if previous is not None and point != previous:
                segments.append((layer, taper, previous, point))
            previous = point
            index = close + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            previous = (number(tokens[index + 2], where) / units,
                        number(tokens[index + 3], where) / units)
            index = close + 1
        elif token == "+":
            return index
        elif token in design["vias"] or token in via_layers:
            next_layer = other_layer(token, layer, design)
            if next_layer is None:
                fail(f"{where}: via {token} joins no two routing layers")
            layer = next_layer
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
            if index < len(tokens) and tokens[index] == "DO":
                index += 6
        elif re.fullmatch(r"\d+", token) and tokens[index - 1] in layer_defaults:
            fail(f"{where}: explicit wire width {token} is not read by this report")
        else:
            fail(f"{where}: unparsed '{token}'")
    return index


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

def length(segment):
    _, _, (x1, y1), (x2, y2) = segment
    return abs(x2 - x1) + abs(y2 - y1)


def touches(point, segment):
    _, _, (x1, y1), (x2, y2) = segment
    return (min(x1, x2) <= point[0] <= max(x1, x2) and
            min(y1, y2) <= point[1] <= max(y1, y2))


def access_runs(access):
    # Access wires that touch form one run, whatever their layer, so that a
    # stub climbing met1, met2 and met3 is judged as a whole. Each run is
    # given as its wire below met4 and its default-width wire on met4/met5.
    group = list(range(len(access)))

    def root(item):
        while group[item] != item:
            group[item] = group[group[item]]
            item = group[item]
        return item

    for first in range(len(access)):
        for second in range(first + 1, len(access)):
            a, b = access[first], access[second]
            if any(touches(point, b) for point in a[2:]) or any(touches(point, a) for point in b[2:]):
                group[root(first)] = root(second)
    runs = {}
    for item, segment in enumerate(access):
        lower, taper = runs.get(root(item), (0.0, 0.0))
        if segment[0] in UPPER:
            taper += length(segment)
        else:
            lower += length(segment)
        runs[root(item)] = (lower, taper)
    return list(runs.values())


def judge(entry, rule, segments, design):
    entry["rule"] = rule or "none"
    entry["by_layer"] = {layer: 0.0 for layer in routing_layers}
    for segment in segments:
        entry["by_layer"][segment[0]] += length(segment)
    total = sum(entry["by_layer"].values())
    upper = sum(entry["by_layer"][layer] for layer in UPPER)
    entry["share"] = 100.0 * upper / total if total else 0.0
    if entry["kind"] != "trunk":
        return

    layers, width = [], []
    if rule is None:
        width.append("no rule")
    elif rule not in design["rules"]:
        fail(f"net {entry['net']} names rule {rule}, which NONDEFAULTRULES lacks")
    else:
        for layer in UPPER:
            values = design["rules"][rule].get(layer, {})
            default = layer_defaults[layer]
            rule_width, spacing = values.get("WIDTH"), values.get("SPACING")
            if rule_width is None or rule_width / design["units"] < 2 * default["width"] - 1e-6:
                width.append(f"{layer} width")
            if spacing is None or spacing / design["units"] < 2 * default["spacing"] - 1e-6:
                width.append(f"{layer} spacing")

    # Default-width wire on met4 or met5 (TAPER) counts as pin access too.
    # A run or a net over the allowance fails on the kind of wire that
    # exceeds it alone, and on both kinds where only their sum does.
    access = [s for s in segments if s[0] not in UPPER or s[1]]
    runs = access_runs(access)
    entry["access"] = sum(lower + taper for lower, taper in runs)
    entry["taper"] = sum(taper for _, taper in runs)
    lower_total = entry["access"] - entry["taper"]
    if upper <= 0:
        layers.append("no wire on met4/met5")
    elif upper - entry["taper"] <= 0:
        width.append("no wire on met4/met5 at the rule")
    for lower, taper in runs:
        if lower + taper > args.access + 1e-6:
            fault = f"access run of {lower + taper:.1f} um"
            if lower > args.access + 1e-6 or taper <= args.access + 1e-6:
                layers.append(f"{fault}, {lower:.1f} um below met4")
            if taper > args.access + 1e-6 or lower <= args.access + 1e-6:
                width.append(f"{fault}, {taper:.1f} um taper")
    allowance = args.access * entry["pins"] + 1e-6
    if entry["access"] > allowance:
        fault = f"access of {entry['access']:.1f} um for {entry['pins']} pins"
        if lower_total > allowance or entry["taper"] <= allowance:
            layers.append(f"{fault}, {lower_total:.1f} um below met4")
        if entry["taper"] > allowance or lower_total <= allowance:
            width.append(f"{fault}, {entry['taper']:.1f} um taper")

    entry["failed"] = [term for term, faults in (("layers", layers), ("width", width)) if faults]
    entry["faults"] = layers + width
    if entry["taper"]:
        entry["faults"].append(f"note: {entry['taper']:.1f} um taper on met4/met5")


def judge_load(entry, figures, budgets, port_budgets):
    entry["figures"] = None
    entry["over"] = []
    if plain(entry["net"]) not in figures:
        entry["failed"].append("figures")
        entry["faults"].insert(0, "no load figures")
        return
    given = figures[plain(entry["net"])]
    driver = f"port:{entry['driver'][5:]}" if entry["driver"].startswith("port ") else \
             entry["driver"].split(" ")[0]
    if given["clock"] != entry["clock"] or given["driver"] != driver or given["loads"] != entry["loads"]:
        entry["failed"].append("figures")
        entry["faults"].insert(0, f"loads file gives {given['clock']}, {given['driver']}, "
                                  f"{given['loads']} loads")
        return
    entry["figures"] = given
    entry["budget"] = port_budgets[given["cell"]] if driver.startswith("port:") else budgets[given["cell"]]
    entry["slew"] = max(given["driver_slew"], given["load_slew"])
    entry["load_difference"] = given["total"] - given["layout_total"]
    entry["slew_difference"] = entry["slew"] - given["layout_slew"]
    faults = []
    if entry["slew"] > TRANSITION_LIMIT + 1e-9:
        entry["failed"].append("transition")
        faults.append(f"transition {entry['slew']:.3f} ns over {TRANSITION_LIMIT:.2f}")
    if given["total"] > entry["budget"] + 1e-9:
        entry["over"].append("load")
        faults.append(f"note: load {given['total']:.3f} pF over its budget {entry['budget']:.3f}")
    if entry["slew"] > SLEW_TARGET + 1e-9:
        entry["over"].append("slew")
        faults.append(f"note: transition {entry['slew']:.3f} ns over the {SLEW_TARGET:.2f} ns target")
    entry["faults"][:0] = [fault for fault in faults if not fault.startswith("note")]
    entry["faults"] += [fault for fault in faults if fault.startswith("note")]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def write_report(networks, design, budgets, derived, strays):
    trunks = [entry for entry in networks if entry["kind"] == "trunk"]
    leaves = [entry for entry in networks if entry["kind"] == "leaf"]
    failing = [entry for entry in trunks if entry["failed"]]
    lines = []
    out = lines.append

    out(f"Clock trunk nets of {args.def_file}")
    out(f"Technology view {args.lef}")
    out(f"Loads and transitions from {args.loads}")
    out(f"Load budgets of other drivers from {args.liberty}")
    out("")
    out("A trunk net fails on three terms. Layers: wire on a layer other than met4 and met5")
    out("beyond its pin access. Width: a rule of less than twice the default width and")
    out("spacing on met4 and met5, no rule, or default-width wire on met4 and met5 beyond its")
    out("pin access. Transition: a worst transition at ss, rise or fall, at its driver or at")
    out(f"any load pin, over {TRANSITION_LIMIT:.2f} ns. Pin access is wire below met4 or at default width")
    out(f"on met4 and met5 (TAPER), in runs of at most {args.access:g} um and {args.access:g} um per pin of the net")
    out("in all. A run or net over that fails on the kind of wire that exceeds it alone, and")
    out("on both where only their sum does. Vias are not counted. A net without figures in")
    out("the loads file fails on figures.")
    fixed = " and ".join(f"{budget:.2f} pF behind a {cell.split('__')[-1]}"
                         for cell, budget in CELL_BUDGETS.items())
    out("")
    out("The load budget of the driver and the stage transition of "
        f"{SLEW_TARGET:.2f} ns are sizing targets.")
    out("A net over them is counted and marked in the column over, and does not fail. The")
    out(f"budgets are {fixed}. Any other driver gets the")
    out("load at which its slowest output transition table at ss (any arc, rise or fall)")
    out(f"reaches {RULE_OUTPUT:.2f} ns at {RULE_INPUT:.2f} ns input. The driving cell of a clock port, outside the")
    out(f"block, gets the load at which it reaches {PORT_OUTPUT:.2f} ns at the input transition of the")
    out("constraints (none).")
    out("")
    out("Loads and transitions are taken on sign-off's parasitics at the max RC corner. The")
    out("column upper gives the share of the net's wire on met4 and met5, access the length")
    out("of its pin access wire, load its capacitance with pins, wire the wire's part of it,")
    out("and drv and pin the worst transition at the driver and at any load pin. The columns")
    out("dload and dslew give the net's load and worst transition on sign-off's parasitics")
    out("less those on the layout tool's own extraction. FAIL names the terms that failed.")
    out("")

    out("Rules (width/spacing, um)")
    out(f"  {'rule':<14}" + "".join(f"{layer:>14}" for layer in routing_layers))
    defaults = "".join(f"{d['width']:>7.2f}/{d['spacing']:<6.2f}" for d in layer_defaults.values())
    out(f"  {'default':<14}{defaults}")
    for name, layers in design["rules"].items():
        cells = ""
        for layer in routing_layers:
            values = layers.get(layer, {})
            if "WIDTH" in values and "SPACING" in values:
                cells += f"{values['WIDTH'] / design['units']:>7.2f}/{values['SPACING'] / design['units']:<6.2f}"
            else:
                cells += f"{'-':>14}"
        out(f"  {name:<14}{cells}")
    out("")

    out("Load budgets by driver cell (pF). The column table gives the load at which the")
    out("cell's tables reach the transition above, and budget the one applied.")
    cell_width = max([len(cell) for cell in budgets] + [4])
    out(f"  {'cell':<{cell_width + 2}}{'nets':>5}{'table':>9}{'budget':>9}  from")
    for cell in sorted(budgets):
        count = sum(1 for entry in trunks if entry["figures"] and entry["figures"]["cell"] == cell)
        source = "fixed" if cell in CELL_BUDGETS else "table"
        out(f"  {cell:<{cell_width + 2}}{count:>5}{derived[cell]:>9.3f}{budgets[cell]:>9.3f}  {source}")
    for cell in sorted(PORT_BUDGETS):
        count = sum(1 for entry in trunks if entry["figures"] and entry["figures"]["driver"].startswith("port:")
                    and entry["figures"]["cell"] == cell)
        out(f"  {cell:<{cell_width + 2}}{count:>5}{PORT_BUDGETS[cell]:>9.3f}{PORT_BUDGETS[cell]:>9.3f}  clock port")
    out("")

    name_width = max([len(entry["net"]) for entry in trunks] + [4])
    driver_width = max([len(entry["driver"]) for entry in trunks] + [6])
    rule_width = max([len(entry["rule"]) for entry in trunks] + [4])
    out("Trunk nets (lengths in um, loads in pF, transitions in ns)")
    header = (f"  {'clock':<8}{'net':<{name_width + 2}}{'driver':<{driver_width + 2}}{'loads':>5}  "
              f"{'rule':<{rule_width + 2}}{'met4 w/s':>11}{'met5 w/s':>11}"
              + "".join(f"{layer:>9}" for layer in routing_layers)
              + f"{'upper':>8}{'access':>8}{'load':>8}{'budget':>8}{'wire':>8}{'drv':>7}{'pin':>7}"
              + f"{'dload':>8}{'dslew':>8}  {'over':<10}verdict")
    out(header)
    for entry in trunks:
        sizes = ""
        for layer in UPPER:
            values = design["rules"].get(entry["rule"], {}).get(layer, {})
            if "WIDTH" in values and "SPACING" in values:
                sizes += f"{values['WIDTH'] / design['units']:>6.2f}/{values['SPACING'] / design['units']:<4.2f}"
            else:
                sizes += f"{'-':>11}"
        given = entry["figures"]
        if given:
            figures = (f"{given['total']:>8.3f}{entry['budget']:>8.3f}{given['wire']:>8.3f}"
                       f"{given['driver_slew']:>7.3f}{given['load_slew']:>7.3f}"
                       f"{round(entry['load_difference'], 3) + 0.0:>+8.3f}"
                       f"{round(entry['slew_difference'], 3) + 0.0:>+8.3f}")
        else:
            figures = f"{'-':>8}{'-':>8}{'-':>8}{'-':>7}{'-':>7}{'-':>8}{'-':>8}"
        over = ",".join(entry["over"]) or "-"
        failed = sorted(entry["failed"], key=lambda term: TERMS.index(term) if term in TERMS else len(TERMS))
        verdict = f"{over:<10}" + (f"FAIL {','.join(failed)}" if failed else "PASS")
        row = (f"  {entry['clock']:<8}{entry['net']:<{name_width + 2}}"
               f"{entry['driver']:<{driver_width + 2}}{entry['loads']:>5}  "
               f"{entry['rule']:<{rule_width + 2}}{sizes}"
               + "".join(f"{entry['by_layer'][layer]:>9.1f}" for layer in routing_layers)
               + f"{entry['share']:>7.1f}%{entry['access']:>8.1f}{figures}  {verdict}")
        if entry["faults"]:
            row += f" ({', '.join(entry['faults'])})"
        out(row)
    for net in strays:
        out(f"  problem: net {net} of the loads file is no trunk net of the DEF")
    out("")

    judged = [entry for entry in trunks if entry["figures"]]
    out("Summary")
    for port in args.ports:
        count = sum(1 for entry in trunks if entry["clock"] == port)
        out(f"  {'trunk nets of ' + port:<24}{count:>10}")
    out(f"  {'trunk nets':<24}{len(trunks):>10}")
    out(f"  {'passing':<24}{len(trunks) - len(failing):>10}")
    out(f"  {'failing':<24}{len(failing):>10}")
    for name, label in (("layers", "failing on layers"), ("width", "failing on width"),
                        ("transition", "failing on transition"), ("figures", "without figures")):
        out(f"  {label:<24}{sum(1 for entry in trunks if name in entry['failed']):>10}")
    out(f"  {'figures of no trunk':<24}{len(strays):>10}")
    over_load = sum(1 for entry in judged if "load" in entry["over"])
    over_slew = sum(1 for entry in judged if "slew" in entry["over"])
    out(f"  {'over load budget':<24}{over_load:>10} (sizing target, not failing)")
    out(f"  {f'over {SLEW_TARGET:.2f} ns':<24}{over_slew:>10} (sizing target, not failing)")
    if judged:
        largest = max(judged, key=lambda entry: entry["figures"]["total"] / entry["budget"]
                      if entry["budget"] else float("inf"))
        slowest = max(judged, key=lambda entry: entry["slew"])
        out(f"  {'largest load to budget':<24}{largest['figures']['total']:>10.3f} pF of "
            f"{largest['budget']:.3f} ({largest['net']})")
        out(f"  {'worst transition':<24}{slowest['slew']:>10.3f} ns ({slowest['net']})")
        for key, label, unit in (("load_difference", "load difference", "pF"),
                                 ("slew_difference", "transition difference", "ns")):
            worst = max(judged, key=lambda entry: abs(entry[key]))
            mean = sum(entry[key] for entry in judged) / len(judged)
            size = sum(abs(entry[key]) for entry in judged) / len(judged)
            out(f"  {label:<24}{worst[key]:>+10.4f} {unit} worst ({worst['net']}), "
                f"mean {mean:+.4f}, mean size {size:.4f}")
    for layer in routing_layers:
        total = sum(entry["by_layer"][layer] for entry in trunks)
        out(f"  {'trunk length ' + layer:<24}{total:>10.1f} um")
    trunk_total = sum(sum(entry["by_layer"].values()) for entry in trunks)
    trunk_upper = sum(entry["by_layer"][layer] for entry in trunks for layer in UPPER)
    out(f"  {'trunk length':<24}{trunk_total:>10.1f} um")
    out(f"  {'trunk share met4/met5':<24}{100.0 * trunk_upper / trunk_total if trunk_total else 0.0:>10.1f} %")
    out(f"  {'leaf nets':<24}{len(leaves):>10}")
    for layer in routing_layers:
        total = sum(entry["by_layer"][layer] for entry in leaves)
        out(f"  {'leaf length ' + layer:<24}{total:>10.1f} um")
    leaf_total = sum(sum(entry["by_layer"].values()) for entry in leaves)
    out(f"  {'leaf length':<24}{leaf_total:>10.1f} um")
    out("")
    if not trunks:
        out("trunks: FAIL (no trunk nets)")
    elif failing or strays:
        others = f", {len(strays)} figures of no trunk" if strays else ""
        out(f"trunks: FAIL ({len(failing)} of {len(trunks)}{others})")
    else:
        out("trunks: PASS")
    return lines, not trunks or bool(failing) or bool(strays)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def save(lines):
    folder = os.path.dirname(args.out)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")


try:
    for path in (args.def_file, args.lef):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    routing_layers, layer_defaults, via_layers = read_technology(args.lef)
    directions = read_pin_directions(args.cell_lef)

    if args.layers_only:
        with open(args.def_file, "rb") as handle:
            design = first_pass(handle, directions)
            networks = []
            for port in args.ports:
                networks += clock_network(port, design, directions)
            for entry in networks:
                rule, segments = read_routing(handle, entry, design)
                judge(entry, rule, segments, design)
        for entry in networks:
            if entry["kind"] == "trunk" and entry["failed"]:
                print(plain(entry["net"]))
        sys.exit(0)

    figures = read_loads(args.loads)
    derived = derived_budgets(args.liberty, sorted({given["cell"] for given in figures.values()
                                                     if not given["driver"].startswith("port:")}))
    budgets = {cell: CELL_BUDGETS.get(cell, bound) for cell, bound in derived.items()}
    port_cells = sorted({given["cell"] for given in figures.values() if given["driver"].startswith("port:")})
    port_budgets = derived_budgets(args.liberty, port_cells, PORT_INPUT, PORT_OUTPUT)
    PORT_BUDGETS.update(port_budgets)

    with open(args.def_file, "rb") as handle:
        design = first_pass(handle, directions)
        networks = []
        for port in args.ports:
            networks += clock_network(port, design, directions)
        for entry in networks:
            rule, segments = read_routing(handle, entry, design)
            judge(entry, rule, segments, design)
            if entry["kind"] == "trunk":
                judge_load(entry, figures, budgets, port_budgets)

    trunk_names = {plain(entry["net"]) for entry in networks if entry["kind"] == "trunk"}
    strays = sorted(net for net in figures if net not in trunk_names)
    lines, failed = write_report(networks, design, budgets, derived, strays)
    save(lines)
    print("\n".join(lines[lines.index("Summary"):]))
    sys.exit(1 if failed else 0)
except Unrunnable as error:
    save([f"trunks: FAIL (not run: {error})"])
    print(f"report_trunks.py: error: {error}", file=sys.stderr)
    sys.exit(2)
except Exception as error:
    # A crash would otherwise exit 1 like a failing trunk and leave the last
    # report in place.
    save([f"trunks: FAIL (not run: {type(error).__name__} {error})"])
    traceback.print_exc()
    sys.exit(2)
