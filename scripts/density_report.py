#!/usr/bin/env python3
"""Layer density of a GDS over the whole layout and over 800 um windows.

Usage: density_report.py LAYOUT.gds [--threads N] [--windows]

A figure for the record, not a check: it sums drawn and fill shapes of each
layer as the kit's density deck combines them, over the layout's extent and
over windows of 800 um stepped by 400 um, with an extra column and row of
windows flush with the east and north edges. Run with a Python that has the
klayout module.
"""
import argparse
import sys

import klayout.db as db

LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], []),
    "GatPoly": ([(5, 0), (5, 22)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
    "TopMetal1": ([(126, 0), (126, 22)], [(126, 24)]),
    "TopMetal2": ([(134, 0), (134, 22)], [(134, 24)]),
}
WINDOW = 800.0
STEP = 400.0


class TileAreas(db.TileOutputReceiver):
    def __init__(self, store, name):
        self.store = store
        self.name = name

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.store[(self.name, round(tile.left * dbu, 3), round(tile.bottom * dbu, 3))] = obj * dbu * dbu


def layer_indices(layout, pairs):
    found = []
    for number, datatype in pairs:
        index = layout.find_layer(number, datatype)
        if index is not None:
            found.append(index)
    return found


def tile_areas(layout, top, origin, threads):
    """Area of every layer in each tile of STEP um, on a grid through origin."""
    processor = db.TilingProcessor()
    processor.tile_size(STEP, STEP)
    processor.tile_origin(*origin)
    processor.threads = threads
    store = {}
    receivers = []
    script = []
    for number, (name, (drawn, slit)) in enumerate(LAYERS.items()):
        drawn_layers = layer_indices(layout, drawn)
        slit_layers = layer_indices(layout, slit)
        if not drawn_layers:
            continue
        processor.input(f"d{number}", db.RecursiveShapeIterator(layout, top, drawn_layers))
        expression = f"d{number}"
        if slit_layers:
            processor.input(f"s{number}", db.RecursiveShapeIterator(layout, top, slit_layers))
            expression = f"(d{number} - s{number})"
        receiver = TileAreas(store, name)
        receivers.append(receiver)
        processor.output(f"o{number}", receiver)
        script.append(f"_output(o{number}, ({expression} & _tile).area)")
    processor.queue("; ".join(script))
    processor.execute("layer density")
    return store


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--windows", action="store_true", help="print every window")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    extent = top.dbbox()
    width, height = extent.width(), extent.height()
    if width < WINDOW or height < WINDOW:
        sys.exit("density_report: layout smaller than one window")

    # window corners as the kit's deck steps them, plus the edge-flush column and row
    columns = [extent.left + STEP * i for i in range(int((width - WINDOW) // STEP) + 1)]
    rows = [extent.bottom + STEP * i for i in range(int((height - WINDOW) // STEP) + 1)]
    east = extent.right - WINDOW
    north = extent.top - WINDOW
    if east > columns[-1] + 1e-6:
        columns.append(east)
    if north > rows[-1] + 1e-6:
        rows.append(north)

    # one grid of tiles for each alignment that the windows need
    areas = {}
    for x_anchor in sorted({extent.left, east}):
        for y_anchor in sorted({extent.bottom, north}):
            areas.update(tile_areas(layout, top, (x_anchor, y_anchor), args.threads))

    chip = width * height
    print(f"{args.gds}: {width:.2f} x {height:.2f} um, {len(columns) * len(rows)} windows of {WINDOW:.0f} um")
    print(f"{'layer':<10} {'global %':>9} {'lowest window %':>16} {'highest window %':>17}")
    for name in LAYERS:
        tiles = {(x, y): area for (layer, x, y), area in areas.items() if layer == name}
        if not tiles:
            print(f"{name:<10} {0.0:9.2f}   no shapes")
            continue
        total = sum(area for (x, y), area in tiles.items()
                    if abs((x - extent.left) % STEP) < 1e-3 and abs((y - extent.bottom) % STEP) < 1e-3)
        windows = []
        for x in columns:
            for y in rows:
                area = sum(tiles.get((round(x + dx, 3), round(y + dy, 3)), 0.0)
                           for dx in (0.0, STEP) for dy in (0.0, STEP))
                windows.append((100.0 * area / (WINDOW * WINDOW), x, y))
        low = min(windows)
        high = max(windows)
        print(f"{name:<10} {100.0 * total / chip:9.2f} {low[0]:9.2f} at ({low[1]:.0f},{low[2]:.0f})"
              f" {high[0]:9.2f} at ({high[1]:.0f},{high[2]:.0f})")
        if args.windows:
            for density, x, y in windows:
                print(f"    {name} window ({x:.2f},{y:.2f}) {density:.2f}")


if __name__ == "__main__":
    main()
