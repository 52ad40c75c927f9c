#!/usr/bin/env python3
"""East stream pins of the abstract against their west partners, and with a
second abstract every pin and the size against that one.

    check_pins.py build/views/lqg_slice.lef [build/release12/views/lqg_slice.lef]
"""

import re
import sys

MACRO = "lqg_slice"
UNITS = 1000
WEST = ("slope_in_", "cmd_in_")
EAST = ("slope_out_", "cmd_out_")


def fail(text):
    print(f"check_pins: FAIL {text}")
    sys.exit(1)


def units(value):
    return round(float(value) * UNITS)


def read_lef(path):
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (MACRO, MACRO), text, re.S | re.M)
    if not macro:
        fail(f"no macro {MACRO} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"no SIZE of {MACRO} in {path}")
    die = (units(size.group(1)), units(size.group(2)))

    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        if not name.startswith(WEST + EAST):
            continue
        shapes = []
        layer = None
        for line in pin.splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                if layer is None or len(fields) != 5:
                    fail(f"{path}: can't read '{line.strip()}' of pin {name}")
                x0, y0, x1, y1 = (units(value) for value in fields[1:])
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif fields and fields[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE") and not fields[0].startswith("ANTENNA"):
                fail(f"{path}: can't read '{line.strip()}' of pin {name}")
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes, not one")
        pins[name] = shapes[0]
    return die, pins


def read_all_pins(path):
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (MACRO, MACRO), text, re.S | re.M)
    if not macro:
        fail(f"no macro {MACRO} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin.splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                shapes.append((layer, *(units(value) for value in fields[1:5])))
        pins[name] = sorted(shapes)
    return size.groups() if size else None, pins


def compare(path, reference):
    size, pins = read_all_pins(path)
    reference_size, reference_pins = read_all_pins(reference)
    misses = []
    if size != reference_size:
        misses.append(f"size {size} against {reference_size}")
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins:
            misses.append(f"{name} is missing")
        elif name not in reference_pins:
            misses.append(f"{name} is new")
        elif pins[name] != reference_pins[name]:
            misses.append(f"{name} has other shapes")
    for miss in misses[:40]:
        print(f"check_pins: {miss}")
    if misses:
        fail(f"{len(misses)} pins of {path} differ from {reference}")
    print(f"check_pins: pass, the {len(pins)} pins and the size of {path} equal those of {reference}")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    path = sys.argv[1]
    if len(sys.argv) == 3:
        compare(path, sys.argv[2])
    (width, _), pins = read_lef(path)
    west = {name: shape for name, shape in pins.items() if name.startswith(WEST)}
    east = {name: shape for name, shape in pins.items() if name.startswith(EAST)}
    if not west or not east:
        fail(f"{path} has {len(west)} west and {len(east)} east stream pins")

    misses = []
    for name in sorted(set(west) - {name.replace("_out_", "_in_", 1) for name in east}):
        misses.append(f"{name} has no east partner")
    for name, (layer, x0, y0, x1, y1) in sorted(east.items()):
        partner = name.replace("_out_", "_in_", 1)
        if partner not in west:
            misses.append(f"{name} has no west partner")
            continue
        west_layer, west_x0, west_y0, west_x1, west_y1 = west[partner]
        if layer != west_layer:
            misses.append(f"{name} is on {layer}, {partner} on {west_layer}")
        if y0 + y1 != west_y0 + west_y1:
            misses.append(
                f"{name} centre at y {(y0 + y1) / 2 / UNITS:.3f}, {partner} at {(west_y0 + west_y1) / 2 / UNITS:.3f}"
            )
        if y1 - y0 != west_y1 - west_y0:
            misses.append(f"{name} is {(y1 - y0) / UNITS:.3f} um wide, {partner} {(west_y1 - west_y0) / UNITS:.3f}")
        if x1 != width:
            misses.append(f"{name} ends at x {x1 / UNITS:.3f}, not on the east edge at {width / UNITS:.3f}")
        if west_x0 != 0:
            misses.append(f"{partner} starts at x {west_x0 / UNITS:.3f}, not on the west edge")

    def by_offset(side):
        return [name for name, shape in sorted(side.items(), key=lambda item: (item[1][2] + item[1][4], item[0]))]

    west_order = by_offset(west)
    east_order = [name.replace("_out_", "_in_", 1) for name in by_offset(east)]
    if west_order != east_order:
        first = next((index for index, pair in enumerate(zip(west_order, east_order)) if pair[0] != pair[1]), None)
        if first is None:
            misses.append(f"{len(west_order)} west pins against {len(east_order)} east pins")
        else:
            misses.append(f"order differs from the south: west {west_order[first]}, east partner {east_order[first]} at place {first}")

    for miss in misses[:40]:
        print(f"check_pins: {miss}")
    if misses:
        fail(f"{len(misses)} misses among {len(east)} east and {len(west)} west pins of {path}")
    print(f"check_pins: pass, {len(east)} east pins on the offsets, layers and order of their west partners in {path}")


if __name__ == "__main__":
    main()
