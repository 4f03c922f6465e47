# ============================================================================
# gen_clock_budget.py: clock tree budgets from the Liberty tables
# ============================================================================

import argparse
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"

# Budgets of the distribution
SLEW_BUDGET = 0.35
INVERTER_LOAD = 0.30
BUFFER_LOAD = 0.20
CLOCK_TRANSITION = 0.4
LEAF_SLEW_TYPICAL = 0.150
INSERTION_TARGETS = (2.8, 3.1, 3.5)
SKEW_LIMIT = 0.6
LEAF_SKEW = 0.25
TREE_SKEW = 0.20
TABLE_LOADS = (0.10, 0.15, 0.20, 0.25, 0.30, 0.35)

# Wire capacitance in fF/um: extracted double-width layers, and the routed
# trunks of the run record "Clock tree" with their vias and tapers
LAYER_CAPACITANCE = (("met5", 0.26), ("met4", 0.12))
ROUTED_CAPACITANCE = (0.28, 0.33)
ROUTED_MOST = max(ROUTED_CAPACITANCE)

# Climb from the core's south edge to the band's middle, then east from the
# clk pin's column to the core's centre
CLIMB_MET4_UM = 1198.0
CLIMB_MET5_UM = 283.0

# An SRAM clock pin has a leaf of its own beside it
SRAM_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_CLOCK_PINS = ("clk0", "clk1")
SRAM_LEAF_WIRE_UM = 20.0
SRAM_LEAF_CELLS = ("clkbuf_16", "clkbuf_8")

# Trunk stages from the root to the tap, all clkinv_16
TRUNK_STAGES = ("root", "hub", "level 1", "level 2", "level 3", "tap")
LEAVES = (("sdlclkp_4", "CLK", "GCLK"), ("clkbuf_16", "A", "X"))
INPUT_CELLS = (("clkinv_16", "A"), ("clkbuf_16", "A"), ("clkbuf_8", "A"), ("sdlclkp_4", "CLK"))


class Unreadable(Exception):
    pass


def fail(message):
    raise Unreadable(message)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, where):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{where}: unreadable text at '{text[position:position + 40]}'")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        result.append(token)
    return result


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, argument=None):
        return [group for group in self.groups
                if group.kind == kind and (argument is None or group.arguments[:1] == [argument])]


