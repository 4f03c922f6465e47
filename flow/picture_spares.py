#!/usr/bin/env python3
# ============================================================================
# picture_spares.py: spare clusters outlined on a layout picture
# ============================================================================

"""Outline each spare cluster of a DEF on its layout picture.

The picture's scale is read from the die outline that the layout viewer
draws, so that the marks follow the picture whatever its margins. Needs
ImageMagick (convert).
"""

import argparse
import re
import statistics
import subprocess
import sys

SPARE = re.compile(r"^\s*-\s+spare_(\S+)_[a-z]+[0-9]*\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"picture_spares: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path, widths):
    units = None
    die = None
    clusters = {}
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if die is None:
                found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    die = [int(value) for value in found.groups()]
            found = SPARE.match(line)
            if found:
                cluster, master, x, y = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
                if master not in widths:
                    fail(f"no width for cell {master}")
                box = clusters.setdefault(cluster, [x, y, x, y])
                box[0] = min(box[0], x)
                box[1] = min(box[1], y)
                box[2] = max(box[2], x + widths[master] * units)
                box[3] = max(box[3], y + 2.72 * units)
    if units is None or die is None:
        fail(f"{path} has no units or die area")
    if not clusters:
        fail(f"{path} has no spare cells")
    return units, die, clusters


def read_widths(path):
    widths = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if found and macro:
                widths[macro] = float(found.group(1))
    if not widths:
        fail(f"{path} holds no cell sizes")
    return widths


def pixels(image, geometry):
    """Non-black pixels of a one-pixel-wide crop, as offsets along it."""
    text = subprocess.run(["convert", image, "-crop", geometry, "+repage", "txt:-"],
                          check=True, capture_output=True, text=True).stdout
    found = []
    for line in text.splitlines()[1:]:
        position, rest = line.split(":", 1)
        x, y = (int(value) for value in position.split(","))
        red, green, blue = (int(value) for value in re.search(r"\((\d+),(\d+),(\d+)", rest).groups())
        if red == green and abs(blue - red) <= 4 and red >= 64:
            found.append(max(x, y))
    return found


def outline(image, width, height):
    """Die outline in pixels (left, top, right, bottom) from its grey lines."""
    lefts, rights, tops, bottoms = [], [], [], []
    for fraction in (0.3, 0.4, 0.6, 0.7):
        row = pixels(image, f"{width}x1+0+{int(height * fraction)}")
        column = pixels(image, f"1x{height}+{int(width * fraction)}+0")
        if row:
            lefts.append(row[0])
            rights.append(row[-1])
        if column:
            tops.append(column[0])
            bottoms.append(column[-1])
    if not (lefts and rights and tops and bottoms):
        fail(f"no die outline found in {image}")
    return [statistics.median(values) for values in (lefts, tops, rights, bottoms)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="cell LEF, for the cells' widths")
    parser.add_argument("--image", required=True, help="picture, outlined in place")
    args = parser.parse_args()

    units, die, clusters = read_def(args.def_file, read_widths(args.lef))
    size = subprocess.run(["identify", "-format", "%w %h", args.image],
                          check=True, capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    left, top, right, bottom = outline(args.image, width, height)
    scale_x = (right - left) / (die[2] - die[0])
    scale_y = (bottom - top) / (die[3] - die[1])
    if abs(scale_x / scale_y - 1) > 0.02:
        fail(f"die outline of {args.image} is not to scale ({scale_x:.6f} against {scale_y:.6f} px a unit)")

    margin = 12 * units
    draws = []
    for box in clusters.values():
        x0 = left + (box[0] - margin - die[0]) * scale_x
        x1 = left + (box[2] + margin - die[0]) * scale_x
        y0 = bottom - (box[3] + margin - die[1]) * scale_y
        y1 = bottom - (box[1] - margin - die[1]) * scale_y
        draws += ["-draw", f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]
    subprocess.run(["convert", args.image, "-fill", "none", "-stroke", "white", "-strokewidth", "3"]
                   + draws + [args.image], check=True)
    print(f"picture_spares: {len(clusters)} spare clusters outlined on {args.image}")


if __name__ == "__main__":
    main()
