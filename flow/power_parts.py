#!/usr/bin/env python3
# ============================================================================
# power_parts.py: sign-off power by part, unit and enable duty
# ============================================================================

import argparse
import json
import math
import re
import statistics
import sys
import tomllib
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
parser.add_argument("--report", required=True, help="report.json of the same run")
parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
parser.add_argument("--macro-liberty", required=True, help="the SRAM Liberty that the power run read")
parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
parser.add_argument("--netlist", required=True, help="final flat netlist of the layout")
parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"])
parser.add_argument("--top", type=int, default=30, help="groups listed by width and by power")
parser.add_argument("--groups", help="write every enable group to this TSV file")
parser.add_argument("--tolerance-mw", type=float, default=0.01)
args = parser.parse_args()


def fail(message):
    sys.exit(f"power_parts: {message}")


def cell_kind(cell):
    kind = cell.removeprefix("sky130_fd_sc_hd__")
    return re.sub(r"_\d+$", "", kind)


ENABLE_FLOP = re.compile(r"^sedfxtp$")
OTHER_FLOP = re.compile(r"^(s?df\w*|s?edf\w*|dl[xr]\w*)$")
CLOCK_GATE = re.compile(r"^s?dlclkp$")
BUFFER = re.compile(r"^(clkinv|clkinvlp|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal\w+|buf|inv|bufbuf|bufinv)$")
CLOCK_KIND = re.compile(r"^(clkinv|clkinvlp|clkbuf|clkdlybuf4s\d+|dlygate4sd\d)$")
PHYSICAL = re.compile(r"^(fill|decap|tapvpwrvgnd|diode)$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO", "dout0", "dout1"}


# ============================================================================
# Per-instance power
# ============================================================================

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
power = {}
try:
    with open(args.power) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{args.power}: header {header} is not {COLUMNS}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{args.power}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{args.power}:{number}: a power field is not a number")
            if not all(math.isfinite(value) for value in values):
                fail(f"{args.power}:{number}: a power field is not finite")
            if fields[0] in power:
                fail(f"{args.power}:{number}: instance {fields[0]} given twice")
            power[fields[0]] = (fields[1], *values)
except OSError as error:
    fail(f"cannot read {args.power}: {error}")
if not power:
    fail(f"{args.power}: no instance rows")


# ============================================================================
# Report figures and the fixed SRAM figure
# ============================================================================

try:
    with open(args.report) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    fail(f"cannot read {args.report}: {error}")
figures = report.get("figures") if isinstance(report, dict) else None
if not isinstance(figures, dict):
    fail(f"{args.report}: no figures section")
for name in ("power_mw", "macro_power_mw"):
    if not isinstance(figures.get(name), (int, float)):
        fail(f"{args.report}: figure {name} is missing or not a number")
report_total_mw = figures["power_mw"]
report_macro_mw = figures["macro_power_mw"]
if report_total_mw <= 0:
    fail(f"{args.report}: power_mw is {report_total_mw}")

try:
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {args.limits}: {error}")
macro_fixed_mw = limits.get("power", {}).get("macro_mw")
if not isinstance(macro_fixed_mw, dict) or not macro_fixed_mw:
    fail(f"{args.limits}: no [power] macro_mw entries")
for cell, value in macro_fixed_mw.items():
    if not isinstance(value, (int, float)):
        fail(f"{args.limits}: macro_mw.{cell} is not a number")


# ============================================================================
# Activity: ports and pins
# ============================================================================

ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
activity = {}
applied = False
try:
    with open(args.activity) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                applied = file.read().rstrip().endswith("}")
                break
            match = ENTRY.match(line)
            if not match:
                fail(f"{args.activity}:{number}: cannot parse {line[:80]!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                toggles, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{args.activity}:{number}: activity values are not numbers")
            if not (toggles >= 0 and 0 <= probability <= 1):
                fail(f"{args.activity}:{number}: activity {toggles} {probability} out of range")
            activity[name] = (toggles, probability)
except OSError as error:
    fail(f"cannot read {args.activity}: {error}")

# The file ends with the loop that applies the entries, so its absence means a cut file.
if not applied:
    fail(f"{args.activity}: the closing foreach block is missing, so the file is incomplete")


