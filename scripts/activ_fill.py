#!/usr/bin/env python3
"""Add Activ fill to a streamed layout, in its top cell, where no cell stands.

Usage: activ_fill.py ROUTED.def STREAMED.gds RULES.json OUT.gds

The technology LEF has no Activ layer, so this fill exists in the GDS alone.
Squares of the sizes in the rules' stream_layers.Activ entry are placed on a
grid from the largest down, each kept the given spacing from the die edge,
from the drawn extent of every placed cell and macro, and from each other.
Run with a Python that has the klayout module.
"""
import json
import re
import sys

import klayout.db as db


def placed_masters(def_path):
    masters = set()
    die = None
    in_components = False
    for line in open(def_path):
        if line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("-"):
            masters.add(line.split()[2])
    if die is None or len(die) != 4:
        sys.exit(f"activ_fill: no rectangular DIEAREA in {def_path}")
    return masters, db.Box(*die)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    def_path, gds_path, rules_path, out_path = sys.argv[1:]
    rules = json.load(open(rules_path))["stream_layers"]["Activ"]
    masters, die = placed_masters(def_path)

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    if top is None or top.name != "lqg_slice":
        sys.exit(f"activ_fill: {gds_path} gives no single top cell lqg_slice")

    def dbu(microns):
        return int(round(microns / layout.dbu))

    # every placed cell and macro, as drawn, is kept out; vias are cells of the
    # stream too and are left alone
    cells = db.Region()
    placed = 0
    for instance in top.each_inst():
        if instance.cell.name in masters:
            cells.insert(instance.bbox())
            placed += 1
    if placed == 0:
        sys.exit("activ_fill: no placed cell of the DEF found in the layout")
    cells.merge()
    edge = dbu(rules["space_to_die_edge"])
    free = db.Region(die.enlarged(-edge, -edge)) - cells.sized(dbu(rules["space_to_cell"]))

    # largest squares first, each size on its own grid through the origin
    space = dbu(rules["space_to_fill"])
    fill = db.Region()
    counts = []
    for size_um in rules["sizes"]:
        size = dbu(size_um)
        pitch = size + space
        corners = set()
        for piece in free.decompose_trapezoids_to_region().each():
            box = piece.bbox()
            if box.width() < size or box.height() < size:
                continue
            for x in range(box.left // pitch * pitch, box.right - size + 1, pitch):
                for y in range(box.bottom // pitch * pitch, box.top - size + 1, pitch):
                    corners.add((x, y))
        candidates = db.Region([db.Box(x, y, x + size, y + size) for x, y in corners])
        placed_squares = candidates.inside(free)
        counts.append((size_um, placed_squares.count()))
        fill += placed_squares
        free -= placed_squares.sized(space)

    layer = layout.layer(rules["layer"], rules["datatype"])
    top.shapes(layer).insert(fill)
    layout.write(out_path)
    area = fill.area() * layout.dbu ** 2
    die_area = die.area() * layout.dbu ** 2
    sizes = ", ".join(f"{count} of {size:g} um" for size, count in counts)
    print(f"activ_fill: {out_path}, {fill.count()} squares ({sizes}), "
          f"{area:.0f} um2, {100.0 * area / die_area:.2f}% of the die")


if __name__ == "__main__":
    main()
