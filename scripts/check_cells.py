#!/usr/bin/env python3
"""Cromarty-HARQ threshold-voltage mix and spare cells."""

# Run on a placed or routed DEF, or on a netlist for the two shares alone:
#   scripts/check_cells.py build/flow/results/asap7/harq/base/3_place.def
# Standard cells are the components of LEF class CORE, less fill, decap and
# tap cells (CORE SPACER, CORE WELLTAP). Tie cells count. Spares are the cells
# named spare_N_..., as the spare script names them, and their tie cells are
# left out of the spare area because no ECO can use them. A point of the core
# is covered when a spare of every kind (flop, NAND, NOR, XOR, AO22 as the
# mux, inverter) has its centre within 20 um. Every point of the core is
# sampled on a 1 um grid that includes the edges, macros included.
# Seen to fail on a copy of 3_place.def with the components spare_40_* to
# spare_77_* deleted: "FAIL  spare area" and "FAIL  spare reach", exit 1.
# A netlist has no placement, so "FAIL  spare reach" follows on one.

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

import numpy

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

SLVT_SHARE_MAX = 0.32
SPARE_SHARE_MIN = 0.02
SPARE_REACH = 20.0
GRID = 1.0
SPARE_NAME = re.compile(r"^spare_(\d+)_")
SPARE_KINDS = {
    "flop": ("SDFH", "DFF"),
    "NAND": ("NAND",),
    "NOR": ("NOR",),
    "XOR": ("XOR",),
    "mux": ("AO22", "MUX"),
    "inverter": ("INV",),
}

failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def read_lefs():
    paths = sorted((PLATFORM / "lef").glob("*.lef"))
    if not paths:
        raise RuntimeError(f"no LEF files in {PLATFORM / 'lef'}")
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;").strip()
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    print(f"Read {len(sizes)} cell sizes from {len(paths)} LEF files in {PLATFORM / 'lef'}")
    return sizes, classes


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_def(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.index("END COMPONENTS", start.end())
    cells = []
    for statement in re.split(r";\s*\n", text[start.end():end]):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        words = statement.split()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if place is None:
            raise RuntimeError(f"{words[1]} is not placed")
        cells.append((words[1], words[2], int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)))
    if len(cells) != int(start.group(1)):
        raise RuntimeError(f"read {len(cells)} components, the DEF declares {start.group(1)}")

    # Core from the rows
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise RuntimeError("no ROW statements")
    return cells, rows, units


def read_netlist(text, sizes):
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if match.group(1) in sizes:
            cells.append((match.group(2), match.group(1), None, None, "N"))
    if not cells:
        raise RuntimeError("no instance of a LEF cell in the netlist")
    return cells