def pin_activity(instance, pin):
    name = f"{instance}.{pin}"
    if name not in activity:
        fail(f"{args.activity}: no activity for pin {name}")
    return activity[name]


clock_toggles = {}
for clock in args.clocks:
    if clock not in activity:
        fail(f"{args.activity}: no activity for clock port {clock}")
    clock_toggles[clock] = activity[clock][0]
    if clock_toggles[clock] <= 0:
        fail(f"{args.activity}: clock port {clock} does not toggle")


# ============================================================================
# Netlist: instances, pins and nets
# ============================================================================

STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s(){}]*)\s*\)")
DECLARATION = ("module", "input", "output", "inout", "wire", "assign")


def net_name(text):
    return text.strip().removeprefix("\\").strip()


try:
    with open(args.netlist) as file:
        text = file.read()
except OSError as error:
    fail(f"cannot read {args.netlist}: {error}")
if text.count("endmodule") != 1:
    fail(f"{args.netlist}: expected exactly one flat module ending in endmodule")
body = text[:text.index("endmodule")]

cells = {}
pins = {}
loads = defaultdict(list)
driver = {}
ports = set()
for statement in body.split(";"):
    statement = statement.strip()
    if not statement:
        continue
    keyword = statement.split(None, 1)[0]
    if keyword in DECLARATION:
        if keyword == "assign":
            fail(f"{args.netlist}: assign statements are not handled: {statement[:80]!r}")
        if keyword == "input":
            declared = re.match(r"input\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not declared:
                fail(f"{args.netlist}: cannot parse {statement[:80]!r}")
            name = net_name(declared.group(4))
            if declared.group(1):
                first, last = sorted((int(declared.group(2)), int(declared.group(3))))
                ports.update(f"{name}[{bit}]" for bit in range(first, last + 1))
            else:
                ports.add(name)
        continue
    match = STATEMENT.match(statement)
    if not match:
        fail(f"{args.netlist}: cannot parse statement {statement[:80]!r}")
    cell, instance, connections = match.group(1), net_name(match.group(2)), match.group(3)
    if instance in cells:
        fail(f"{args.netlist}: instance {instance} given twice")
    cells[instance] = cell
    found = CONNECTION.findall(connections)
    if connections.count(".") and not found and connections.strip():
        fail(f"{args.netlist}: cannot parse the pins of {instance}")
    pins[instance] = {}
    for pin, net in found:
        if net.startswith("{"):
            pins[instance][pin] = [net_name(bit) for bit in net[1:-1].split(",")]
            continue
        net = net_name(net)
        if not net:
            continue
        pins[instance][pin] = net
        if pin in OUTPUT_PINS:
            if net in driver:
                fail(f"{args.netlist}: net {net} has two drivers")
            driver[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))

for clock in args.clocks:
    if clock not in ports:
        fail(f"{args.netlist}: clock {clock} is not an input port")

missing = sorted(set(power) ^ set(cells))
if missing:
    fail(f"{args.power} and {args.netlist} differ in {len(missing)} instances, e.g. {missing[0]}")
for instance, (cell, *_) in power.items():
    if cell and cells[instance] != cell:
        fail(f"{args.power}: {instance} is {cell}, the netlist has {cells[instance]}")


# ============================================================================
# Clock network: tree cells forward from the ports, sinks traced back
# ============================================================================

tree = set()
for clock in args.clocks:
    pending = [clock]
    while pending:
        net = pending.pop()
        for instance, pin in loads[net]:
            kind = cell_kind(cells[instance])
            if BUFFER.match(kind) and pin == "A" and instance not in tree:
                tree.add(instance)
                pending.append(pins[instance].get("X") or pins[instance].get("Y"))
            elif CLOCK_GATE.match(kind) and pin == "CLK":
                pending.append(pins[instance]["GCLK"])


def unit_gate(instance):
    return re.sub(r"\.u_cell(_\d+)?$", "", instance)


def trace_clock(net):
    """Return (first gate or None, root port or driving cell) behind a clock net."""
    gate = None
    for _ in range(100):
        if net in ports:
            return gate, net
        if net not in driver:
            fail(f"{args.netlist}: clock net {net} has no driver")
        instance, pin = driver[net]
        kind = cell_kind(cells[instance])
        if BUFFER.match(kind):
            net = pins[instance]["A"]
        elif CLOCK_GATE.match(kind):
            gate = gate or unit_gate(instance)
            net = pins[instance]["CLK"]
        else:
            return gate, f"driven by {cells[instance]} {instance}"
    fail(f"{args.netlist}: clock net {net} loops")


