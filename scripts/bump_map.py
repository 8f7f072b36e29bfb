#!/usr/bin/env python3
"""Writes the sign-off's power sources for the top level from its bump array and its finished DEF."""

import argparse
import math
import re
import sys

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"
WIRE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\w+)\s+(\d+)\s+(?:\+\s*SHAPE\s+\w+\s+)?(?:\+\s*MASK\s+\d+\s+)?"
                  + POINT + r"\s*" + POINT)
RECT = re.compile(r"\+\s*RECT\s+(\w+)\s+(?:\+\s*MASK\s+\d+\s+)?" + POINT + r"\s*" + POINT)


class BumpError(Exception):
    pass


def read_def(path, layer, nets):
    """Die box and the straps of each net on the layer, in microns."""
    units = None
    die = None
    straps = {net: [] for net in nets}
    net = None
    in_special = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                corners = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif in_special:
                if words[0] == "-":
                    net = words[1]
                if net not in straps:
                    continue
                for match in WIRE.finditer(line):
                    if match.group(1) == layer:
                        straps[net].append(wire_box(match, int(match.group(2))))
                for match in RECT.finditer(line):
                    if match.group(1) == layer:
                        straps[net].append(rect_box(match))
    if units is None or die is None:
        raise BumpError(f"{path} has no UNITS or DIEAREA")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    straps = {net: [tuple(value * scale for value in box) for box in boxes] for net, boxes in straps.items()}
    return die, straps


def coordinates(match, first):
    x1, y1, x2, y2 = (match.group(index) for index in range(first, first + 4))
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    return int(x1), int(y1), int(x2), int(y2)


def wire_box(match, width):
    x1, y1, x2, y2 = coordinates(match, 3)
    half = width // 2
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)


def rect_box(match):
    x1, y1, x2, y2 = coordinates(match, 2)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def lattice(low, high, pitch, pad):
    """Centres of the most pads at this pitch that fit between low and high, centred."""
    count = int(math.floor((high - low - pad) / pitch + 1e-9)) + 1
    if count < 1:
        raise BumpError(f"no {pad:g} um pad fits in {high - low:g} um")
    first = (low + high - (count - 1) * pitch) / 2
    return [first + index * pitch for index in range(count)]


def feed_points(pad_box, straps):
    """Points along each strap whose whole width lies under the pad, one strap width apart, covering the overlap."""
    left, bottom, right, top = pad_box
    points = []
    for x1, y1, x2, y2 in straps:
        upright = (x2 - x1) <= (y2 - y1)
        width = (x2 - x1) if upright else (y2 - y1)
        if upright:
            across, along = (x1, x2), (max(y1, bottom), min(y2, top))
            span = (left, right)
        else:
            across, along = (y1, y2), (max(x1, left), min(x2, right))
            span = (bottom, top)
        if across[0] < span[0] or across[1] > span[1] or along[1] - along[0] < width:
            continue
        centre = (across[0] + across[1]) / 2
        count = int(math.floor((along[1] - along[0]) / width + 1e-9))
        start = (along[0] + along[1] - (count - 1) * width) / 2
        for index in range(count):
            position = start + index * width
            points.append((centre, position) if upright else (position, centre))
    return points


def bump_map(die, straps, pitch, pad, shift, power, ground):
    """Rails alternate along rows and columns, the power bump in the south-west corner."""
    columns = [x + shift[0] for x in lattice(die[0], die[2], pitch[0], pad)]
    rows = [y + shift[1] for y in lattice(die[1], die[3], pitch[1], pad)]
    if columns[0] - pad / 2 < die[0] or columns[-1] + pad / 2 > die[2] or rows[0] - pad / 2 < die[1] or rows[-1] + pad / 2 > die[3]:
        raise BumpError(f"a shift of {shift[0]:g}, {shift[1]:g} um moves pads off the die")
    sources = {power: [], ground: []}
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            net = power if (row + column) % 2 == 0 else ground
            pad_box = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
            points = feed_points(pad_box, straps[net])
            if not points:
                raise BumpError(f"the {net} bump at ({x:.3f}, {y:.3f}) has no {net} strap under its {pad:g} um pad")
            sources[net].append(((x, y), points))
    return columns, rows, sources


def write_toml(path, header, sources):
    lines = [header, "", "[power.sources]"]
    for net, bumps in sources.items():
        lines.append(f"{net} = [")
        for (x, y), points in bumps:
            lines.append(f"  # bump at ({x:.3f}, {y:.3f})")
            lines.extend(f'  ["{layer}", {px:.3f}, {py:.3f}],' for layer, px, py in points)
        lines.append("]")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="the top's finished DEF")
    parser.add_argument("output", help="TOML file for the sign-off configuration to include")
    parser.add_argument("--pitch", type=float, nargs="+", default=[36.0], metavar="UM",
                        help="bump pitch across and along the die, or one value for both (default 36)")
    parser.add_argument("--pad", type=float, default=16.0, metavar="UM", help="bump pad size (default 16)")
    parser.add_argument("--shift", type=float, nargs=2, default=[0.0, 0.0], metavar="UM",
                        help="move the array from the centre of the die, across and along (default 0 0)")
    parser.add_argument("--layer", default="M9", help="top layer of the grid, under the pads (default M9)")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()
    pitch = args.pitch * 2 if len(args.pitch) == 1 else args.pitch
    if len(pitch) != 2 or min(pitch) <= 0 or args.pad <= 0:
        parser.error("--pitch takes one or two positive values, and --pad a positive one")

    try:
        die, straps = read_def(args.def_file, args.layer, [args.power, args.ground])
        for net, boxes in straps.items():
            if not boxes:
                raise BumpError(f"{args.def_file} has no {net} straps on {args.layer}")
        columns, rows, sources = bump_map(die, straps, pitch, args.pad, args.shift, args.power, args.ground)
    except (BumpError, OSError) as error:
        sys.exit(f"bump_map: {error}")

    sources = {net: [(centre, [(args.layer, x, y) for x, y in points]) for centre, points in bumps]
               for net, bumps in sources.items()}
    header = (f"# generated by scripts/bump_map.py from {args.def_file}: {len(columns)} x {len(rows)} bumps at "
              f"{pitch[0]:g} x {pitch[1]:g} um, {args.pad:g} um pads"
              + (f", shifted {args.shift[0]:g}, {args.shift[1]:g} um" if any(args.shift) else "")
              + f", feeding the {args.layer} straps under each pad")
    write_toml(args.output, header, sources)
    for net, bumps in sources.items():
        print(f"{net}: {len(bumps)} bumps, {sum(len(points) for _, points in bumps)} feed points on {args.layer}")


if __name__ == "__main__":
    main()