def parse_group(items, index, group, where):
    while index < len(items):
        name = items[index]
        if name == "}":
            return index + 1
        if index + 1 >= len(items):
            fail(f"{where}: text ends inside group {group.kind}")
        following = items[index + 1]
        if following == ":":
            end = items.index(";", index + 2)
            group.attributes[name] = " ".join(items[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = items.index(")", index + 2)
            arguments = [item.strip('"') for item in items[index + 2:end] if item != ","]
            if end + 1 < len(items) and items[end + 1] == "{":
                child = Group(name, arguments)
                index = parse_group(items, end + 2, child, where)
                group.groups.append(child)
            else:
                group.complex[name] = arguments
                index = end + 2 if end + 1 < len(items) and items[end + 1] == ";" else end + 1
        else:
            fail(f"{where}: unexpected '{following}' after '{name}'")
    fail(f"{where}: group {group.kind} is not closed")


def block_at(text, start, where):
    depth = 0
    opened = False
    quoted = False
    for position in range(start, len(text)):
        character = text[position]
        if character == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif character == "{":
            depth += 1
            opened = True
        elif character == "}":
            depth -= 1
            if opened and depth == 0:
                return text[start:position + 1]
    fail(f"{where}: group at offset {start} is not closed")


def read_group(text, start, where):
    items = tokens(block_at(text, start, where), where)
    end = items.index(")")
    group = Group(items[0], [item.strip('"') for item in items[2:end] if item != ","])
    parse_group(items, end + 2, group, where)
    return group


class Library:
    def __init__(self, path, prefix=PREFIX):
        self.path = path
        self.prefix = prefix
        with open(path) as handle:
            self.text = handle.read()
        first_cell = re.search(r"^\s*cell\s*\(", self.text, re.M)
        if not first_cell:
            fail(f"{path}: no cell")
        header = self.text[:first_cell.start()]
        time_unit = re.search(r'time_unit\s*:\s*"([^"]+)"', header)
        if not time_unit or time_unit.group(1) != "1ns":
            fail(f"{path}: time unit is not 1ns")
        load_unit = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)"?\s*\)', header)
        if not load_unit or float(load_unit.group(1)) != 1.0 or load_unit.group(2).lower() != "pf":
            fail(f"{path}: capacitive load unit is not 1 pF")
        self.templates = {}
        for match in re.finditer(r"^\s*lu_table_template\s*\(", header, re.M):
            template = read_group(header, match.start(), path)
            self.templates[template.arguments[0]] = template
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            match = re.search(r'^\s*cell\s*\(\s*"?' + re.escape(self.prefix + name) + r'"?\s*\)', self.text, re.M)
            if not match:
                fail(f"{self.path}: no cell {self.prefix}{name}")
            self.cells[name] = read_group(self.text, match.start(), f"{self.path}, cell {name}")
        return self.cells[name]

    def pin(self, cell_name, pin_name):
        pins = self.cell(cell_name).find("pin", pin_name)
        if len(pins) != 1:
            fail(f"{self.path}: cell {cell_name} has no pin {pin_name}")
        return pins[0]

    def capacitance(self, cell_name, pin_name):
        pin = self.pin(cell_name, pin_name)
        values = {}
        for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if key not in pin.attributes:
                fail(f"{self.path}: pin {cell_name}/{pin_name} has no {key}")
            values[key] = float(pin.attributes[key])
        return values

    def load(self, cell_name, pin_name):
        attributes = self.pin(cell_name, pin_name).attributes
        edges = [float(attributes[key]) for key in ("rise_capacitance", "fall_capacitance") if key in attributes]
        if edges:
            return max(edges)
        if "capacitance" not in attributes:
            fail(f"{self.path}: pin {cell_name}/{pin_name} has no capacitance")
        return float(attributes["capacitance"])

    def arc(self, cell_name, input_pin, output_pin):
        self.pin(cell_name, input_pin)
        arcs = [timing for timing in self.pin(cell_name, output_pin).find("timing")
                if timing.attributes.get("related_pin") == input_pin
                and timing.attributes.get("timing_type", "combinational") == "combinational"]
        if len(arcs) != 1:
            fail(f"{self.path}: {cell_name} has {len(arcs)} arcs from {input_pin} to {output_pin}, not one")
        return Arc(self, cell_name, f"{input_pin} to {output_pin}", arcs[0])


class Table:
    def __init__(self, library, where, group):
        template = library.templates.get(group.arguments[0] if group.arguments else "")
        if template is None:
            fail(f"{where}: table template '{group.arguments}' not found")
        variables = (template.attributes.get("variable_1"), template.attributes.get("variable_2"))
        if variables != ("input_net_transition", "total_output_net_capacitance"):
            fail(f"{where}: table variables {variables}, not input transition then load")
        source = group.complex if "index_1" in group.complex else template.complex
        try:
            self.slews = [float(value) for value in source["index_1"][0].split(",")]
            self.loads = [float(value) for value in source["index_2"][0].split(",")]
            self.values = [[float(value) for value in row.split(",")] for row in group.complex["values"]]
        except (KeyError, IndexError, ValueError):
            fail(f"{where}: unreadable index or values")
        if len(self.values) != len(self.slews) or any(len(row) != len(self.loads) for row in self.values):
            fail(f"{where}: values do not match the indices")

    # Bilinear, extrapolated from the end segments as the timer does
    def __call__(self, slew, load):
        def segment(axis, value):
            index = 0
            while index < len(axis) - 2 and value > axis[index + 1]:
                index += 1
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])

        row, along_slew = segment(self.slews, slew)
        column, along_load = segment(self.loads, load)
        low = self.values[row][column] + along_load * (self.values[row][column + 1] - self.values[row][column])
        high = (self.values[row + 1][column]
                + along_load * (self.values[row + 1][column + 1] - self.values[row + 1][column]))
        return low + along_slew * (high - low)