def core_box(rows, units, sizes, classes):
    site_height = 0.27
    site_width = 0.054
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / units, int(y) / units
        count_x, count_y = int(count_x), int(count_y)
        step_x, step_y = int(step_x) / units, int(step_y) / units
        width = (count_x - 1) * step_x + site_width
        height = (count_y - 1) * step_y + site_height
        boxes.append((x, y, x + width, y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def spare_kind(master):
    for kind, prefixes in SPARE_KINDS.items():
        if master.startswith(prefixes):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF (placed or routed) or Verilog netlist")
    arguments = parser.parse_args()

    sizes, classes = read_lefs()
    print(f"Reading {arguments.design}")
    text = read_text(arguments.design)
    placed = re.search(r"^COMPONENTS\s+\d+", text, re.M) is not None
    if placed:
        cells, rows, units = read_def(text)
    else:
        cells = read_netlist(text, sizes)
    print(f"Read {len(cells)} instances")

    # Sort the instances
    standard = []
    macros = 0
    physical = 0
    for cell in cells:
        master = cell[1]
        if master not in sizes or master not in classes:
            raise RuntimeError(f"no LEF size or class for {master} ({cell[0]})")
        kind = classes[master]
        if kind.startswith("BLOCK"):
            macros += 1
        elif kind in ("CORE SPACER", "CORE WELLTAP") or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            physical += 1
        elif kind.startswith("CORE"):
            standard.append(cell)
        else:
            raise RuntimeError(f"{master} has LEF class {kind}, neither a cell nor a macro")
    print(f"{len(standard)} standard cells, {macros} macros, {physical} fill, decap and tap cells left out")

    # Share of SLVT cells
    slvt = sum(1 for cell in standard if cell[1].endswith("_SL"))
    share = slvt / len(standard)
    check("SLVT share", share <= SLVT_SHARE_MAX,
          f"{slvt} of {len(standard)} standard cells end in _SL, {100 * share:.2f}% (at most {100 * SLVT_SHARE_MAX:.0f}%)")

    # Spare area
    area = sum(sizes[cell[1]][0] * sizes[cell[1]][1] for cell in standard)
    spares = [cell for cell in standard if SPARE_NAME.match(cell[0]) and not classes[cell[1]].startswith("CORE TIE")]
    ties = sum(1 for cell in standard if SPARE_NAME.match(cell[0]) and classes[cell[1]].startswith("CORE TIE"))
    spare_area = sum(sizes[cell[1]][0] * sizes[cell[1]][1] for cell in spares)
    clusters = {int(SPARE_NAME.match(cell[0]).group(1)) for cell in spares}
    counts = {}
    for cell in spares:
        counts[spare_kind(cell[1]) or "other"] = counts.get(spare_kind(cell[1]) or "other", 0) + 1
    print(f"Spares: {len(spares)} cells in {len(clusters)} clusters ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())) + f"), {ties} tie cells left out")
    check("spare area", area > 0 and spare_area / area >= SPARE_SHARE_MIN,
          f"{spare_area:.1f} um2 of spares in {area:.1f} um2 of standard cells, "
          f"{100 * spare_area / area:.2f}% (at least {100 * SPARE_SHARE_MIN:.0f}%)")
    missing = [kind for kind in SPARE_KINDS if counts.get(kind, 0) == 0]
    check("spare kinds", not missing, "every kind present" if not missing else f"no {', '.join(missing)}")

    # Reach over the core
    if not placed:
        check("spare reach", False, "a netlist has no placement: give the DEF")
        return finish()
    core = core_box(rows, units, sizes, classes)
    xs = numpy.arange(core[0], core[2], GRID)
    ys = numpy.arange(core[1], core[3], GRID)
    xs = numpy.append(xs, core[2]) if xs[-1] < core[2] else xs
    ys = numpy.append(ys, core[3]) if ys[-1] < core[3] else ys
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    print(f"Core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, "
          f"{grid_x.size} points on a {GRID} um grid")
    worst = numpy.zeros(grid_x.shape)
    for kind in SPARE_KINDS:
        centres = numpy.array([(cell[2] + sizes[cell[1]][0] / 2, cell[3] + sizes[cell[1]][1] / 2)
                               for cell in spares if spare_kind(cell[1]) == kind])
        if centres.size == 0:
            worst[:] = math.inf
            continue
        nearest = numpy.full(grid_x.shape, math.inf)
        for x, y in centres:
            numpy.minimum(nearest, numpy.hypot(grid_x - x, grid_y - y), out=nearest)
        print(f"  {kind}: {len(centres)} cells, farthest point {nearest.max():.2f} um away")
        numpy.maximum(worst, nearest, out=worst)
    far = worst > SPARE_REACH
    index = numpy.unravel_index(numpy.argmax(worst), worst.shape)
    check("spare reach", not far.any(),
          f"{int(far.sum())} of {worst.size} points lack a spare of some kind within {SPARE_REACH:.0f} um, "
          f"worst {worst[index]:.2f} um at ({grid_x[index]:.1f}, {grid_y[index]:.1f})")
    return finish()


def finish():
    if failures:
        print(f"CELL CHECK FAILED: {', '.join(failures)}")
        return 1
    print("CELL CHECK PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  read: {error}")
        print("CELL CHECK FAILED: could not read the inputs")
        sys.exit(1)
