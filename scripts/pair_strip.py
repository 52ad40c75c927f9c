#!/usr/bin/env python3
"""Kit DRC on a strip across the boundary of two abutted copies of the macro.

Usage: pair_strip.py LAYOUT.gds RUN_DIR [--def ROUTED.def] [--overlap UM | --misplace] [--threads N] [--extra-rules]

Run with a Python that has the klayout module. Exits 0 when no marker lies in
the counted band, 1 on a marker there and on anything that can't be run or read.
"""
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

MACRO = "lqg_slice"
PAIR = "lqg_pair"
STRIP = "lqg_pair_strip"
PIN_LAYER = (30, 0)
BOUNDARY_LAYER = (189, 4)

# The kit's memory layouts draw some Metal1 pin shapes off the 5 nm grid, and
# sign-off's DRC takes the kit's memories as black boxes. A marker that lies
# wholly inside a memory's outline is therefore listed and not counted.
MEMORY_PREFIX = "RM_IHPSG13_"

# The bad input moves fill next to drawn metal of the same layer, first on
# Metal3, which holds the stream pins, and else drawn Metal2 next to drawn
# Metal2. The main rules check fill against drawn metal on Metal2 to Metal5
# and TopMetal1 (MnFil.c, TM1Fil.c); the spacing between fill shapes is one of
# the kit's extra rules (MnFil.b).
MISPLACED_LAYERS = [((30, 22), (30, 0)), ((10, 22), (10, 0)), ((50, 22), (50, 0)), ((67, 22), (67, 0)),
                    ((10, 0), (10, 0))]
MISPLACED_GAP_UM = 0.1
# copy 0's own metal must lie this far from the moved shape, beyond the largest metal spacing
MISPLACED_CLEAR_UM = 0.5

# Each side of the boundary is kept to this width, over the die's full height.
HALF_WIDTH_UM = 50.0

# Clipping cuts shapes at the strip's east and west edges, and a cut shape can
# give width, area, enclosure and latch-up markers that the whole layout has
# not. The longest reach of a rule of the main deck on these layers is LU.b
# (20 um from N+ Activ to a substrate tie), so a marker that has any part
# further than 21 um from both cut lines is counted.
CUT_MARGIN_UM = 21.0
# the counted band's half width about the boundary
COUNTED_HALF_UM = HALF_WIDTH_UM - CUT_MARGIN_UM

RUN_MINUTES = 60


def fail(text):
    print(f"pair_strip: FAIL {text}")
    sys.exit(1)


def die_area(def_path):
    units = None
    try:
        with open(def_path) as routed:
            for line in routed:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
                if found and units:
                    return tuple(int(value) / units for value in found.groups())
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        fail(f"can't read {def_path}: {error}")
    fail(f"no UNITS and rectangular DIEAREA ahead of the components in {def_path}")


def misplace_shape(layout, strip, boundary):
    """Moves copy 0's fill shape nearest its east edge to 0.1 um short of copy 1's nearest drawn shape on the
    same metal, or else a drawn Metal2 box, within the counted band. A shape of copy 1 is passed over where any
    other shape of either copy on the drawn or the fill layer lies within the clearance of the moved shape: an
    east pin facing its west partner, or a via pad on a wire that the moved shape would overlap, since the moved
    shape would then join that metal and break no rule. Returns what was moved."""
    for moved_layer, target_layer in MISPLACED_LAYERS:
        moved_index, target_index = layout.find_layer(*moved_layer), layout.find_layer(*target_layer)
        if moved_index is None or target_index is None:
            continue
        nearest_west = None
        shapes = strip.begin_shapes_rec(moved_index)
        while not shapes.at_end():
            shape = shapes.shape()
            outline = shape.dbbox().transformed(shapes.dtrans())
            if shape.is_box() and layout.cell(shapes.cell_index()).name.startswith(MACRO) and outline.right <= boundary:
                if nearest_west is None or outline.right > nearest_west[1].right:
                    nearest_west = (shape, outline)
            shapes.next()
        if nearest_west is None:
            continue
        shape, outline = nearest_west
        east = []
        shapes = strip.begin_shapes_rec(target_index)
        while not shapes.at_end():
            drawn = shapes.shape()
            if drawn.is_box() or drawn.is_polygon() or drawn.is_path():
                box = drawn.dbbox().transformed(shapes.dtrans())
                if box.left >= boundary and box.left < boundary + COUNTED_HALF_UM - MISPLACED_CLEAR_UM:
                    east.append(box)
            shapes.next()

        def others_within(reach, nearest_east):
            """True where a shape on the drawn or the fill layer, other than the target and the shape to be
            moved, touches the moved shape's clearance."""
            for index in (target_index, moved_index):
                near = strip.begin_shapes_rec_touching(index, reach.to_itype(layout.dbu))
                while not near.at_end():
                    box = near.shape().dbbox().transformed(near.dtrans())
                    if not (index == target_index and box == nearest_east) and not (index == moved_index and box == outline):
                        return True
                    near.next()
            return False

        moved = None
        for nearest_east in sorted(east, key=lambda box: (box.left, box.bottom)):
            candidate = db.DBox(0, 0, outline.width(), outline.height())
            candidate = candidate.moved(nearest_east.left - MISPLACED_GAP_UM - candidate.right,
                                        nearest_east.center().y - candidate.center().y)
            reach = candidate.enlarged(MISPLACED_CLEAR_UM, MISPLACED_CLEAR_UM)
            if not others_within(reach, nearest_east):
                moved = candidate
                break
        if moved is None:
            continue
        shape.delete()
        strip.shapes(moved_index).insert(moved)
        return (f"{moved_layer[0]}/{moved_layer[1]} shape {outline} moved to {moved}, "
                f"{MISPLACED_GAP_UM} um from copy 1's {target_layer[0]}/{target_layer[1]} shape {nearest_east}")
    fail("no metal layer with shapes of both copies to misplace one")