trace_cache = {}


def clock_of(instance):
    net = pins[instance].get("CLK")
    if net is None:
        fail(f"{args.netlist}: {instance} has no CLK pin")
    if net not in trace_cache:
        trace_cache[net] = trace_clock(net)
    return trace_cache[net]


def clock_share(instance, clock=None):
    """Clock-pin toggles per toggle of its own clock port, or of the port named."""
    gate, root = clock_of(instance)
    if root not in clock_toggles:
        fail(f"{args.netlist}: clock of {instance} is not a clock port ({root})")
    return pin_activity(instance, "CLK")[0] / clock_toggles[clock or root]


# ============================================================================
# Parts
# ============================================================================

PARTS = ["SRAM, fixed figure of the limits", "SRAM, macro model", "Enable flops (sedfxtp)",
         "Other flops", "Clock tree cells", "Gate copies (sdlclkp)", "Other logic"]


def part_of(instance):
    kind = cell_kind(cells[instance])
    if cells[instance] in macro_fixed_mw or kind.startswith("sky130_sram"):
        return PARTS[1]
    if ENABLE_FLOP.match(kind):
        return PARTS[2]
    if OTHER_FLOP.match(kind):
        return PARTS[3]
    if instance in tree:
        return PARTS[4]
    if CLOCK_GATE.match(kind):
        return PARTS[5]
    return PARTS[6]


part_mw = defaultdict(float)
part_count = defaultdict(int)
part_kinds = defaultdict(lambda: defaultdict(int))
instance_part = {}
for instance, (cell, internal, switching, leakage, total) in power.items():
    part = part_of(instance)
    instance_part[instance] = part
    part_mw[part] += total * 1e3
    part_count[part] += 1
    part_kinds[part][cell_kind(cells[instance])] += 1

macros = sorted(instance for instance in cells if instance_part[instance] == PARTS[1])
if not macros:
    fail(f"{args.netlist}: no SRAM macro instance")
for instance in macros:
    if cells[instance] not in macro_fixed_mw:
        fail(f"{args.limits}: no macro_mw for {cells[instance]}")
    part_mw[PARTS[0]] += macro_fixed_mw[cells[instance]]
part_count[PARTS[0]] = len(macros)

parts_total_mw = sum(part_mw.values())
macro_total_mw = part_mw[PARTS[0]] + part_mw[PARTS[1]]


NUMBER = re.compile(r"^[-+]?[\d.]+$|^-$")


def aligned(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    numeric = [all(NUMBER.match(str(row[column])) for row in rows if str(row[column]))
               for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if numeric[column] else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))).rstrip())


def kinds_text(kinds):
    return ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))


print(f"power rows {len(power)}, activity entries {len(activity)}, netlist instances {len(cells)}, "
      f"clock tree cells {len(tree)}")
rows = [[part, part_count[part], f"{part_mw[part]:.3f}", f"{100 * part_mw[part] / report_total_mw:.1f}"]
        for part in PARTS]
rows.append(["Sum of parts", sum(part_count[part] for part in PARTS[1:]), f"{parts_total_mw:.3f}", ""])
rows.append(["Report power_mw", "", f"{report_total_mw:.3f}", ""])
aligned("Parts", ["Part", "Cells", "mW", "%"], rows)
print(f"check: parts {parts_total_mw:.4f} mW, report {report_total_mw:.4f} mW, "
      f"difference {parts_total_mw - report_total_mw:+.4f} mW")
print(f"check: SRAM parts {macro_total_mw:.4f} mW, report macro_power_mw {report_macro_mw:.4f} mW, "
      f"difference {macro_total_mw - report_macro_mw:+.4f} mW")
if abs(parts_total_mw - report_total_mw) > args.tolerance_mw:
    fail(f"parts add to {parts_total_mw:.4f} mW, not the report's {report_total_mw:.4f} mW")
if abs(macro_total_mw - report_macro_mw) > args.tolerance_mw:
    fail(f"SRAM parts add to {macro_total_mw:.4f} mW, not the report's {report_macro_mw:.4f} mW")
