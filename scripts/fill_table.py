#!/usr/bin/env python3
"""Capacitance and slack of the layout without fill, with fill as extracted and with fill grounded.

Usage: fill_table.py FILL_TIMING_DIR
"""
import sys
from pathlib import Path

STATES = ("none", "fill", "grounded")
CHECKS = ("setup", "hold", "recovery", "removal")


def fail(text):
    print(f"fill_table: FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        return [line.split() if path.suffix == ".nets" else line.split("\t") for line in path.read_text().splitlines() if line.strip()]
    except OSError as error:
        fail(f"can't read {path}: {error}")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])

    nets = {}
    for state in STATES:
        for fields in read(folder / f"{state}.nets"):
            if len(fields) != 7:
                fail(f"can't read '{' '.join(fields)}' in {state}.nets")
            name, kind, total, coupling, beside, wire, layers = fields
            nets.setdefault((name, kind), {})[state] = (float(total), float(coupling), int(beside), wire, layers)
    print("Capacitance of the chosen nets at nominal RC (fF); the slow corner has 1.12 times these, the fast 0.88")
    print(f"{'net':<28} {'kind':<7} {'no fill':>15} {'fill':>15} {'grounded fill':>15} {'change':>7} {'beside':>6}  wire")
    print(f"{'':<28} {'':<7} {'total  coupl.':>15} {'total  coupl.':>15} {'total  coupl.':>15}")
    for (name, kind), figures in nets.items():
        if set(figures) != set(STATES):
            fail(f"{name} is missing in {', '.join(sorted(set(STATES) - set(figures)))}")
        cells = " ".join(f"{figures[state][0]:8.2f}{figures[state][1]:7.2f}" for state in STATES)
        change = 100 * (figures["grounded"][0] / figures["none"][0] - 1)
        print(f"{name:<28} {kind:<7} {cells} {change:+6.1f}% {figures['fill'][2]:6d}  {figures['none'][3]} um, {figures['none'][4]}")

    rows = {}
    for state in STATES:
        for fields in read(folder / f"{state}.rows"):
            if len(fields) != 3 + 3 * len(CHECKS) or fields[0] != state:
                fail(f"can't read '{' '.join(fields)}' in {state}.rows")
            mode, corner = fields[1:3]
            for at, check in enumerate(CHECKS):
                slack, start, end = fields[3 + 3 * at:6 + 3 * at]
                rows.setdefault((mode, corner, check), {})[state] = (float(slack), start, end)
    print()
    print("Worst slack (ns), and the worst path with grounded fill")
    print(f"{'mode':<6} {'corner':<6} {'check':<9} {'no fill':>8} {'fill':>8} {'grounded':>8} {'change':>7}  path")
    for (mode, corner, check), figures in rows.items():
        if set(figures) != set(STATES):
            fail(f"{mode} {corner} {check} is missing in {', '.join(sorted(set(STATES) - set(figures)))}")
        slacks = " ".join(f"{figures[state][0]:8.3f}" for state in STATES)
        change = figures["grounded"][0] - figures["none"][0]
        _, start, end = figures["grounded"]
        same = "" if figures["none"][1:] == figures["grounded"][1:] else " (another path without fill)"
        print(f"{mode:<6} {corner:<6} {check:<9} {slacks} {change:+7.3f}  {start} to {end}{same}")


if __name__ == "__main__":
    main()
