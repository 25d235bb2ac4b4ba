#!/usr/bin/env python3
"""Metal-only respin check"""

import argparse
import collections
import sys
import time

import def_cells


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells that a respin used and check that its cells are the base's")
    parser.add_argument("base", help="DEF of the base")
    parser.add_argument("respin", help="DEF of the respin")
    parser.add_argument("--gates", type=int, default=30, help="most spare gates the respin may use")
    parser.add_argument("--flops", type=int, default=3, help="most spare flops the respin may use")
    parser.add_argument("--spares", default="spare_", help="start of the spare cells' names")
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.respin):
        start = time.time()
        try:
            layouts.append(def_cells.read(path))
        except (OSError, ValueError) as error:
            print(f"FAIL  cannot read {path}: {error}")
            print("ECO CHECK FAIL")
            return 1
        print(f"read {path}: {len(layouts[-1].components)} cells, {len(layouts[-1].nets)} nets, {time.time() - start:.0f} s")
    base, respin = layouts
    faults = []

    # Die, rows and every cell with its master, place and orientation
    if base.die != respin.die:
        faults.append(f"die area {base.die} became {respin.die}")
    if base.rows != respin.rows:
        faults.append("rows differ")
    for name in sorted(set(base.components) - set(respin.components)):
        faults.append(f"cell {name} removed")
    for name in sorted(set(respin.components) - set(base.components)):
        faults.append(f"cell {name} added")
    for name in sorted(set(base.components) & set(respin.components)):
        if base.components[name] != respin.components[name]:
            faults.append(f"cell {name} {' '.join(map(str, base.components[name]))} became {' '.join(map(str, respin.components[name]))}")
    print(f"cells compared: {len(set(base.components) & set(respin.components))}, differing: {len(faults)}")

    # Connections that changed, on spares and on the base's own cells
    used = []
    rewired = []
    for name in sorted(respin.components):
        before = base.pins.get(name, {})
        after = respin.pins.get(name, {})
        if before == after:
            continue
        pins = sorted(pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin))
        if name.startswith(args.spares):
            used.append((name, respin.components[name][0], pins))
        else:
            rewired.append((name, respin.components[name][0], pins))

    print("spare cells used:")
    for name, master, pins in used:
        print(f"  {name:28} {master:22} {' '.join(pins)}")
    print("cells of the base rewired:")
    for name, master, pins in rewired:
        print(f"  {name:28} {master:22} {' '.join(pins)}")

    counts = collections.Counter(def_cells.cell_type(master) for _, master, _ in used)
    gates = sum(count for cell, count in counts.items() if not def_cells.is_flop(cell))
    flops = sum(count for cell, count in counts.items() if def_cells.is_flop(cell))
    print("count by cell type:")
    for cell in sorted(counts):
        print(f"  {cell:12} {counts[cell]:3}")
    print(f"  gates {gates} of {args.gates}, flops {flops} of {args.flops}")
    if gates > args.gates:
        faults.append(f"{gates} spare gates used, more than {args.gates}")
    if flops > args.flops:
        faults.append(f"{flops} spare flops used, more than {args.flops}")

    for fault in faults[:40]:
        print(f"FAIL  {fault}")
    if len(faults) > 40:
        print(f"FAIL  and {len(faults) - 40} more")
    print("ECO CHECK FAIL" if faults else "ECO CHECK PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