class Arc:
    def __init__(self, library, cell_name, label, timing):
        self.cell = cell_name
        self.sense = timing.attributes.get("timing_sense")
        if self.sense not in ("positive_unate", "negative_unate"):
            fail(f"{library.path}: {cell_name} {label} is {self.sense}, not unate")
        self.tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            groups = timing.find(kind)
            if len(groups) != 1:
                fail(f"{library.path}: {cell_name} {label} has no {kind} table")
            self.tables[kind] = Table(library, f"{library.path}, {cell_name} {label} {kind}", groups[0])
        self.max_capacitance = None

    def output_edge(self, input_edge):
        if self.sense == "positive_unate":
            return input_edge
        return "fall" if input_edge == "rise" else "rise"

    # Delay and output transition for an edge at the output
    def stage(self, edge, slew, load):
        return self.tables[f"cell_{edge}"](slew, load), self.tables[f"{edge}_transition"](slew, load)

    def worst_transition(self, slew, load):
        return max(self.stage("rise", slew, load)[1], self.stage("fall", slew, load)[1])

    def load_for_transition(self, slew, transition):
        low, high = 0.0, 2.0
        if self.worst_transition(slew, low) > transition:
            fail(f"{self.cell}: no load gives {transition} ns")
        for _ in range(60):
            middle = (low + high) / 2
            if self.worst_transition(slew, middle) > transition:
                high = middle
            else:
                low = middle
        return low


# ----------------------------------------------------------------------------
# Constraints and technology
# ----------------------------------------------------------------------------

def clock_port_drive(path):
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
    drive = None
    for line in lines:
        command = line.split("#")[0].strip()
        covers_clk = "[all_inputs]" in command or re.search(r"get_ports\s+\{?\s*clk\b", command)
        if command.startswith("set_input_transition") and covers_clk:
            fail(f"{path}: set_input_transition on clk is not read by this generator")
        if command.startswith("set_driving_cell") and covers_clk:
            cell = re.search(r"-lib_cell\s+(\S+)", command)
            pin = re.search(r"-pin\s+(\S+)", command)
            if not cell or not pin:
                fail(f"{path}: set_driving_cell without -lib_cell or -pin: {command}")
            rise = re.search(r"-input_transition_rise\s+([\d.]+)", command)
            fall = re.search(r"-input_transition_fall\s+([\d.]+)", command)
            drive = {"cell": cell.group(1), "pin": pin.group(1), "line": command,
                     "rise": float(rise.group(1)) if rise else 0.0,
                     "fall": float(fall.group(1)) if fall else 0.0}
    if drive is None:
        fail(f"{path}: no set_driving_cell covers the clk port")
    if not drive["cell"].startswith(PREFIX):
        fail(f"{path}: driving cell {drive['cell']} is not a {PREFIX} cell")
    drive["cell"] = drive["cell"][len(PREFIX):]
    return drive


def layer_resistance(path, layer):
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"^LAYER\s+" + layer + r"\s*$(.*?)^END\s+" + layer + r"\s*$", text, re.M | re.S)
    if not block:
        fail(f"{path}: no layer {layer}")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
    sheet = re.search(r"^\s*RESISTANCE\s+RPERSQ\s+([\d.]+)\s*;", block.group(1), re.M)
    if not width or not sheet:
        fail(f"{path}: layer {layer} has no WIDTH or RESISTANCE RPERSQ")
    return float(sheet.group(1)) / (2 * float(width.group(1)))


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

def settle(arc, load):
    slew = SLEW_BUDGET
    for _ in range(50):
        slew = arc.worst_transition(slew, load)
    return slew


def solve(function, target, low, high):
    if function(low) > target:
        fail(f"no value in {low} to {high} meets {target}")
    for _ in range(60):
        middle = (low + high) / 2
        if function(middle) > target:
            high = middle
        else:
            low = middle
    return low


