# ============================================================================
# gen_pin_table.py: pin table of the integration notes from a DEF
# ============================================================================

import argparse
import re
import sys
import textwrap

EDGES = ("west", "north", "east", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
# Pins lie on the die edge. One farther inside than this is taken as a misread
# DEF rather than given an edge.
EDGE_REACH = 5.0

BEGIN = ".. pin table begin"
END = ".. pin table end"


class Unreadable(Exception):
    pass


def fail(message):
    raise Unreadable(message)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_pins(path):
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    die_box = [int(value) / dbu for value in die.groups()]

    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    if len(statements) != int(section.group(1)):
        fail(f"{path}: PINS {section.group(1)} announced, {len(statements)} found")

    pins = []
    for statement in statements:
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            fail(f"{path}: unreadable pin statement '{statement[:60]}'")
        name = head.group(1)
        if "+ SPECIAL" in statement or re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            statement)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not direction or len(layers) != 1 or len(places) != 1:
            fail(f"{path}: pin {name} needs one direction, one shape and one place")
        if places[0][2] != "N":
            fail(f"{path}: pin {name} has orientation {places[0][2]}, only N is read")
        layer, lx, ly, ux, uy = layers[0]
        x = (int(places[0][0]) + (int(lx) + int(ux)) / 2) / dbu
        y = (int(places[0][1]) + (int(ly) + int(uy)) / 2) / dbu
        size = ((int(ux) - int(lx)) / dbu, (int(uy) - int(ly)) / dbu)
        pins.append({"name": name, "direction": DIRECTIONS.get(direction.group(1), direction.group(1).lower()),
                     "layer": layer, "x": x, "y": y, "size": size, "edge": edge_of(x, y, die_box, name)})
    return die_box, pins


def edge_of(x, y, die_box, name):
    die_lx, die_ly, die_ux, die_uy = die_box
    distances = {"west": x - die_lx, "east": die_ux - x, "south": y - die_ly, "north": die_uy - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_REACH:
        fail(f"pin {name} lies {distances[edge]:.2f} um inside the die")
    return edge


# ----------------------------------------------------------------------------
# Grouping
# ----------------------------------------------------------------------------

def group_pins(pins):
    groups = {}
    for pin in pins:
        bus = re.match(r"(.+)\[(\d+)\]$", pin["name"])
        base, index = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        key = (base, pin["direction"], pin["edge"], pin["layer"], pin["size"])
        groups.setdefault(key, []).append((index, pin))

    rows = []
    for (base, direction, edge, layer, size), members in groups.items():
        indices = sorted(index for index, _ in members if index is not None)
        if indices:
            if indices != list(range(indices[0], indices[-1] + 1)) or len(indices) != len(members):
                fail(f"bus {base} is split across edges, layers or shapes, or has gaps")
            label = f"{base}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{base}[{indices[0]}]"
        else:
            label = base
        along = [pin["y"] if edge in ("west", "east") else pin["x"] for _, pin in members]
        rows.append({"label": label, "direction": direction, "edge": edge, "layer": layer,
                     "size": size, "count": len(members), "first": min(along), "last": max(along)})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["first"], row["label"]))
    return rows


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def series(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def least_pitch(pins, edge):
    along = sorted(pin["y"] if edge in ("west", "east") else pin["x"] for pin in pins if pin["edge"] == edge)
    return min((b - a for a, b in zip(along, along[1:])), default=None)


def table(rows, pins, source, commit, die_box):
    header = ("Port", "Dir", "Edge", "Layer", "Pin (um)", "Pins", "Along the edge (um)")
    body = []
    for row in rows:
        span = f"{row['first']:.2f}" if row["count"] == 1 else f"{row['first']:.2f} to {row['last']:.2f}"
        body.append((f"``{row['label']}``", row["direction"], row["edge"], row["layer"],
                     f"{row['size'][0]:.2f} x {row['size'][1]:.2f}", str(row["count"]), span))
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    counts = [f"{sum(row['count'] for row in rows if row['edge'] == edge)} ({edge})" for edge in EDGES]
    pitches = [(least_pitch(pins, edge), edge) for edge in EDGES]
    pitches = [f"{pitch:.2f} um ({edge})" for pitch, edge in pitches if pitch]
    of_commit = f" of commit {commit}" if commit else ""
    note = (f"The table below was generated by ``doc/gen_pin_table.py`` from ``{source}``{of_commit}. "
            f"Positions are pin centres from the die's lower left corner (die {die_box[2]:,.2f} x "
            f"{die_box[3]:,.2f} um), as y on the west and east edges and as x on the north and south "
            f"edges. The edges hold {series(counts)} signal pins, with neighbouring centres at least "
            f"{series(pitches)} apart.")
    lines = [BEGIN, ""] + textwrap.wrap(note, 84) + ["", rule, line(header), rule]
    lines += [line(cells) for cells in body]
    lines += [rule, "", END]
    return "\n".join(lines) + "\n"


def replace_block(path, block):
    with open(path) as handle:
        text = handle.read()
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        fail(f"{path}: no '{BEGIN}' ... '{END}' block")
    stop += len(END) + 1
    with open(path, "w") as handle:
        handle.write(text[:start] + block + text[stop:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--source", help="name of the DEF to print in the table's note")
    parser.add_argument("--commit", help="commit whose flow wrote the DEF")
    parser.add_argument("--into", help="document whose marked pin table block is replaced")
    args = parser.parse_args()
    try:
        die_box, pins = read_pins(args.def_file)
        if not pins:
            fail(f"{args.def_file}: no signal pins")
        block = table(group_pins(pins), pins, args.source or args.def_file, args.commit, die_box)
        if args.into:
            replace_block(args.into, block)
        else:
            sys.stdout.write(block)
    except (Unreadable, OSError) as error:
        print(f"gen_pin_table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