for part in PARTS[1:]:
    print(f"kinds in {part}: {kinds_text(part_kinds[part])}")

off_tree = defaultdict(float)
for instance, part in instance_part.items():
    kind = cell_kind(cells[instance])
    if part == PARTS[6] and CLOCK_KIND.match(kind):
        off_tree["clock-kind cells off the clock nets"] += power[instance][4] * 1e3
    if part == PARTS[6] and PHYSICAL.match(kind):
        off_tree["fill, tap and diode cells"] += power[instance][4] * 1e3
for name, value in off_tree.items():
    print(f"within other logic: {name} {value:.3f} mW")


# ============================================================================
# Units
# ============================================================================

def unit_of(instance):
    if instance in tree:
        return "clock tree cells"
    if instance.startswith("spare_"):
        return "spare cells"
    if "." in instance:
        return instance.split(".", 1)[0]
    if re.fullmatch(r"_\d+_", instance):
        return "(synthesis cells without hierarchy)"
    return "(" + re.sub(r"[_\d]+$", "", instance) + ")"


SHORT = {PARTS[1]: "SRAM", PARTS[2]: "Enable flops", PARTS[3]: "Other flops",
         PARTS[4]: "Tree", PARTS[5]: "Gates", PARTS[6]: "Other"}
unit_mw = defaultdict(lambda: defaultdict(float))
unit_count = defaultdict(int)
for instance, part in instance_part.items():
    unit = unit_of(instance)
    unit_mw[unit][part] += power[instance][4] * 1e3
    unit_count[unit] += 1
rows = []
for unit in sorted(unit_mw, key=lambda name: -sum(unit_mw[name].values())):
    total = sum(unit_mw[unit].values())
    rows.append([unit, unit_count[unit]] + [f"{unit_mw[unit][part]:.3f}" for part in SHORT] + [f"{total:.3f}"])
aligned("Units (mW; SRAM without the fixed figure)", ["Unit", "Cells"] + list(SHORT.values()) + ["Total"], rows)


# ============================================================================
# SRAM ports
# ============================================================================

