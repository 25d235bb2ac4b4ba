#!/usr/bin/env python3
"""Spare cells used and left"""

import argparse
import collections
import sys

import def_cells

# Pins that a free spare keeps: outputs, clock and scan
KEPT_PINS = {"Y", "QN", "CLK", "SE", "SI"}


def main():
    parser = argparse.ArgumentParser(description="Spare cells used and left in a layout, by type and region of the core")
    parser.add_argument("def_file", help="DEF of the layout")
    parser.add_argument("--grid", type=int, default=3, help="regions along each side of the core")
    parser.add_argument("--spares", default="spare_", help="start of the spare cells' names")
    parser.add_argument("-o", "--output", help="file for the summary as well")
    args = parser.parse_args()

    try:
        layout = def_cells.read(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot read {args.def_file}: {error}")
        return 1
    print(f"read {args.def_file}: {len(layout.components)} cells, {len(layout.nets)} nets")

    # Tie nets are those that a tie cell drives
    ties = set()
    for net, pins in layout.nets.items():
        if any(layout.components.get(inst, ("",))[0].startswith("TIE") for inst, _ in pins):
            ties.add(net)

    # A spare is used once an input other than clock and scan leaves its tie net
    x1, y1, x2, y2 = def_cells.core_box(layout)
    names = ["south", "middle", "north"] if args.grid == 3 else [str(i) for i in range(args.grid)]
    columns = ["west", "centre", "east"] if args.grid == 3 else [str(i) for i in range(args.grid)]
    table = collections.defaultdict(lambda: [0, 0])
    types = set()
    for name, (master, _, x, y, _) in layout.components.items():
        if not name.startswith(args.spares) or master.startswith("TIE"):
            continue
        cell = def_cells.cell_type(master)
        types.add(cell)
        pins = layout.pins.get(name, {})
        used = any(pin not in KEPT_PINS and net not in ties for pin, net in pins.items())
        column = min(args.grid - 1, max(0, (x - x1) * args.grid // (x2 - x1)))
        row = min(args.grid - 1, max(0, (y - y1) * args.grid // (y2 - y1)))
        region = f"{names[row]}-{columns[column]}"
        table[(region, cell)][0 if used else 1] += 1

    regions = [f"{names[row]}-{columns[column]}" for row in reversed(range(args.grid)) for column in range(args.grid)]
    types = sorted(types)
    lines = [f"Spare cells in {args.def_file}, used/left, core {x1 / 1000:.2f} {y1 / 1000:.2f} {x2 / 1000:.2f} {y2 / 1000:.2f} um in {args.grid} x {args.grid} regions",
             f"{'region':16}" + "".join(f"{cell:>12}" for cell in types) + f"{'all':>12}"]
    totals = collections.defaultdict(lambda: [0, 0])
    for region in regions:
        cells = []
        used_all = left_all = 0
        for cell in types:
            used, left = table[(region, cell)]
            totals[cell][0] += used
            totals[cell][1] += left
            used_all += used
            left_all += left
            cells.append(f"{used}/{left}")
        lines.append(f"{region:16}" + "".join(f"{text:>12}" for text in cells) + f"{used_all}/{left_all}".rjust(12))
    used_all = sum(total[0] for total in totals.values())
    left_all = sum(total[1] for total in totals.values())
    lines.append(f"{'core':16}" + "".join(f"{totals[cell][0]}/{totals[cell][1]}".rjust(12) for cell in types)
                 + f"{used_all}/{left_all}".rjust(12))
    print("\n".join(lines))
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
