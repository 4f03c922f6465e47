# ============================================================================
# report_trunks.py: clock trunk nets by layer, width and rule
# ============================================================================

import argparse
import os
import re
import sys

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_folder = f"{flow_home}/platforms/sky130hd/lef"

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", default="build/jd_engine/6_final.def")
parser.add_argument("--lef", default=f"{lef_folder}/sky130_fd_sc_hd.tlef")
parser.add_argument("--cell-lef", action="append",
                    help="cell and macro views, for pin directions")
parser.add_argument("--out", default="build/jd_engine/reports/6_final_trunks.txt")
parser.add_argument("--ports", nargs="+", default=["clk", "reg_clk"])
parser.add_argument("--access", type=float, default=10.0,
                    help="pin access wire allowed per pin, um")
args = parser.parse_args()
if not args.cell_lef:
    args.cell_lef = [f"{lef_folder}/sky130_fd_sc_hd_merged.lef",
                     "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]

UPPER = ("met4", "met5")
FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?df|sdf|dl[xr][tb])")
GATE = re.compile(r"sdlclkp|dlclkp")
SRAM = re.compile(r"sky130_sram_")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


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
    # stub climbing met1, met2 and met3 is judged as a whole.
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
        runs[root(item)] = runs.get(root(item), 0.0) + length(segment)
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

    faults = []
    if rule is None:
        faults.append("no rule")
    elif rule not in design["rules"]:
        fail(f"net {entry['net']} names rule {rule}, which NONDEFAULTRULES lacks")
    else:
        for layer in UPPER:
            values = design["rules"][rule].get(layer, {})
            default = layer_defaults[layer]
            width, spacing = values.get("WIDTH"), values.get("SPACING")
            if width is None or width / design["units"] < 2 * default["width"] - 1e-6:
                faults.append(f"{layer} width")
            if spacing is None or spacing / design["units"] < 2 * default["spacing"] - 1e-6:
                faults.append(f"{layer} spacing")

    # Default-width wire on met4 or met5 (TAPER) counts as pin access too.
    access = [s for s in segments if s[0] not in UPPER or s[1]]
    runs = access_runs(access)
    entry["access"] = sum(runs)
    entry["taper"] = sum(length(s) for s in access if s[0] in UPPER)
    longest = max(runs, default=0.0)
    if upper - entry["taper"] <= 0:
        faults.append("no wire on met4/met5 at the rule")
    if longest > args.access + 1e-6:
        faults.append(f"access run of {longest:.1f} um")
    if entry["access"] > args.access * entry["pins"] + 1e-6:
        faults.append(f"access of {entry['access']:.1f} um for {entry['pins']} pins")
    entry["verdict"] = "FAIL" if faults else "PASS"
    if entry["taper"]:
        faults.append(f"note: {entry['taper']:.1f} um taper on met4/met5")
    entry["faults"] = ", ".join(faults)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def write_report(networks, design):
    trunks = [entry for entry in networks if entry["kind"] == "trunk"]
    leaves = [entry for entry in networks if entry["kind"] == "leaf"]
    failing = [entry for entry in trunks if entry["verdict"] == "FAIL"]
    lines = []
    out = lines.append

    out(f"Clock trunk nets of {args.def_file}")
    out(f"Technology view {args.lef}")
    out("")
    out("A trunk passes when it carries a rule of at least twice the default width and")
    out("spacing on met4 and met5, and all its wire lies on met4 and met5 at that rule,")
    out("apart from pin access: default-width or lower-layer wire in runs of at most")
    out(f"{args.access:g} um, and {args.access:g} um per pin of the net in all. Vias are not counted.")
    out("The column upper gives the share of the net's wire on met4 and met5, and access")
    out("the length of its pin access wire.")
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

    name_width = max([len(entry["net"]) for entry in trunks] + [4])
    driver_width = max([len(entry["driver"]) for entry in trunks] + [6])
    rule_width = max([len(entry["rule"]) for entry in trunks] + [4])
    out("Trunk nets (lengths in um)")
    header = (f"  {'clock':<8}{'net':<{name_width + 2}}{'driver':<{driver_width + 2}}{'loads':>5}  "
              f"{'rule':<{rule_width + 2}}{'met4 w/s':>11}{'met5 w/s':>11}"
              + "".join(f"{layer:>9}" for layer in routing_layers)
              + f"{'upper':>8}{'access':>8}  verdict")
    out(header)
    for entry in trunks:
        sizes = ""
        for layer in UPPER:
            values = design["rules"].get(entry["rule"], {}).get(layer, {})
            if "WIDTH" in values and "SPACING" in values:
                sizes += f"{values['WIDTH'] / design['units']:>6.2f}/{values['SPACING'] / design['units']:<4.2f}"
            else:
                sizes += f"{'-':>11}"
        row = (f"  {entry['clock']:<8}{entry['net']:<{name_width + 2}}"
               f"{entry['driver']:<{driver_width + 2}}{entry['loads']:>5}  "
               f"{entry['rule']:<{rule_width + 2}}{sizes}"
               + "".join(f"{entry['by_layer'][layer]:>9.1f}" for layer in routing_layers)
               + f"{entry['share']:>7.1f}%{entry['access']:>8.1f}  {entry['verdict']}")
        if entry["faults"]:
            row += f" ({entry['faults']})"
        out(row)
    out("")

    out("Summary")
    for port in args.ports:
        count = sum(1 for entry in trunks if entry["clock"] == port)
        out(f"  {'trunk nets of ' + port:<24}{count:>10}")
    out(f"  {'trunk nets':<24}{len(trunks):>10}")
    out(f"  {'passing':<24}{len(trunks) - len(failing):>10}")
    out(f"  {'failing':<24}{len(failing):>10}")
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
    elif failing:
        out(f"trunks: FAIL ({len(failing)} of {len(trunks)})")
    else:
        out("trunks: PASS")
    return lines, not trunks or bool(failing)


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

    with open(args.def_file, "rb") as handle:
        design = first_pass(handle, directions)
        networks = []
        for port in args.ports:
            networks += clock_network(port, design, directions)
        for entry in networks:
            rule, segments = read_routing(handle, entry, design)
            judge(entry, rule, segments, design)

    lines, failed = write_report(networks, design)
    save(lines)
    print("\n".join(lines[lines.index("Summary"):]))
    sys.exit(1 if failed else 0)
except Unrunnable as error:
    save([f"trunks: FAIL (not run: {error})"])
    print(f"report_trunks.py: error: {error}", file=sys.stderr)
    sys.exit(2)