def liberty_groups(text):
    """Nested (name, argument, body text) groups of a Liberty file."""
    groups = []
    for match in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{", text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        if depth:
            fail(f"{args.macro_liberty}: group {match.group(1)}({match.group(2)}) is not closed")
        groups.append((match.group(1), match.group(2).strip(), match.start(), position))
    return groups


try:
    with open(args.macro_liberty) as file:
        liberty = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
except OSError as error:
    fail(f"cannot read {args.macro_liberty}: {error}")
units = {}
for attribute in ("time_unit", "leakage_power_unit"):
    match = re.search(attribute + r'\s*:\s*"1(ns|ps|mW|uW|nW)"', liberty)
    if not match:
        fail(f"{args.macro_liberty}: no {attribute} of the form 1ns or 1mW")
    units[attribute] = {"ns": 1e-9, "ps": 1e-12, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9}[match.group(1)]
energy_unit_j = units["time_unit"] * units["leakage_power_unit"]

library_groups = liberty_groups(liberty)
pin_groups = [group for group in library_groups if group[0] == "pin"]
edge_energy = {}
internal_pins = set()
for name, argument, start, end in library_groups:
    if name != "internal_power":
        continue
    owner = [group for group in pin_groups if group[2] < start and group[3] >= end]
    if not owner:
        fail(f"{args.macro_liberty}: internal_power outside a pin group")
    pin = owner[-1][1]
    internal_pins.add(pin)
    block = liberty[start:end]
    when = re.search(r'when\s*:\s*"([^"]*)"', block)
    values = re.findall(r'(rise|fall)_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"', block)
    if not when or len(values) != 2:
        fail(f"{args.macro_liberty}: internal_power of pin {pin} is not a scalar pair with a when")
    energy = sum(float(value) for _, value in values) / 2 * energy_unit_j
    selected = re.search(r"(^|[^\w!])csb\d", when.group(1)) is None
    edge_energy.setdefault(pin, {}).setdefault(selected, []).append(energy)
print(f"\nmacro Liberty: internal power on pins {', '.join(sorted(internal_pins))}")
for pin in ("clk0", "clk1"):
    if pin not in edge_energy or set(edge_energy[pin]) != {True, False}:
        fail(f"{args.macro_liberty}: pin {pin} lacks selected and deselected internal power")
    print(f"energy per {pin} edge: selected {min(edge_energy[pin][True]) * 1e12:.4f} to "
          f"{max(edge_energy[pin][True]) * 1e12:.4f} pJ, deselected "
          f"{min(edge_energy[pin][False]) * 1e12:.4f} to {max(edge_energy[pin][False]) * 1e12:.4f} pJ")

rows = []
duties = []
clock_mw_total = deselected_mw_total = 0.0
macro_internal_mw = 0.0
for instance in macros:
    macro_internal_mw += power[instance][1] * 1e3
    for port in (0, 1):
        select_high = pin_activity(instance, f"csb{port}")[1]
        edge_toggles = pin_activity(instance, f"clk{port}")[0]
        gate, root = trace_clock(pins[instance][f"clk{port}"])
        if root not in clock_toggles:
            fail(f"{args.netlist}: clk{port} of {instance} is not on a clock port ({root})")
        duty = 1 - select_high
        selected = statistics.mean(edge_energy[f"clk{port}"][True])
        deselected = statistics.mean(edge_energy[f"clk{port}"][False])
        clock_mw = edge_toggles * (duty * selected + (1 - duty) * deselected) * 1e3
        deselected_mw = edge_toggles * (1 - duty) * deselected * 1e3
        duties.append(duty)
        clock_mw_total += clock_mw
        deselected_mw_total += deselected_mw
        rows.append([instance, port, f"{100 * duty:.2f}", f"{edge_toggles / clock_toggles[root]:.3f}",
                     gate or "none", f"{clock_mw:.3f}", f"{deselected_mw:.3f}"])
aligned("SRAM ports", ["Macro", "Port", "Duty %", "Edge share", "Gate", "Clock mW", "Deselected mW"], rows)
print(f"mean duty over {len(duties)} ports {100 * statistics.mean(duties):.2f}%")
print(f"model clock power {clock_mw_total:.3f} mW (macro internal power in the report "
      f"{macro_internal_mw:.3f} mW), at deselected edges {deselected_mw_total:.3f} mW")


# ============================================================================
# Enable flops and their groups
# ============================================================================

def register_name(instance):
    name = instance.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", name)


enable_flops = sorted(instance for instance, part in instance_part.items() if part == PARTS[2])
groups = defaultdict(list)
for instance in enable_flops:
    net = pins[instance].get("DE")
    if net is None:
        fail(f"{args.netlist}: enable flop {instance} has no DE net")
    groups[net].append(instance)

flop_duty = {}
flop_share = {}
for net, members in groups.items():
    if len({pin_activity(instance, "DE") for instance in members}) != 1:
        fail(f"{args.activity}: pins of DE net {net} differ in activity")
    for instance in members:
        flop_duty[instance] = pin_activity(instance, "DE")[1]
        flop_share[instance] = clock_share(instance)

duty_values = [flop_duty[instance] for instance in enable_flops]
share_values = [flop_share[instance] for instance in enable_flops]
print(f"\nenable flops {len(enable_flops)} in {len(groups)} groups by DE net")
print(f"enable duty, flop-weighted: mean {100 * statistics.mean(duty_values):.2f}%, "
      f"median {100 * statistics.median(duty_values):.2f}%")
main_clock = args.clocks[0]
print(f"clock-pin toggle share: mean {100 * statistics.mean(share_values):.2f}% of the cycles of each "
      f"flop's own clock, {100 * statistics.mean(clock_share(i, main_clock) for i in enable_flops):.2f}% "
      f"per cycle of {main_clock}")
removed = sum(max(flop_share[instance] - flop_duty[instance], 0) for instance in enable_flops)
print(f"clock-pin edges in cycles without the enable: {100 * removed / sum(share_values):.1f}% of the "
      f"enable flops' edges")
internal_removed = sum(power[instance][1] * 1e3 * max(flop_share[instance] - flop_duty[instance], 0)
                       / flop_share[instance] for instance in enable_flops if flop_share[instance] > 0)
print(f"enable flops: internal {sum(power[i][1] for i in enable_flops) * 1e3:.3f} mW, switching "
      f"{sum(power[i][2] for i in enable_flops) * 1e3:.3f} mW, leakage "
      f"{sum(power[i][3] for i in enable_flops) * 1e3:.3f} mW; internal power in the same share "
      f"{internal_removed:.3f} mW")

flops = [instance for instance, part in instance_part.items() if part in (PARTS[2], PARTS[3])]
flop_kinds = defaultdict(list)
for instance in flops:
    flop_kinds[cell_kind(cells[instance])].append(instance)
rows = [[kind, len(members), f"{sum(power[i][4] for i in members) * 1e3:.3f}",
         f"{100 * statistics.mean(clock_share(i, main_clock) for i in members):.2f}",
         f"{100 * statistics.mean(clock_share(i) for i in members):.2f}"]
        for kind, members in sorted(flop_kinds.items(), key=lambda item: -len(item[1]))]
aligned("Flops by kind", ["Kind", "Flops", "mW", f"Clock share per {main_clock} cycle %",
        "Clock share per own cycle %"], rows)

# Gates behind which the registers stand
by_gate = defaultdict(lambda: defaultdict(list))
for instance in flops:
    gate, root = clock_of(instance)
    by_gate[gate or f"{root} (ungated)"][instance_part[instance]].append(instance)
rows = []
for gate in sorted(by_gate):
    enabled, other = by_gate[gate][PARTS[2]], by_gate[gate][PARTS[3]]
    rows.append([gate, len(enabled), len(other),
                 f"{100 * statistics.mean(flop_duty[i] for i in enabled):.2f}" if enabled else "-",
                 f"{100 * statistics.mean(flop_share[i] for i in enabled):.2f}" if enabled else "-",
                 f"{sum(power[i][4] for i in enabled) * 1e3:.3f}",
                 f"{100 * statistics.mean(clock_share(i) for i in other):.2f}" if other else "-",
                 f"{sum(power[i][4] for i in other) * 1e3:.3f}"])
aligned("Flops by the gate ahead of them", ["Gate", "Enable flops", "Other flops", "Enable duty %",
        "Clock share %", "Enable flops mW", "Other clock share %", "Other flops mW"], rows)


def group_record(net, members):
    registers = defaultdict(int)
    for instance in members:
        registers[register_name(instance)] += 1
    gates = sorted({clock_of(instance)[0] or f"{clock_of(instance)[1]} (ungated)" for instance in members})
    return {
        "net": net,
        "width": len(members),
        "duty": flop_duty[members[0]],
        "share": statistics.mean(flop_share[instance] for instance in members),
        "mw": sum(power[instance][4] for instance in members) * 1e3,
        "gate": ",".join(gates),
        "units": ",".join(sorted({instance.split(".", 1)[0] for instance in members})),
        "registers": ",".join(f"{name}:{count}" for name, count in sorted(registers.items())),
    }


records = [group_record(net, members) for net, members in groups.items()]
split_registers = defaultdict(set)
for record in records:
    for entry in record["registers"].split(","):
        split_registers[entry.rsplit(":", 1)[0]].add(record["net"])
print(f"registers whose flops stand on more than one DE net: "
      f"{sum(1 for nets in split_registers.values() if len(nets) > 1)} of {len(split_registers)}")

BANDS = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, 127), (128, 10 ** 9)]


