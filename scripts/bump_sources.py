#!/usr/bin/env python3
"""Bump feed points for the static IR analysis

Usage: scripts/bump_sources.py DEF [--check TOML]

Prints the [power] sources of the sign-off configuration: for each power
bump over the block, points on the M9 straps of its rail that lie under the
bump's pad. With --check, the lines in TOML must equal the printed ones.

Seen to fail on a copy of the sign-off configuration with one VDD point moved
off its strap: "does not hold the feed points of sources.VDD", exit 1.
"""
import re
import sys

# Bump array assumed over the block (see the specification, Power grid)
pitch = 40.0
pad = 20.0
first_x = 20.4
first_y = 27.75
points_along = (-8.0, 0.0, 8.0)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_straps(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and die and special):
        fail(f"no units, die area or special nets in {path}")
    scale = float(units.group(1))
    width, height = int(die.group(3)) / scale, int(die.group(4)) / scale
    straps = {}
    for block in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        for wire_width, x0, y0, x1, y1 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            if x0 != x1:
                fail(f"M9 strap of {net} at x {int(x0) / scale} is not upright")
            low, high = sorted((int(y0) / scale, int(y1) / scale))
            straps.setdefault(net, []).append((int(x0) / scale, int(wire_width) / scale, low, high))
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            fail(f"no M9 straps of {net} in {path}")
    return width, height, straps


def sources(width, height, straps):
    points = {"VDD": [], "VSS": []}
    column = 0
    x = first_x
    while x < width:
        row = 0
        y = first_y
        while y < height:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            under = [strap for strap in straps[net] if abs(strap[0] - x) <= (pad - strap[1]) / 2]
            if not under:
                fail(f"no {net} strap under the bump at ({x}, {y})")
            for strap_x, _, low, high in under:
                for offset in points_along:
                    if not low <= y + offset <= high:
                        fail(f"point ({strap_x}, {y + offset}) is off the {net} strap")
                    points[net].append((strap_x, round(y + offset, 3)))
            row += 1
            y += pitch
        column += 1
        x += pitch
    return points


def toml_lines(points):
    lines = []
    for net in ("VDD", "VSS"):
        items = ", ".join(f'["M9", {x:g}, {y:g}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{items}]")
    return lines


def main():
    args = sys.argv[1:]
    if not args:
        fail("usage: bump_sources.py DEF [--check TOML]")
    width, height, straps = read_straps(args[0])
    points = sources(width, height, straps)
    lines = toml_lines(points)
    for net in ("VDD", "VSS"):
        print(f"# {net}: {len(points[net])} points", file=sys.stderr)
    if len(args) == 3 and args[1] == "--check":
        text = open(args[2]).read()
        for line in lines:
            if line not in text.splitlines():
                fail(f"{args[2]} does not hold the feed points of {line.split('=')[0].strip()}")
        print("bump sources: PASS")
        return
    print("\n".join(lines))


if __name__ == "__main__":
    main()