def build_strip(gds_path, die, overlap, strip_path, misplace):
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"can't read {gds_path}: {str(error)[:200]}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [MACRO]:
        fail(f"{gds_path} has top cells {', '.join(tops) or 'none'}, not {MACRO} alone")
    macro = layout.cell(MACRO)
    left, bottom, right, top = die

    # the layout's own boundary, where drawn, must be the DEF's die
    outline = layout.find_layer(*BOUNDARY_LAYER)
    if outline is not None and not macro.shapes(outline).is_empty():
        drawn = macro.dbbox_per_layer(outline)
        if (drawn.left, drawn.bottom, drawn.right, drawn.top) != die:
            fail(f"the layout's boundary {drawn} is not the DEF's die {die}")
    width = right - left

    # copy 1 starts at copy 0's die width, in the same orientation
    pair = layout.create_cell(PAIR)
    for origin in (0.0, width - overlap):
        pair.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(origin, 0.0)))

    boundary = right
    box = db.DBox(boundary - HALF_WIDTH_UM, bottom, boundary + HALF_WIDTH_UM, top)
    strip = layout.cell(layout.clip(pair.cell_index(), box.to_itype(layout.dbu)))
    strip.name = STRIP

    # both copies must bring their stream pins into the strip
    pins = layout.find_layer(*PIN_LAYER)
    if pins is None:
        fail(f"{gds_path} has no Metal3 ({PIN_LAYER[0]}/{PIN_LAYER[1]})")
    for side, part in (("copy 0", db.DBox(box.left, bottom, boundary - overlap, top)),
                       ("copy 1", db.DBox(boundary, bottom, box.right, top))):
        shapes = db.Region(strip.begin_shapes_rec_touching(pins, part.to_itype(layout.dbu)))
        if shapes.is_empty():
            fail(f"the strip holds no Metal3 of {side}")

    moved = misplace_shape(layout, strip, boundary) if misplace else None

    # outlines of the kit's memories in the pair
    memories = []
    for instance in macro.each_inst():
        if instance.cell.name.startswith(MEMORY_PREFIX):
            for origin in (0.0, width - overlap):
                outline = instance.dbbox().moved(origin, 0.0)
                if outline.overlaps(box):
                    memories.append(outline)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    strip.write(str(strip_path), options)
    return box, strip.dbbox(), memories, moved


