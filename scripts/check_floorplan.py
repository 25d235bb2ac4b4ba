#!/usr/bin/env python3
"""Cromarty-HARQ floorplan and scan check."""

# Run on the placed design or on the final layout, for example:
#   scripts/check_floorplan.py build/flow/results/asap7/harq/base/6_final.def
# A DEF with filler cells is taken as routed, and its utilization is held to
# the routed band, fill and decap left out. Seen to fail on a copy of
# 3_place.def in which the PLACED point of det_tdata[5] was edited to the
# north edge ("FAIL pin edges", exit 1), and on a copy of the placed DEF of
# 41906f1 given one filler cell, so read as routed at 43.55% ("FAIL
# utilization", exit 1).

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "flow" / "config.mk"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Accepted windows
UTILIZATION_PLACED = (0.38, 0.50)
UTILIZATION_ROUTED = (0.47, 0.49)
ASPECT = (1.59, 1.61)
CHANNEL = (17.0, 19.0)
SCAN_CHAINS = 9
SIGNAL_PIN_LAYERS = {"M4", "M5", "M6", "M7"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
BANK = "fakeregfile_128x64"
CONTEXT = "fakeregfile_32x46"

# Pin edges by prefix
PIN_EDGES = [
    ("det_", "west"),
    ("ldpc_", "east"),
    ("fill_", "south"),
    ("spill_", "south"),
    ("ahb_", "north"),
    ("core_clk", "north"),
    ("fab_clk", "north"),
    ("core_rst_n", "north"),
    ("fab_rst_n", "north"),
    ("scan_", "north"),
    ("test_mode", "north"),
]

failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures.append(name)


def read_config(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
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
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def statements(text, section):
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    if not start:
        return []
    end = text.index(f"END {section}", start.end())
    body = text[start.end():end]
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / design["units"] for value in box.groups())

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        place = None
        if match:
            place = (match.group(1), int(match.group(2)) / design["units"],
                     int(match.group(3)) / design["units"], match.group(4))
        components[words[1]] = (words[2], place)
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        pins[name] = {
            "net": net.group(1) if net else None,
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / design["units"], int(place.group(3)) / design["units"]) if place else None,
            "supply": special,
        }
    design["pins"] = pins

    nets = {}
    net_layers = set()
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    design["nets"] = nets
    design["net_layers"] = net_layers

    supply_layers = {}
    for statement in statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        supply_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    design["supply_layers"] = supply_layers

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in statement.split("RECT")[0]:
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                blockages.append(tuple(int(value) / design["units"] for value in rect))
    design["blockages"] = blockages
    return design


