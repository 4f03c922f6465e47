#!/usr/bin/env python3
# ============================================================================
# picture_change.py: the change's wires and cells drawn on a picture
# ============================================================================

import argparse
import re
import subprocess
import sys

COLOURS = {"met1": "#00e5ff", "met2": "#ffd400", "met3": "#ff40ff"}
CELL_COLOUR = "#40ff40"


def def_sections(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return text, units


def net_routes(text, names):
    routes = {}
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for block in nets.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        segments = []
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = statement.split()
            if not words or words[0] not in COLOURS:
                continue
            layer = words[0]
            statement = re.sub(r"RECT\s*\([^)]*\)", "", statement)
            points = [tuple(pair.split()[:2]) for pair in re.findall(r"\(([^)]*)\)", statement)]
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    segments.append((layer, previous, (x, y)))
                previous = (x, y)
        routes[name] = segments
    return routes


def placed_cells(text, names):
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        if match.group(1) in names:
            cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return cells


def cell_sizes(lef_path):
    sizes = {}
    for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", open(lef_path).read(), re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--area", required=True, help="x0 y0 x1 y1 in um, as drawn")
    parser.add_argument("--image", required=True)
    args = parser.parse_args()

    text, units = def_sections(args.def_path)
    names = [line.split()[0] for line in open(args.nets) if line.strip()]
    used = [line.strip() for line in open(args.cells) if line.strip() and not line.startswith("#")]
    routes = net_routes(text, set(names))
    missing = [name for name in names if name not in routes or not routes[name]]
    if missing:
        sys.exit("picture_change: no route in the DEF for %s" % " ".join(missing))
    cells = placed_cells(text, set(used))
    if len(cells) != len(used):
        sys.exit("picture_change: %d of %d used cells placed in the DEF" % (len(cells), len(used)))
    sizes = cell_sizes(args.lef)

    width, height = [int(value) for value in subprocess.check_output(
        ["identify", "-format", "%w %h", args.image]).split()]
    x0, y0, x1, y1 = [float(value) for value in args.area.split()]

    def pixel(x, y):
        return ((x / units - x0) / (x1 - x0) * width, (y1 - y / units) / (y1 - y0) * height)

    draws = ["-fill", "none", "-strokewidth", "2"]
    for name in names:
        for layer, start, end in routes[name]:
            (ax, ay), (bx, by) = pixel(*start), pixel(*end)
            draws += ["-stroke", COLOURS[layer], "-draw", "line %.1f,%.1f %.1f,%.1f" % (ax, ay, bx, by)]
    for name, (master, x, y) in cells.items():
        cell_width, cell_height = sizes[master]
        ax, ay = pixel(x, y + cell_height * units)
        bx, by = pixel(x + cell_width * units, y)
        draws += ["-stroke", CELL_COLOUR, "-draw", "rectangle %.1f,%.1f %.1f,%.1f" % (ax, ay, bx, by)]
    subprocess.check_call(["convert", args.image] + draws + [args.image])
    print("picture_change: %d nets, %d segments, %d cells drawn on %s" %
          (len(names), sum(len(route) for route in routes.values()), len(cells), args.image))


if __name__ == "__main__":
    main()