def run_deck(strip_path, run_dir, threads, extra_rules):
    deck = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
    if not deck.is_file():
        fail(f"no DRC runner at {deck}")
    # one KLayout process a table, one thread each; flat mode puts every
    # marker in the strip's own coordinates
    command = [sys.executable, str(deck), f"--path={strip_path}", f"--topcell={STRIP}", f"--run_dir={run_dir}",
               f"--mp={threads}", "--density_thr=1", "--run_mode=flat", "--no_density"]
    if not extra_rules:
        command.append("--disable_extra_rules")
    with open(run_dir / "run_drc.out", "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_MINUTES * 60)
        except subprocess.TimeoutExpired:
            fail(f"the kit's DRC did not end within {RUN_MINUTES} minutes; see {run_dir}")
    text = (run_dir / "run_drc.out").read_text(errors="replace")

    # every table of the main deck must have run to its end
    tables = sorted("_".join(file.stem.split("_")[2:]) for part in ("feol", "beol", "forbidden", "geometry", "pin")
                    for file in deck.parent.glob(f"rule_decks/{part}/*.drc"))
    if not tables:
        fail(f"no rule tables beside {deck}")
    if "generated an exception" in text or "Traceback" in text:
        fail(f"a table of the kit's DRC stopped; see {run_dir}/run_drc.out")
    for table in tables:
        log = run_dir / f"{strip_path.stem}_{STRIP}_{table}.log"
        if not log.is_file() or not re.search(rf"tables '{re.escape(table)}' completed", log.read_text(errors="replace")):
            fail(f"table {table} of the kit's DRC did not complete; see {log}")
    if extra_rules and not re.search(r"maximum ruleSet completed", text):
        fail(f"the kit's extra rules did not complete; see {run_dir}/run_drc.out")
    if result.returncode not in (0, 1) or (result.returncode == 1) != ("Violations were detected" in text):
        fail(f"the kit's DRC runner exited {result.returncode}; see {run_dir}/run_drc.out")

    reports = sorted(run_dir.glob("*.lyrdb"))
    if len(reports) != 1:
        fail(f"{len(reports)} reports in {run_dir}, not one")
    return tables, reports[0]


def read_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read {report}: {error}")
    if root.findtext("top-cell") != STRIP or root.find("items") is None:
        fail(f"{report} is no report on {STRIP}")
    markers = []
    for item in root.iterfind("items/item"):
        rule = (item.findtext("category") or "").strip("'\"")
        cell = (item.findtext("cell") or STRIP).split(":")[0]
        values = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = re.findall(r"(-?\d+(?:\.\d+)?(?:e[+-]?\d+)?),(-?\d+(?:\.\d+)?(?:e[+-]?\d+)?)", values)
        if not rule or cell != STRIP or not points:
            fail(f"can't read the marker '{rule}' in {cell} at '{values[:120]}' of {report}")
        xs = [float(x) for x, _ in points]
        ys = [float(y) for _, y in points]
        markers.append((rule, min(xs), min(ys), max(xs), max(ys)))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("run_dir")
    parser.add_argument("--def", dest="def_path", help="routed DEF for the die; default: beside the GDS")
    bad = parser.add_mutually_exclusive_group()
    bad.add_argument("--overlap", type=float, default=0.0, help="um by which copy 1 is moved west onto copy 0")
    bad.add_argument("--misplace", action="store_true",
                     help="move copy 0's fill shape nearest the boundary to 0.1 um from copy 1's nearest drawn metal")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--extra-rules", action="store_true", help="the kit's extra rules too, on one more process")
    arguments = parser.parse_args()

    started = time.monotonic()
    run_dir = Path(arguments.run_dir).resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    for old in list(run_dir.glob("*.lyrdb")) + list(run_dir.glob("*.log")):
        old.unlink()
    def_path = arguments.def_path or str(Path(arguments.gds).with_suffix(".def"))
    die = die_area(def_path)
    strip_path = run_dir / f"{STRIP}.gds"
    box, drawn, memories, moved = build_strip(arguments.gds, die, arguments.overlap, strip_path, arguments.misplace)
    built = time.monotonic()
    print(f"pair_strip: {strip_path}, x {box.left:.2f} to {box.right:.2f} and y {box.bottom:.2f} to {box.top:.2f} um "
          f"across the boundary at x {die[2]:.2f}, copy 1 moved {arguments.overlap:.2f} um west, "
          f"built in {built - started:.0f} s")
    if moved:
        print(f"pair_strip: {moved}")
    if drawn.left < box.left - 1e-6 or drawn.right > box.right + 1e-6:
        fail(f"the strip reaches x {drawn.left:.2f} to {drawn.right:.2f}, outside its box")

    tables, report = run_deck(strip_path, run_dir, arguments.threads, arguments.extra_rules)
    checked = time.monotonic()
    markers = read_markers(report)

    band = (box.left + CUT_MARGIN_UM, box.right - CUT_MARGIN_UM)
    counted, near_cut, in_memory = [], {}, {}
    reach = 0.0
    for marker in markers:
        rule, x0, y0, x1, y1 = marker
        inside = any(outline.contains(db.DPoint(x0, y0)) and outline.contains(db.DPoint(x1, y1)) for outline in memories)
        if x1 <= band[0] or x0 >= band[1]:
            near_cut[rule] = near_cut.get(rule, 0) + 1
            if not inside:
                reach = max(reach, x1 - box.left if x1 <= band[0] else box.right - x0)
        elif inside:
            in_memory[rule] = in_memory.get(rule, 0) + 1
        else:
            counted.append(marker)
    rules = "and its extra rules, no density rules" if arguments.extra_rules else "no extra or density rules"
    print(f"pair_strip: the kit's main rules in {len(tables)} tables, {rules}, "
          f"{arguments.threads} processes, {checked - built:.0f} s; report {report}")
    print(f"pair_strip: counted band x {band[0]:.2f} to {band[1]:.2f} um, {CUT_MARGIN_UM:.0f} um clear of each cut line")
    for rule, count in sorted(near_cut.items()):
        print(f"pair_strip: not counted, {count} of {rule} within {CUT_MARGIN_UM:.0f} um of a cut line")
    if near_cut:
        print(f"pair_strip: outside the memories, the markers by the cut lines reach {reach:.2f} um into the strip at most")
    for rule, count in sorted(in_memory.items()):
        print(f"pair_strip: not counted, {count} of {rule} in the counted band, inside the outline of one of {len(memories)} memories")
    for rule, x0, y0, x1, y1 in counted[:40]:
        print(f"pair_strip: {rule} at x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f}")
    if counted:
        rules = sorted({marker[0] for marker in counted})
        fail(f"{len(counted)} markers in the counted band ({', '.join(rules)}), in {time.monotonic() - started:.0f} s")
    print(f"pair_strip: pass, no marker in the counted band, in {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