def macro_box(place, size, orient):
    _, x, y, _ = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of global or detailed placement")
    parser.add_argument("--config", default=str(CONFIG))
    arguments = parser.parse_args()

    print(f"Reading {arguments.config}")
    settings = read_config(Path(arguments.config))
    print(f"Reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    lef_paths = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lef_paths += [PLATFORM / "lef" / f"{BANK}.lef", PLATFORM / "lef" / f"{CONTEXT}.lef"]
    sizes, classes = read_lef_sizes(lef_paths)

    # Outline
    die = design["die"]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    aspect = die_width / die_height
    check("aspect", ASPECT[0] <= aspect <= ASPECT[1],
          f"die {die_width:.3f} x {die_height:.3f} um, {aspect:.4f} in {ASPECT[0]}..{ASPECT[1]}")
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die_setting = [float(value) for value in settings["DIE_AREA"].split()]
    check("outline setting", abs(die_setting[2] - die_width) < 0.01 and abs(die_setting[3] - die_height) < 0.01,
          f"DIE_AREA {settings['DIE_AREA']} against the DEF")

    # Cells and macros
    macros = []
    cell_area = 0.0
    unplaced = 0
    fillers = 0
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            raise SystemExit(f"FAIL  cells: no LEF size for {master}")
        if place is None:
            unplaced += 1
            continue
        if classes.get(master, "").startswith("BLOCK"):
            macros.append((name, master, place))
            continue
        if master.startswith(("FILLER", "DECAP")):
            fillers += master.startswith("FILLER")
            continue
        width, height = sizes[master]
        cell_area += width * height
    macro_area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in macros)
    check("placed", unplaced == 0, f"{unplaced} components unplaced")

    # Utilization of the core less the macros, spares and taps included
    free = core_area - macro_area
    utilization = cell_area / free
    routed = fillers > 0
    window = UTILIZATION_ROUTED if routed else UTILIZATION_PLACED
    stage = "routed, fill and decap left out" if routed else "placed, before the clock tree and hold repair"
    check("utilization", window[0] <= utilization <= window[1],
          f"{cell_area:.0f} um2 of cells over {free:.0f} um2 (core {core_area:.0f} less macros {macro_area:.0f}) "
          f"= {100 * utilization:.2f}%, accepted {100 * window[0]:.0f} to {100 * window[1]:.0f}% {stage}")

    # Macros and their keep-outs
    banks = sorted([item for item in macros if item[1] == BANK], key=lambda item: item[0])
    contexts = sorted([item for item in macros if item[1] == CONTEXT], key=lambda item: item[0])
    check("macros", len(banks) == 8 and len(contexts) == 3, f"{len(banks)} banks, {len(contexts)} context macros")
    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    check("halo setting", halo >= 1.0, f"MACRO_ROWS_HALO_X {halo} um")
    boxes = {name: macro_box(place, sizes[master], place[3]) for name, master, place in macros}
    inside = 0
    for name, (master, place) in design["components"].items():
        if place is None or classes.get(master, "").startswith("BLOCK"):
            continue
        width, height = sizes[master]
        cell = (place[1], place[2], place[1] + width, place[2] + height)
        for box in boxes.values():
            if overlaps(cell, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)):
                inside += 1
                break
    check("keep-outs", inside == 0, f"{inside} cells inside a macro halo of {halo} um")
    covered = sum(1 for box in boxes.values()
                  if any(b[0] <= box[0] - halo + 1e-3 and b[1] <= box[1] - halo + 1e-3 and
                         b[2] >= box[2] + halo - 1e-3 and b[3] >= box[3] + halo - 1e-3 for b in design["blockages"]))
    check("blockages", covered == len(boxes), f"{covered} of {len(boxes)} macros carry a placement blockage over their halo")

    # Bank pairs: west bank mirrored, pins facing a shared channel, pairs abutting
    if len(banks) == 8:
        row_y = {round(place[2], 3) for _, _, place in banks}
        check("bank row", len(row_y) == 1, f"bank bottoms at {sorted(row_y)} um")
        orients = [place[3] for _, _, place in banks]
        check("bank orientation", orients == ["FN", "N"] * 4, f"orientations {' '.join(orients)}")
        channels = []
        joints = []
        for pair in range(4):
            west = boxes[banks[2 * pair][0]]
            east = boxes[banks[2 * pair + 1][0]]
            channels.append(east[0] - west[2])
            if pair < 3:
                joints.append(boxes[banks[2 * pair + 2][0]][0] - east[2])
        check("bank channels", all(CHANNEL[0] <= gap <= CHANNEL[1] for gap in channels),
              f"channels {' '.join(f'{gap:.2f}' for gap in channels)} um")
        check("pairs back to back", all(abs(gap) < 0.01 for gap in joints),
              f"gaps between pairs {' '.join(f'{gap:.2f}' for gap in joints)} um")
        south = min(box[1] for box in boxes.values())
        check("south band", south - die[1] > 5.0, f"bank row starts {south - die[1]:.2f} um above the south edge")
    if len(contexts) == 3:
        north_west = all(boxes[name][2] < die[0] + die_width / 2 and boxes[name][1] > die[1] + die_height / 2
                         for name, _, _ in contexts)
        check("context macros", north_west, "all three in the north-west quarter" if north_west else "outside the north-west")

    # Pins by edge and layer
    wrong_edge = []
    wrong_layer = []
    signal_pins = 0
    tolerance = 0.5
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        signal_pins += 1
        if pin["at"] is None:
            wrong_edge.append(f"{name} (unplaced)")
            continue
        x, y = pin["at"]
        edge = None
        if abs(x - die[0]) < tolerance:
            edge = "west"
        elif abs(x - die[2]) < tolerance:
            edge = "east"
        elif abs(y - die[1]) < tolerance:
            edge = "south"
        elif abs(y - die[3]) < tolerance:
            edge = "north"
        wanted = next((side for prefix, side in PIN_EDGES if name.startswith(prefix)), None)
        if wanted is None or edge != wanted:
            wrong_edge.append(f"{name} on {edge}, wanted {wanted}")
        if pin["layer"] not in SIGNAL_PIN_LAYERS:
            wrong_layer.append(f"{name} on {pin['layer']}")
    check("pin edges", signal_pins > 0 and not wrong_edge,
          f"{signal_pins} signal pins, {len(wrong_edge)} on the wrong edge" + (f", such as {wrong_edge[0]}" if wrong_edge else ""))
    check("pin layers", signal_pins > 0 and not wrong_layer,
          f"{len(wrong_layer)} signal pins off M4 to M7" + (f", such as {wrong_layer[0]}" if wrong_layer else ""))

    # Routing layers: signals up to M7, power on M8 and M9 with the block pins on M9
    check("signal layer setting", settings.get("MAX_ROUTING_LAYER") == "M7",
          f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
    check("signal routing", design["net_layers"] <= SIGNAL_LAYERS,
          f"signal wires on {' '.join(sorted(design['net_layers'])) or 'no layer yet'}")
    for net in ("VDD", "VSS"):
        layers = design["supply_layers"].get(net, set())
        check(f"{net} grid", {"M1", "M2", "M5", "M6", "M7", "M8", "M9"} <= layers,
              f"straps on {' '.join(sorted(layers, key=lambda layer: int(layer[1:])))}")
        supply_pins = [pin for pin in design["pins"].values() if pin["supply"] and pin["net"] == net]
        check(f"{net} pins", bool(supply_pins) and all(pin["layer"] == "M9" for pin in supply_pins),
              f"{len(supply_pins)} pins on {' '.join(sorted({str(pin['layer']) for pin in supply_pins}))}")

    # Scan chains: follow scan_in through SI and QN to scan_out, across repair buffers
    net_of_pin = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
    masters = {name: master for name, (master, _) in design["components"].items()}

    # Repair buffers the chain nets with buffers and pairs of inverters
    def endpoints(net, depth=0, inverted=False):
        found = []
        for instance, pin in design["nets"].get(net, []):
            master = masters.get(instance, "")
            if (instance == "PIN" or pin == "SI") and not inverted:
                found.append((instance, pin))
            elif pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV")) and depth < 16:
                flips = master.startswith(("INV", "CKINV"))
                found += endpoints(net_of_pin.get((instance, "Y")), depth + 1, inverted != flips)
        return found

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain_flops = [name for name, master in masters.items() if master.startswith("DFF")]
    lengths = []
    seen = set()
    for index in range(SCAN_CHAINS):
        net = net_of_pin.get(("PIN", f"scan_in[{index}]"))
        length = 0
        reached = False
        while net is not None and length <= len(scan_flops):
            ends = endpoints(net)
            if ("PIN", f"scan_out[{index}]") in ends:
                reached = True
                break
            following = [instance for instance, pin in ends if pin == "SI" and instance not in seen]
            if len(following) != 1:
                break
            seen.add(following[0])
            length += 1
            net = net_of_pin.get((following[0], "QN"))
        lengths.append(length if reached else 0)
    chains = sum(1 for length in lengths if length > 0)
    check("scan chains", chains == SCAN_CHAINS, f"{chains} of {SCAN_CHAINS} chains reach scan_out, lengths {lengths}")
    check("scanned flops", len(seen) == len(scan_flops) and not plain_flops,
          f"{len(seen)} of {len(scan_flops)} scan flops on a chain, {len(plain_flops)} plain flops")

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {', '.join(failures)}")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  read: {error}")
        print("FLOORPLAN CHECK FAILED: could not read the inputs")
        sys.exit(1)
