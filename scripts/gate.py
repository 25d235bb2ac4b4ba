#!/usr/bin/env python3
"""Cromarty-HARQ placement gate: reads the log of flow/gate.tcl.

Seen failing on an SDC with a port that does not exist (STA-0366) and on
one without the ldpc_ output delays (151 unconstrained endpoints).
"""
import re
import sys

# Patterns that fail the gate, with what they mean
FAILURES = [
    (re.compile(r"not found", re.I), "a constraint matches nothing"),
    (re.compile(r"unconstrained endpoint", re.I), "an endpoint is unconstrained"),
    (re.compile(r"register/latch pins? with no clock|unclocked", re.I), "a register has no clock"),
    (re.compile(r"combinational loop", re.I), "a combinational loop"),
    (re.compile(r"^gate: FAIL"), "a database fault"),
    (re.compile(r"^\[ERROR"), "a tool error"),
    (re.compile(r"^Error"), "a tool error"),
]


def main():
    if len(sys.argv) != 2:
        print("usage: gate.py GATE_LOG")
        return 1
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"gate: FAIL cannot read the log: {error}")
        return 1

    # The log must reach its last line, or the run did not finish
    summary = [line for line in lines if re.match(r"^gate: \d+ faults in the database$", line)]
    if not summary:
        print("gate: FAIL the gate did not finish (no summary line)")
        return 1

    failed = 0
    for line in lines:
        for pattern, meaning in FAILURES:
            if pattern.search(line):
                print(f"gate: {meaning}: {line.strip()}")
                failed += 1
                break
    print(summary[0])
    if failed:
        print(f"gate: FAIL with {failed} lines")
        return 1
    print("gate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