def width_bands(title, chosen):
    rows = []
    for low, high in BANDS:
        band = [record for record in chosen if low <= record["width"] <= high]
        flops_in_band = sum(record["width"] for record in band)
        label = f"{low}" if low == high else (f"{low} and more" if high >= 10 ** 9 else f"{low} to {high}")
        rows.append([label, len(band), flops_in_band, f"{sum(record['mw'] for record in band):.3f}",
                     f"{100 * sum(record['duty'] * record['width'] for record in band) / flops_in_band:.2f}"
                     if flops_in_band else "-"])
    aligned(title, ["Width", "Groups", "Flops", "mW", "Enable duty %"], rows)
    widths = defaultdict(int)
    for record in chosen:
        widths[record["width"]] += 1
    print("groups by exact width: " + ", ".join(f"{width}:{count}" for width, count in sorted(widths.items())))


width_bands("Group widths, by DE net", records)

# Synthesis and repair buffer an enable into copies, so one register can span several DE nets.
NON_INVERTING = re.compile(r"^(buf|clkbuf|bufbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal\w+)$")


def enable_source(net):
    for _ in range(100):
        if net not in driver:
            return net
        instance, pin = driver[net]
        if not NON_INVERTING.match(cell_kind(cells[instance])):
            return net
        net = pins[instance]["A"]
    fail(f"{args.netlist}: enable net {net} loops")


