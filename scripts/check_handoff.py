#!/usr/bin/env python3
"""Cromarty-HARQ hand-off views."""

# Run on one variant's hand-off folder and the figures that the timing views
# gave when read back:
#   scripts/check_handoff.py build/handoff/base build/flow/handoff/base
# Every view must be there, hold more than nothing and end as its format
# ends. Each output's clock-to-output must fall from SS to TT to FF, which it
# does not where a view took another corner's delays.
# Seen to fail with cromarty_harq_TT.spef moved away ("FAIL
# cromarty_harq_TT.spef: missing"), with the LEF emptied ("FAIL
# cromarty_harq.lef: empty"), and with the SS view copied over the FF view
# (FAIL on all four outputs, SS and FF alike), exit 1 each time.

import argparse
import re
import sys
from pathlib import Path

DESIGN = "cromarty_harq"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def tail(path, size=4096):
    with open(path, "rb") as stream:
        stream.seek(max(0, path.stat().st_size - size))
        return stream.read().decode(errors="replace")


def head(path, size=4096):
    with open(path, "rb") as stream:
        return stream.read(size)


def gds_ok(path):
    # A GDS file starts with its HEADER record
    return head(path, 4) == b"\x00\x06\x00\x02", "no GDS header record"


def lef_ok(path):
    text = tail(path)
    return f"END {DESIGN}" in text and "END LIBRARY" in text, "no END LIBRARY"


def netlist_ok(path):
    return f"module {DESIGN}" in head(path, 65536).decode(errors="replace") and "endmodule" in tail(path), "no whole module"


def liberty_ok(path):
    text = path.read_text(errors="replace")
    return f'cell ("{DESIGN}")' in text and text.rstrip().endswith("}"), "no closed cell"


def spef_ok(path):
    nets = 0
    with open(path, "rb") as stream:
        for line in stream:
            if line.startswith(b"*D_NET"):
                nets += 1
    return nets > 0, f"{nets} nets"


def sdc_ok(path):
    return "create_clock" in path.read_text(errors="replace"), "no create_clock"


def views(folder, variant):
    found = [
        (folder / f"{DESIGN}.gds", gds_ok),
        (folder / f"{DESIGN}.lef", lef_ok),
        (folder / f"{DESIGN}.v", netlist_ok),
        (folder / f"{DESIGN}_pg.v", netlist_ok),
    ]
    found += [(folder / f"{DESIGN}_{corner}.lib", liberty_ok) for corner in CORNERS]
    found += [(folder / f"{DESIGN}_{corner}.spef", spef_ok) for corner in CORNERS]
    found += [(folder / f"{DESIGN}_{mode}.sdc", sdc_ok) for mode in MODES]
    if variant == "eco":
        found.append((folder / "eco" / "rtl.patch", lambda path: (True, "")))
    return found


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["figure"]:
            figures[words[1]] = dict(zip(words[2::2], (float(value) for value in words[3::2])))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="hand-off folder of one variant")
    parser.add_argument("figures", type=Path, help="folder of figures_CORNER.txt")
    parser.add_argument("--variant", default="base")
    args = parser.parse_args()
    failed = 0

    # Check each view
    for path, check in views(args.folder, args.variant):
        if not path.is_file():
            print(f"FAIL  {path.name}: missing")
            failed += 1
            continue
        size = path.stat().st_size
        if size == 0:
            print(f"FAIL  {path.name}: empty")
            failed += 1
            continue
        good, note = check(path)
        detail = f", {note}" if note and (not good or path.suffix == ".spef") else ""
        print(f"{'ok  ' if good else 'FAIL'}  {path.name}: {size:,} bytes{detail}")
        failed += not good

    # Compare clock-to-output over the corners
    figures = {}
    for corner in CORNERS:
        path = args.figures / f"figures_{corner}.txt"
        figures[corner] = read_figures(path) if path.is_file() else {}
        if not figures[corner]:
            print(f"FAIL  figures at {corner}: none in {path}")
            failed += 1
    if all(figures.values()):
        for port in sorted(set().union(*(figures[corner] for corner in CORNERS))):
            values = [figures[corner].get(port, {}) for corner in CORNERS]
            present = ["clock_to_output_max" in value for value in values]
            if not any(present):
                continue
            if not all(present):
                print(f"FAIL  {port} clock-to-output: not at every corner")
                failed += 1
                continue
            late = [value["clock_to_output_max"] for value in values]
            good = late[0] > late[1] > late[2]
            print(f"{'ok  ' if good else 'FAIL'}  {port} clock-to-output SS {late[0]:.1f}, TT {late[1]:.1f}, FF {late[2]:.1f} ps")
            failed += not good

    if failed:
        print(f"HANDOFF FAILED: {failed}")
        return 1
    print("HANDOFF PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