def path(inverter, port, drive, port_load, trunk_load, leaf, leaf_load, wire_delay):
    edge = "rise"
    delay, slew = port.stage(port.output_edge(edge), drive[edge], port_load)
    edge = port.output_edge(edge)
    stages = [("port", drive["cell"], edge, drive["rise"], port_load, delay, 0.0, slew)]
    for index, name in enumerate(TRUNK_STAGES):
        edge = inverter.output_edge(edge)
        input_slew = slew if index == 0 else SLEW_BUDGET
        delay, slew = inverter.stage(edge, input_slew, trunk_load)
        stages.append((name, "clkinv_16", edge, input_slew, trunk_load, delay, wire_delay(trunk_load), slew))
    if edge != "rise":
        fail("the trunk ends on a falling edge, so its count of inversions is odd")
    delay, slew = leaf.stage("rise", SLEW_BUDGET, leaf_load)
    stages.append(("leaf", leaf.cell, "rise", SLEW_BUDGET, leaf_load, delay, 0.0, slew))
    return stages


def total(stages):
    return sum(stage[5] + stage[6] for stage in stages)


def derive(slow, typical, sram, drive, met4_ohm_per_um, met5_ohm_per_um):
    figures = {"drive": drive, "met4_ohm": met4_ohm_per_um, "met5_ohm": met5_ohm_per_um}
    inverter = slow.arc("clkinv_16", "A", "Y")
    buffer = slow.arc("clkbuf_16", "A", "X")

    # Trunk cells against load
    figures["cells"] = [(cell, load, arc.stage("fall", SLEW_BUDGET, load), arc.stage("rise", SLEW_BUDGET, load))
                        for cell, arc in (("clkinv_16", inverter), ("clkbuf_16", buffer))
                        for load in TABLE_LOADS]
    figures["budget_points"] = [(cell, load, arc.stage("fall", SLEW_BUDGET, load), arc.stage("rise", SLEW_BUDGET, load))
                                for cell, load, arc in (("clkinv_16", INVERTER_LOAD, inverter),
                                                        ("clkbuf_16", BUFFER_LOAD, buffer))]
    figures["inverter_limit"] = inverter.load_for_transition(SLEW_BUDGET, SLEW_BUDGET)
    figures["buffer_limit"] = buffer.load_for_transition(SLEW_BUDGET, SLEW_BUDGET)

    # Input pins
    figures["inputs"] = [(cell, pin, slow.capacitance(cell, pin), typical.capacitance(cell, pin))
                         for cell, pin in INPUT_CELLS]
    inverter_input = max(slow.capacitance("clkinv_16", "A")[key] for key in ("rise_capacitance", "fall_capacitance"))
    figures["inverter_input"] = inverter_input

    # Wire per net
    wires = [(f"{layer}, double width, extracted", per_um) for layer, per_um in LAYER_CAPACITANCE]
    wires += [("routed trunks", per_um) for per_um in ROUTED_CAPACITANCE]
    figures["allowance"] = [(label, per_um,
                             [(INVERTER_LOAD - taps * inverter_input) / (per_um * 1e-3) for taps in (0, 1, 2, 4)],
                             (BUFFER_LOAD - inverter_input) / (per_um * 1e-3))
                            for label, per_um in wires]
    layers = dict(LAYER_CAPACITANCE)
    figures["climb"] = [(f"met4 at {layers['met4']:.2f}, met5 at {layers['met5']:.2f}, extracted",
                         (CLIMB_MET4_UM * layers["met4"] + CLIMB_MET5_UM * layers["met5"]) * 1e-3 + inverter_input)]
    figures["climb"] += [(f"both at {per_um:.2f}, routed trunks",
                          (CLIMB_MET4_UM + CLIMB_MET5_UM) * per_um * 1e-3 + inverter_input)
                         for per_um in ROUTED_CAPACITANCE]

    # Elmore delay of a net laid on met4 with one tap at the far end, at the
    # routed trunks' most capacitance per um
    def wire_delay(load):
        wire_pf = max(load - inverter_input, 0.0)
        wire_um = wire_pf / (ROUTED_MOST * 1e-3)
        return met4_ohm_per_um * wire_um * (wire_pf / 2 + inverter_input) * 1e-3

    figures["wire_um"] = (INVERTER_LOAD - inverter_input) / (ROUTED_MOST * 1e-3)
    figures["wire_delay"] = wire_delay(INVERTER_LOAD)

    # Port net into the root
    port = slow.arc(drive["cell"], *driving_pins(slow, drive))

    def port_transition(wire):
        return max(port.stage(port.output_edge(edge), drive[edge], inverter_input + wire)[1] for edge in ("rise", "fall"))

    figures["port_wire_budget"] = solve(port_transition, SLEW_BUDGET, 0.0, 0.5)
    figures["port_wire_limit"] = solve(port_transition, CLOCK_TRANSITION, 0.0, 0.5)
    figures["port_bare"] = port.stage(port.output_edge("rise"), drive["rise"], inverter_input)
    port_load = inverter_input + figures["port_wire_budget"]

    # Leaf clusters sized at the typical corner
    typical_tap_slew = settle(typical.arc("clkinv_16", "A", "Y"), INVERTER_LOAD)
    figures["typical_tap_slew"] = typical_tap_slew
    leaves = []
    for cell, input_pin, output_pin in LEAVES:
        typical_arc = typical.arc(cell, input_pin, output_pin)
        slow_arc = slow.arc(cell, input_pin, output_pin)
        if typical_arc.sense != "positive_unate" or slow_arc.sense != "positive_unate":
            fail(f"{cell}: leaf arc {input_pin} to {output_pin} is not positive unate")
        cluster = typical_arc.load_for_transition(typical_tap_slew, LEAF_SLEW_TYPICAL)
        leaves.append({"cell": cell, "arc": slow_arc, "pins": f"{input_pin} to {output_pin}", "cluster": cluster,
                       "full": slow_arc.stage("rise", SLEW_BUDGET, cluster),
                       "half": slow_arc.stage("rise", SLEW_BUDGET, cluster / 2),
                       "slow_transition": slow_arc.worst_transition(SLEW_BUDGET, cluster)})
    figures["leaves"] = leaves

    sram_pin = max(sram.load(SRAM_CELL, pin) for pin in SRAM_CLOCK_PINS)
    figures["sram_pin"] = sram_pin
    figures["sram_load"] = sram_pin + SRAM_LEAF_WIRE_UM * ROUTED_MOST * 1e-3
    figures["sram_leaves"] = [(cell, slow.arc(cell, "A", "X").stage("rise", SLEW_BUDGET, figures["sram_load"]))
                              for cell in SRAM_LEAF_CELLS]

    # Path of the rising clk edge, every trunk net at the budget
    figures["paths"] = [path(inverter, port, drive, port_load, INVERTER_LOAD, leaf["arc"], leaf["cluster"], wire_delay)
                        for leaf in leaves]
    figures["tap_arrival"] = total(figures["paths"][0][:-1])

    # Insertion against a common trunk load
    sweep = []
    for load in TABLE_LOADS:
        sweep.append((load, [total(path(inverter, port, drive, port_load, load, leaf["arc"], leaf["cluster"],
                                        wire_delay)) for leaf in leaves]))
    figures["sweep"] = sweep
    slowest = max(leaves, key=lambda leaf: leaf["full"][0])
    figures["slowest_leaf"] = slowest["cell"]
    figures["load_for"] = [(target, solve(lambda load: total(path(inverter, port, drive, port_load, load, slowest["arc"],
                                                                    slowest["cluster"], wire_delay)),
                                          target, inverter_input, 1.0))
                           for target in INSERTION_TARGETS]

    # Skew
    leaf_delays = [leaf[key][0] for leaf in leaves for key in ("full", "half")]
    figures["leaf_spread"] = max(leaf_delays) - min(leaf_delays)
    figures["sram_spread"] = [(cell, max(leaf_delays + [stage[0]]) - min(leaf_delays + [stage[0]]))
                              for cell, stage in figures["sram_leaves"]]
    step = 0.01
    figures["sensitivity"] = max((inverter.stage(edge, SLEW_BUDGET, INVERTER_LOAD + step)[0]
                                  - inverter.stage(edge, SLEW_BUDGET, INVERTER_LOAD - step)[0]) / (2 * step)
                                 for edge in ("rise", "fall"))
    figures["below_hub"] = len(TRUNK_STAGES) - 1
    figures["stage_mismatch"] = TREE_SKEW / figures["below_hub"]
    figures["load_mismatch"] = figures["stage_mismatch"] / figures["sensitivity"]
    return figures


