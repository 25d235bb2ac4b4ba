#!/usr/bin/env python3
"""Spare names in the respin's sign-off configuration."""

# Usage: scripts/eco_names.py REGISTERS TOML
#   REGISTERS  eco_registers.txt of the ECO stage: register, then the spare
#              flop that stands for it, a pair a line
#   TOML       signoff/harq_eco.toml
# Every spare instance that TOML names must be one that the ECO stage used
# for a register, because the spare picked for a register changes with each
# base layout. Seen to fail on the configuration of the earlier outline,
# which named spare_6_0_sdfhx1_3: "FAIL  spare_6_0_sdfhx1_3 ...", exit 1.

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_names.py REGISTERS TOML")
    registers_path, toml_path = sys.argv[1:]

    # Read the register of each used spare flop
    used = {}
    for number, line in enumerate(open(registers_path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[1].startswith("spare_"):
            sys.exit(f"FAIL  {registers_path}:{number}: cannot read '{line.strip()}'")
        used[words[1]] = words[0]
    if not used:
        sys.exit(f"FAIL  {registers_path}: no used spare flop listed")
    print(f"{len(used)} spare flops used: " + ", ".join(f"{spare} for {register}" for spare, register in sorted(used.items())))

    # Check every spare that the configuration names
    named = sorted(set(re.findall(r"\bspare_\d+_\d+_\w+", open(toml_path).read())))
    failed = 0
    for spare in named:
        if spare in used:
            print(f"PASS  {spare} stands for {used[spare]}")
        else:
            print(f"FAIL  {spare} is named in {toml_path} but the ECO stage used no such spare")
            failed += 1
    if not named:
        print(f"note: {toml_path} names no spare")
    print("ECO NAMES " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