sources = defaultdict(list)
for net, members in groups.items():
    sources[enable_source(net)].extend(members)
source_records = [group_record(net, members) for net, members in sources.items()]
for record in source_records:
    if len({flop_duty[instance] for instance in sources[record["net"]]}) != 1:
        fail(f"{args.activity}: flops behind enable source {record['net']} differ in DE activity")
width_bands(f"Group widths, by enable source behind buffers ({len(source_records)} groups)", source_records)


def group_rows(chosen):
    return [[record["net"], record["width"], f"{100 * record['duty']:.2f}", f"{100 * record['share']:.1f}",
             f"{record['mw']:.3f}", record["gate"], record["registers"]] for record in chosen]


for kind, chosen in (("DE net", records), ("enable source", source_records)):
    header = [kind, "Width", "Duty %", "Clock %", "mW", "Gate", "Registers (flops)"]
    widest = sorted(chosen, key=lambda record: (-record["width"], -record["mw"]))[:args.top]
    aligned(f"The {args.top} widest groups by {kind}", header, group_rows(widest))
    heaviest = sorted(chosen, key=lambda record: -record["mw"])[:args.top]
    aligned(f"The {args.top} groups with most power by {kind}", header, group_rows(heaviest))

if args.groups:
    with open(args.groups, "w") as file:
        file.write("de_net\tenable_source\twidth\tenable_duty\tclock_share\tpower_mw\tgate\tunits\tregisters\n")
        for record in sorted(records, key=lambda record: -record["mw"]):
            file.write(f"{record['net']}\t{enable_source(record['net'])}\t{record['width']}\t"
                       f"{record['duty']:.6g}\t{record['share']:.6g}\t{record['mw']:.6g}\t{record['gate']}\t"
                       f"{record['units']}\t{record['registers']}\n")
    print(f"groups written to {args.groups}")


# ============================================================================
# Wrapper registers
# ============================================================================

wrappers = {macro.rsplit(".", 1)[0] for macro in macros if "." in macro}
wrapper_registers = defaultdict(list)
for instance in flops:
    unit = instance.split(".", 1)[0]
    if unit in wrappers:
        wrapper_registers[(register_name(instance).split(".", 1)[1], instance_part[instance])].append(instance)
rows = []
for (name, part), members in sorted(wrapper_registers.items()):
    kinds = defaultdict(int)
    for instance in members:
        kinds[cell_kind(cells[instance])] += 1
    rows.append([name, SHORT[part], len(members), kinds_text(kinds),
                 f"{100 * statistics.mean(clock_share(i) for i in members):.1f}",
                 f"{sum(power[i][4] for i in members) * 1e3:.3f}"])
aligned(f"Registers of the {len(wrappers)} SRAM wrappers", ["Register", "Part", "Flops", "Kinds",
        "Clock share %", "mW"], rows)


# ============================================================================
# Unit gates
# ============================================================================

copies = defaultdict(list)
for instance, cell in cells.items():
    if CLOCK_GATE.match(cell_kind(cell)):
        copies[unit_gate(instance)].append(instance)
rows = []
for gate in sorted(copies):
    members = copies[gate]
    enable = [pin_activity(instance, "GATE")[1] for instance in members]
    shares = []
    for instance in members:
        root = trace_clock(pins[instance]["CLK"])[1]
        if root not in clock_toggles:
            fail(f"{args.netlist}: {instance} is not on a clock port ({root})")
        shares.append(pin_activity(instance, "GCLK")[0] / clock_toggles[root])
    nets = {pins[instance]["GATE"] for instance in members}
    behind = sum(len(by_gate[gate][part]) for part in (PARTS[2], PARTS[3]))
    rows.append([gate, len(members), len(nets), f"{100 * min(enable):.2f}", f"{100 * max(enable):.2f}",
                 f"{100 * statistics.mean(shares):.2f}", behind,
                 f"{sum(power[i][4] for i in members) * 1e3:.3f}"])
aligned("Unit gates", ["Gate", "Copies", "GATE nets", "Enable duty min %", "max %", "GCLK share %",
        "Flops behind", "Copies mW"], rows)
