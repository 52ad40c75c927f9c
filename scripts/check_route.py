#!/usr/bin/env python3
"""Hold a routed stage's report to the flow's bars.

Usage: check_route.py STAGE.rpt [signoff/pending]

Fails on a router or antenna violation, or on negative setup or hold slack
at either corner, unless signoff/pending lists the item under the key
route_NAME (for example route_hold_ws_fast_ns). Exit 1 on a miss, and on a
report that lacks a figure.
"""
import os
import sys

BARS = {
    "router_violations": ("max", 0),
    "antenna_violations": ("max", 0),
    "setup_ws_slow_ns": ("min", 0.0),
    "hold_ws_slow_ns": ("min", 0.0),
    "setup_ws_fast_ns": ("min", 0.0),
    "hold_ws_fast_ns": ("min", 0.0),
}


def listed(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    report = sys.argv[1]
    pending = listed(sys.argv[2] if len(sys.argv) == 3 else "signoff/pending")
    figures = {}
    for line in open(report):
        words = line.split()
        if len(words) >= 2 and not words[0].startswith("#"):
            figures[words[0]] = words[1]
    misses = 0
    for name, (kind, bar) in BARS.items():
        if name not in figures:
            print(f"MISS {name}: not in {report}")
            misses += 1
            continue
        try:
            value = float(figures[name])
        except ValueError:
            print(f"MISS {name}: can't read '{figures[name]}'")
            misses += 1
            continue
        bad = value > bar if kind == "max" else value < bar
        if not bad:
            print(f"ok   {name} {value:g}")
        elif "route_" + name in pending:
            print(f"OPEN {name} {value:g} (listed as route_{name} in signoff/pending)")
        else:
            print(f"MISS {name} {value:g}, bar {kind} {bar:g}")
            misses += 1
    if misses:
        print(f"check_route: {misses} misses in {report}")
        return 1
    print(f"check_route: {report} meets the bars")
    return 0


if __name__ == "__main__":
    sys.exit(main())
