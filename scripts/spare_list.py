#!/usr/bin/env python3
"""Write the spare cells of a DEF as a table for the chip team.

Usage: spare_list.py FINAL.def PREFIX OUT.csv

One row a spare: instance, cell, the lower left corner of its placement in
um, its orientation, and the net on each of its pins. Exits 1 if the DEF has
no spares or a spare is not placed.
"""
import csv
import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    path, prefix, out = sys.argv[1:]
    units = None
    spares = {}
    pins = defaultdict(list)
    section = None
    record = ""
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)(.*)", line)
                if match and match.group(1).startswith(prefix):
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
                    if place is None:
                        print(f"spare_list: {match.group(1)} is not placed")
                        return 1
                    spares[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
            elif section == "nets":
                record += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*- (\S+)", record)
                if match:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", record.split("+")[0]):
                        if inst in spares:
                            pins[inst].append(f"{pin}={match.group(1)}")
                record = ""
    if units is None or not spares:
        print(f"spare_list: no units or no spares with prefix {prefix} in {path}")
        return 1
    with open(out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["instance", "cell", "x_um", "y_um", "orientation", "pins"])
        for name in sorted(spares):
            master, x, y, orientation = spares[name]
            writer.writerow([name, master, f"{x / units:.2f}", f"{y / units:.2f}", orientation, " ".join(sorted(pins[name]))])
    print(f"spare_list: {len(spares)} spares written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
