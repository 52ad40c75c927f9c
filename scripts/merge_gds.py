#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell and memory layouts.

Usage: merge_gds.py ROUTED.def OUT.gds

Run with a Python that has the klayout module. The kit is taken from
$FLOW_HOME/platforms/ihp-sg13g2. Exits 1 if a placed master has no layout.
"""
import os
import re
import sys

import klayout.db as db

# the memories' GDS hold empty placeholder cells of the bit-cell kit
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")


def placed_masters(def_path):
    masters = set()
    in_components = False
    for line in open(def_path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("-"):
            masters.add(line.split()[2])
    return masters


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, gds_path = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    masters = placed_masters(def_path)
    memories = sorted(m for m in masters if m.startswith("RM_IHPSG13_"))
    lefs = [os.path.join(platform, "lef", name) for name in ["sg13g2_tech.lef", "sg13g2_stdcell.lef"]]
    lefs += [os.path.join(platform, "lef", m + ".lef") for m in memories]
    layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    layouts += [os.path.join(platform, "gds", m + ".gds") for m in memories]
    for path in [def_path] + lefs + layouts:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: missing {path}")

    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = lefs
    config.macro_layout_files = layouts
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    if top is None or top.name != "lqg_slice":
        sys.exit(f"merge_gds: {def_path} gives no single top cell lqg_slice")

    # every master the DEF places must come with its drawn layout
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            missing.append(cell.name)
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            missing.append(name)
    if missing:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(set(missing))))

    layout.write(gds_path)
    box = top.dbbox()
    print(f"merge_gds: {gds_path}, top {top.name}, {len(list(top.called_cells()))} cells below it, "
          f"{box.width():.2f} x {box.height():.2f} um")


if __name__ == "__main__":
    main()