def driving_pins(library, drive):
    output = library.pin(drive["cell"], drive["pin"])
    related = {timing.attributes.get("related_pin") for timing in output.find("timing")}
    related.discard(None)
    if len(related) != 1:
        fail(f"{library.path}: driving cell {drive['cell']} has {len(related)} inputs to {drive['pin']}")
    return related.pop(), drive["pin"]


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def grid(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def paragraph(text):
    lines, current = [], ""
    for word in text.split():
        if current and len(current) + 1 + len(word) > 84:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    return lines + [current, ""]


def series(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def fF(value):
    return f"{value * 1e3:.1f}"


def document(figures, slow_path, typical_path, sram_path, sdc_path, lef_path, command):
    drive = figures["drive"]
    out = ["..", "   " + "=" * 75, "   clock_budget.rst: clock tree budgets from the cell tables",
           "   " + "=" * 75, ""]
    out += paragraph(f"The figures below are generated by ``{command}``, which runs "
                     f"``doc/gen_clock_budget.py`` on the graded copies ``{slow_path}`` and "
                     f"``{typical_path}`` that the flow times with (the grade changes only their "
                     f"transition limits), on the SRAM view ``{sram_path}``, on ``{sdc_path}`` and on the "
                     f"technology LEF "
                     f"``{os.path.basename(lef_path)}``. Cells are named without the prefix "
                     f"``{PREFIX}``. Every figure is read from the tables by bilinear interpolation, "
                     f"without the grade's derates, and is an estimate until the routed tree is measured.")

    out += paragraph(f"A trunk cell is judged on an input transition of {SLEW_BUDGET:.2f} ns, the slew "
                     f"budget at every trunk pin. The table below gives the two strongest clock cells at the "
                     f"slow corner against their load.")
    out += grid(["Cell", "Load (pF)", "Fall tran (ns)", "Fall delay (ns)", "Rise tran (ns)", "Rise delay (ns)"],
                [[f"``{cell}``", f"{load:.2f}", f"{fall[1]:.3f}", f"{fall[0]:.3f}", f"{rise[1]:.3f}", f"{rise[0]:.3f}"]
                 for cell, load, fall, rise in figures["cells"]])
    points = []
    for cell, load, fall, rise in figures["budget_points"]:
        points.append(f"behind a ``{cell}`` at {load:.2f} pF the worst transition is "
                      f"{max(fall[1], rise[1]):.3f} ns and the longer delay {max(fall[0], rise[0]):.3f} ns")
    out += paragraph(f"At the budgets, {points[0]}, and {points[1]}. The worst transition reaches "
                     f"{SLEW_BUDGET:.2f} ns at {figures['inverter_limit']:.3f} pF behind a ``clkinv_16`` and at "
                     f"{figures['buffer_limit']:.3f} pF behind a ``clkbuf_16``.")

    out += paragraph("The input pins that a trunk net or a tap can load are given in the table below. A net "
                     "is charged with the larger of the rise and fall capacitance.")
    out += grid(["Cell", "Pin", "ss (fF)", "ss rise (fF)", "ss fall (fF)", "tt, larger (fF)"],
                [[f"``{cell}``", pin, fF(slow_caps["capacitance"]), fF(slow_caps["rise_capacitance"]),
                  fF(slow_caps["fall_capacitance"]),
                  fF(max(typical_caps["rise_capacitance"], typical_caps["fall_capacitance"]))]
                 for cell, pin, slow_caps, typical_caps in figures["inputs"]])

    out += paragraph(f"The table below gives the wire that one trunk net can carry: {INVERTER_LOAD:.2f} pF behind "
                     f"a ``clkinv_16``, less {fF(figures['inverter_input'])} fF for each ``clkinv_16`` input on "
                     f"the net, and {BUFFER_LOAD:.2f} pF behind a ``clkbuf_16`` feeding one.")
    out += grid(["Wire", "fF/um", "inv, no pin (um)", "inv, 1 tap (um)", "inv, 2 taps (um)", "inv, 4 taps (um)",
                 "buf, 1 tap (um)"],
                [[label, f"{per_um:.2f}"] + [f"{length:,.0f}" for length in lengths] + [f"{buffered:,.0f}"]
                 for label, per_um, lengths, buffered in figures["allowance"]])
    out += paragraph(f"The climb is the root's net, {CLIMB_MET4_UM:,.0f} um of met4 up the pin's channel and "
                     f"{CLIMB_MET5_UM:,.0f} um of met5 along the band's middle into one hub inverter. Its load is "
                     f"given in the table below against the {INVERTER_LOAD:.2f} pF budget.")
    out += grid(["Wire", "Climb (pF)"], [[label, f"{load:.3f}"] for label, load in figures["climb"]])
    out += paragraph(f"Double-width met4 has {figures['met4_ohm']:.4f} ohm/um and met5 {figures['met5_ohm']:.4f} "
                     f"ohm/um (the LEF's sheet resistance over twice the least width). A net at its budget laid "
                     f"all on met4 ({figures['wire_um']:,.0f} um at {ROUTED_MOST:.2f} fF/um) with its tap at the "
                     f"far end adds {figures['wire_delay'] * 1e3:.0f} ps of Elmore delay, which the paths below "
                     f"count on every trunk net in proportion to its wire.")

    bare_delay, bare_slew = figures["port_bare"]
    out += paragraph(f"The constraints drive ``clk`` with a ``{drive['cell']}`` (``{drive['line']}``) and set no "
                     f"input transition, so the driving cell's input is taken as {drive['rise']:.2f} ns. Into "
                     f"the root's input alone it takes {bare_delay:.3f} ns with a {bare_slew:.3f} ns edge. The "
                     f"port's net, from the pin to the root, can carry {fF(figures['port_wire_budget'])} fF of "
                     f"wire for the {SLEW_BUDGET:.2f} ns slew budget and {fF(figures['port_wire_limit'])} fF for "
                     f"the clock transition limit of {CLOCK_TRANSITION:.1f} ns.")

    cluster_text = " and ".join(f"{leaf['cluster']:.3f} pF behind a ``{leaf['cell']}``" for leaf in figures["leaves"])
    out += paragraph(f"A leaf cluster is sized so that the leaf cell's output transition is "
                     f"{LEAF_SLEW_TYPICAL * 1e3:.0f} ps at the typical corner, with the tap's transition at that "
                     f"corner ({figures['typical_tap_slew']:.3f} ns, a chain of ``clkinv_16`` at "
                     f"{INVERTER_LOAD:.2f} pF) at its input. That is {cluster_text}. The leaf of an SRAM clock "
                     f"pin drives the pin ({fF(figures['sram_pin'])} fF) and {SRAM_LEAF_WIRE_UM:.0f} um of wire. "
                     f"The table below gives the leaf stage at the slow corner on an input of "
                     f"{SLEW_BUDGET:.2f} ns, rising at the output.")
    rows = []
    for leaf in figures["leaves"]:
        for label, load, key in (("full cluster", leaf["cluster"], "full"), ("half cluster", leaf["cluster"] / 2, "half")):
            rows.append([f"``{leaf['cell']}``", label, f"{load:.3f}", f"{leaf[key][0]:.3f}", f"{leaf[key][1]:.3f}"])
    for cell, (delay, slew) in figures["sram_leaves"]:
        rows.append([f"``{cell}``", "SRAM clock pin", f"{figures['sram_load']:.3f}", f"{delay:.3f}", f"{slew:.3f}"])
    out += grid(["Leaf cell", "Load", "Load (pF)", "Delay (ns)", "Output tran (ns)"], rows)

    out += paragraph(f"The table below follows the rising edge at ``clk`` through the port's driving cell with "
                     f"its net at the slew budget, the six trunk inverters with every trunk net at "
                     f"{INVERTER_LOAD:.2f} pF and every trunk input below the root at {SLEW_BUDGET:.2f} ns, and "
                     f"each kind of leaf at its full cluster.")
    rows = []
    for index, stages in enumerate(figures["paths"]):
        for name, cell, edge, input_slew, load, delay, wire, slew in (stages if index == 0 else stages[-1:]):
            wire_text = f"{wire:.3f}" if name in TRUNK_STAGES else "--"
            rows.append([name, f"``{cell}``", edge, f"{input_slew:.3f}", f"{load:.3f}", f"{delay:.3f}",
                         wire_text, f"{slew:.3f}"])
    out += grid(["Stage", "Cell", "Output", "Input tran (ns)", "Load (pF)", "Cell delay (ns)", "Wire (ns)",
                 "Output tran (ns)"], rows)
    arrivals = " and ".join(f"{total(stages):.2f} ns through a ``{stages[-1][1]}``" for stages in figures["paths"])
    out += paragraph(f"The edge leaves the taps at {figures['tap_arrival']:.2f} ns and reaches the clock pins at "
                     f"{arrivals}. The table below gives the insertion delay with every trunk net at one load, "
                     f"the port net and the leaves as above.")
    out += grid(["Trunk net load (pF)"] + [f"Through ``{leaf['cell']}`` (ns)" for leaf in figures["leaves"]],
                [[f"{load:.2f}"] + [f"{value:.2f}" for value in values] for load, values in figures["sweep"]])
    targets = series([f"{load:.3f} pF for {target:.1f} ns" for target, load in figures["load_for"]])
    out += paragraph(f"Through a ``{figures['slowest_leaf']}``, the trunk nets may average {targets}.")

    out += paragraph(f"The table below shares out the skew limit of {SKEW_LIMIT:.1f} ns.")
    out += grid(["Share", "Budget (ns)", "From the tables"], [
        ["Leaf cells, gate copies against buffers and cluster loads", f"{LEAF_SKEW:.2f}",
         f"{figures['leaf_spread']:.3f} over the clusters, {max(figures['sram_spread'], key=lambda item: item[1])[1]:.3f} "
         f"with the SRAM leaves"],
        ["Tree, hub to taps", f"{TREE_SKEW:.2f}",
         f"{figures['stage_mismatch'] * 1e3:.0f} ps on each of {figures['below_hub']} stages, "
         f"{figures['load_mismatch'] * 1e3:.0f} fF at {figures['sensitivity']:.2f} ns/pF"],
        ["Routing and extraction against the estimates", f"{SKEW_LIMIT - LEAF_SKEW - TREE_SKEW:.2f}", "held back"],
    ])
    sram_spread = series([f"{spread:.3f} ns with a ``{cell}``" for cell, spread in figures["sram_spread"]])
    out += paragraph(f"The leaf cells' spread, from the slowest to the fastest leaf in the leaf table, is "
                     f"{sram_spread} at every SRAM clock pin.")
    least, most = min(ROUTED_CAPACITANCE), max(ROUTED_CAPACITANCE)
    out += paragraph(f"A load mismatch of {figures['load_mismatch'] * 1e3:.0f} fF between sibling nets is "
                     f"{figures['load_mismatch'] / (most * 1e-3):,.0f} to "
                     f"{figures['load_mismatch'] / (least * 1e-3):,.0f} um of routed trunk at {most:.2f} to "
                     f"{least:.2f} fF/um.")
    return "\n".join(out[:-1]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="slow-corner Liberty, ss_100C_1v60")
    parser.add_argument("--typical", required=True, help="typical-corner Liberty, tt_025C_1v80")
    parser.add_argument("--sram", required=True, help="SRAM Liberty, for the clock pins' capacitance")
    parser.add_argument("--sdc", required=True, help="constraints with the clk port's driving cell")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--command", default="make clock-budget", help="command to name in the output")
    parser.add_argument("--out", help="reStructuredText file to write, else standard output")
    args = parser.parse_args()
    try:
        slow = Library(args.slow)
        typical = Library(args.typical)
        figures = derive(slow, typical, Library(args.sram, prefix=""), clock_port_drive(args.sdc),
                         layer_resistance(args.lef, "met4"), layer_resistance(args.lef, "met5"))
        text = document(figures, args.slow, args.typical, args.sram, args.sdc, args.lef, args.command)
    except (Unreadable, OSError, ValueError) as error:
        print(f"gen_clock_budget: {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
