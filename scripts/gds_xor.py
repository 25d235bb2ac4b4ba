#!/usr/bin/env python3
"""Layer XOR of two GDS files"""

import argparse
import os
import re
import sys
import time

import klayout.db as db

# Layers from M1 up, and drawings that are no mask
UPPER = re.compile(r"^(M[1-9]|V[1-9]|BOUNDARY|TEXT)$")


def read_layer_map(path):
    """Kit layer map: name purpose layer datatype, one a line"""
    layers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and not line.startswith("#") and words[2].isdigit() and words[3].isdigit():
                layers[(int(words[2]), int(words[3]))] = f"{words[0]} {words[1]}"
    return layers


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer; any difference below M1 fails")
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("respin", help="GDS of the respin")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                           "asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"),
                        help="the kit's layer map")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        names = read_layer_map(args.layer_map)
    except OSError as error:
        print(f"FAIL  cannot read the layer map: {error}")
        print("GDS XOR FAIL")
        return 1
    lower = sorted(spec for spec, name in names.items() if not UPPER.match(name.split()[0]))
    print(f"layer map {args.layer_map}: {len(names)} layers, {len(lower)} below M1")

    layouts = []
    for path in (args.base, args.respin):
        start = time.time()
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL  cannot read {path}: {error}")
            print("GDS XOR FAIL")
            return 1
        if layout.top_cells() is None or len(layout.top_cells()) != 1:
            print(f"FAIL  {path} has {len(layout.top_cells())} top cells, not one")
            print("GDS XOR FAIL")
            return 1
        print(f"read {path}: top cell {layout.top_cell().name}, {layout.cells()} cells, {time.time() - start:.0f} s")
        layouts.append(layout)
    base, respin = layouts
    if base.dbu != respin.dbu:
        print(f"FAIL  database units differ: {base.dbu} and {respin.dbu}")
        print("GDS XOR FAIL")
        return 1

    drawn = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            drawn.add((info.layer, info.datatype))
    upper = sorted(spec for spec in drawn if spec not in lower)

    store = db.DeepShapeStore()
    store.threads = args.threads

    def compare(spec):
        regions = []
        for layout in layouts:
            index = layout.find_layer(*spec)
            if index is None:
                regions.append(None)
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        if regions[0] is None or regions[1] is None:
            return regions, None
        return regions, (regions[0] ^ regions[1]).count()

    # Every layer below M1 must be drawn alike, or missing from both
    faults = 0
    compared = 0
    print("below M1:")
    for spec in lower:
        name = names[spec]
        regions, count = compare(spec)
        label = f"  {spec[0]:3}/{spec[1]:<3} {name:20}"
        if regions[0] is None and regions[1] is None:
            print(f"{label} drawn in neither")
        elif count is None:
            where = "respin" if regions[1] is None else "base"
            print(f"{label} FAIL missing in the {where}")
            faults += 1
        else:
            compared += 1
            verdict = "" if count == 0 else "  FAIL"
            print(f"{label} {count} differences{verdict}")
            faults += count != 0
    if compared == 0:
        print("FAIL  no layer below M1 is drawn in either file")
        faults += 1

    # From M1 up, and layers outside the map: reported only
    differing = []
    print("M1 and up, and layers outside the kit's map:")
    for spec in upper:
        name = names.get(spec, "not in the map")
        regions, count = compare(spec)
        if count is None:
            where = "respin" if regions[1] is None else "base"
            print(f"  {spec[0]:3}/{spec[1]:<3} {name:20} missing in the {where}")
            differing.append(name)
        else:
            print(f"  {spec[0]:3}/{spec[1]:<3} {name:20} {count} differences")
            if count:
                differing.append(name)
    print(f"differing from M1 up: {', '.join(differing) if differing else 'none'}")

    print(f"compared {compared} layers below M1, {faults} failing")
    print("GDS XOR FAIL" if faults else "GDS XOR PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
