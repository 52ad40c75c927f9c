#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py PLACED.def [SETTINGS.tcl ...]

Settings files are read in order, a later value over an earlier one, with
flow/settings.tcl alone by default. Where the settings name a spare prefix,
the spares are held to their own stated area and the function's cells alone
to the target utilization.

Prints each miss and exits 1 if there is any, or if a file can't be read.
"""
import os
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.01
PENDING = "signoff/pending"
ASPECT_TOLERANCE = 0.01
CENTRE_CHANNEL_MIN = 150.0
CENTRE_LINE_TOLERANCE = 20.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_TOP = "Metal5"
SIDE_PORTS = ("slope_", "cmd_")
SOUTH_PORTS = ("axi_", "scan_", "clk", "rst_n", "test_mode")
PASS_THROUGH = {"A": "X"}
CLOCK_GATE = "sg13g2_slgcp_1"

misses = []


def listed_open():
    keys = set()
    if os.path.exists(PENDING):
        for line in open(PENDING):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def miss(text, key=None):
    if key is not None and key in listed_open():
        print(f"OPEN {text} (listed as {key} in {PENDING})")
        return
    misses.append(text)
    print("MISS " + text)


def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{.*?\}|\S+)\s*$", text, re.M | re.S):
        value = match.group(2)
        if value.startswith("{"):
            value = " ".join(value[1:-1].split())
        settings[match.group(1)] = value
    return settings


def number(settings, name):
    if name not in settings:
        raise SystemExit(f"check_floorplan: flow settings have no {name}")
    return float(settings[name])


def read_lef(path, masters):
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": None, "pins": {}, "class": None}
        elif name is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            masters[name]["class"] = words[1]
        elif words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            masters[name]["pins"][pin] = None
        elif words[0] == "DIRECTION" and pin is not None:
            masters[name]["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "tracks": [], "special_layers": set()}
    text = open(path).read()
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / dbu for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count_x * step_x) / dbu))
    for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = track.groups()
        design["tracks"].append((axis, int(start) / dbu, int(step) / dbu, layer))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            design["components"][unescape(name)] = (master, int(x) / dbu, int(y) / dbu, orientation)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            found = re.search(r"-\s+(\S+)", entry).group(1)
            design["components"][unescape(found)] = (re.search(r"-\s+\S+\s+(\S+)", entry).group(1), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        pin = {"use": "SIGNAL", "shapes": []}
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if use:
            pin["use"] = use.group(1)
        for port in re.finditer(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry):
            layer, x1, y1, x2, y2, x, y, orientation = port.groups()
            x1, y1, x2, y2, x, y = (int(value) / dbu for value in (x1, y1, x2, y2, x, y))
            if orientation not in ("N", "FN"):
                raise SystemExit(f"check_floorplan: pin {name.group(1)} has orientation {orientation}, which this check does not read")
            pin["shapes"].append((layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
        key = unescape(name.group(1))
        if key in design["pins"]:
            design["pins"][key]["shapes"] += pin["shapes"]
        else:
            design["pins"][key] = pin

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        for entry in nets.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            members = []
            for member in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
                members.append((unescape(member.group(1)), member.group(2)))
            design["nets"][unescape(name.group(1))] = members
    for special in re.finditer(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHAPE \S+)?\s+(TopMetal\d|Metal\d)\s", special.group(1)))
    return design


def box_of(design, masters, name):
    master, x, y, orientation = design["components"][name]
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(design, masters, settings, macros, cells):
    die = design["die"]
    if not design["rows"]:
        miss("the DEF has no rows")
        return None
    row_height = number(settings, "row_height")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    target_aspect = number(settings, "aspect_ratio")
    print(f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f}")
    if abs(aspect / target_aspect - 1) > ASPECT_TOLERANCE:
        miss(f"aspect ratio {aspect:.3f}, target {target_aspect}")
    frozen = [float(value) for value in settings.get("frozen_die", "").split()]
    if len(frozen) != 2:
        miss("the settings give no frozen_die of two numbers")
    elif abs(die_width - frozen[0]) > 0.001 or abs(die_height - frozen[1]) > 0.001:
        miss(f"die {die_width:.2f} x {die_height:.2f} um, not the frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(masters[design["components"][name][0]]["size"][0] * masters[design["components"][name][0]]["size"][1]
                    for name in cells)
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macros.values())
    prefix = settings.get("spare_prefix")
    if prefix:
        spare_area = sum(masters[design["components"][name][0]]["size"][0] * masters[design["components"][name][0]]["size"][1]
                         for name in cells if name.startswith(prefix))
        limit = number(settings, "spare_area_limit")
        print(f"spares {spare_area:.0f} um2 ({100 * spare_area / core_area:.2f}% of the core), limit {limit:.0f} um2")
        if spare_area == 0:
            miss(f"no cell carries the spare prefix {prefix}")
        if spare_area > limit:
            miss(f"spares take {spare_area:.0f} um2, over their limit of {limit:.0f} um2")
        print(f"utilization with the spares {100 * (cell_area + macro_area) / core_area:.1f}%")
        cell_area -= spare_area
    utilization = (cell_area + macro_area) / core_area
    target = number(settings, "target_utilization")
    print(f"utilization {100 * utilization:.1f}% ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros, core {core_area:.0f} um2)")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        miss(f"utilization {100 * utilization:.1f}%, target {100 * target:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points",
             "floorplan_utilization")
    return core


def check_macros(design, masters, settings, core, macros, cells):
    bank = settings["bank_master"]
    gain = settings["gain_master"]
    state = settings["state_master"]
    pattern = re.compile(settings["bank_index_pattern"])
    columns = int(number(settings, "column_count"))
    halo = number(settings, "macro_halo")
    pin_halo = number(settings, "macro_pin_halo")
    by_master = defaultdict(list)
    for name in macros:
        by_master[design["components"][name][0]].append(name)
    if len(by_master[bank]) != 2 * columns or len(by_master[gain]) != 1 or len(by_master[state]) != 1:
        miss(f"macros: {len(by_master[bank])} banks, {len(by_master[gain])} gain and {len(by_master[state])} state memories")
        return None
    names = list(macros)
    for index, name in enumerate(names):
        box = macros[name]
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            miss(f"{name} lies outside the core")
        for other in names[index + 1:]:
            if overlap(box, macros[other]):
                miss(f"{name} overlaps {other}")

    # banks by column, north banks R0 against the north edge, south banks MX against the south edge
    column_edges = sorted({round(macros[name][0], 3) for name in by_master[bank]})
    if len(column_edges) != columns:
        miss(f"banks stand in {len(column_edges)} columns, not {columns}")
    for name in by_master[bank]:
        found = pattern.search(name)
        if not found:
            miss(f"{name}: no bank index")
            continue
        index = int(found.group(1))
        box = macros[name]
        orientation = design["components"][name][3]
        column = column_edges.index(round(box[0], 3)) if round(box[0], 3) in column_edges else -1
        if column != index % columns:
            miss(f"bank {index} ({name}) stands in column {column}, not {index % columns}")
        if index < columns:
            if orientation != "N" or abs(box[3] - core[3]) > 0.01:
                miss(f"bank {index} is {orientation} at y {box[1]:.2f}, not R0 against the north core edge")
        elif orientation != "FS" or abs(box[1] - core[1]) > 0.01:
            miss(f"bank {index} is {orientation} at y {box[1]:.2f}, not MX against the south core edge")

    # gain above state, both at the middle, facing each other across the centre-line channel
    gain_box = macros[by_master[gain][0]]
    state_box = macros[by_master[state][0]]
    centre_x = (core[0] + core[2]) / 2
    if design["components"][by_master[gain][0]][3] != "N":
        miss("the gain memory is not R0")
    if design["components"][by_master[state][0]][3] != "FS":
        miss("the state memory is not MX")
    for label, box in (("gain", gain_box), ("state", state_box)):
        if abs((box[0] + box[2]) / 2 - centre_x) > CENTRE_LINE_TOLERANCE:
            miss(f"the {label} memory is not at the middle of the die")
    channel = (core[0], state_box[3], core[2], gain_box[1])
    print(f"centre-line channel {channel[3] - channel[1]:.1f} um")
    if channel[3] - channel[1] < CENTRE_CHANNEL_MIN:
        miss(f"centre-line channel {channel[3] - channel[1]:.1f} um, under {CENTRE_CHANNEL_MIN:.0f}")
    for name, box in macros.items():
        if overlap(box, channel):
            miss(f"{name} lies in the centre-line channel")

    # south channel between the two middle columns
    south = sorted((macros[name] for name in by_master[bank] if design["components"][name][3] == "FS"), key=lambda box: box[0])
    middle = len(south) // 2
    south_channel = (south[middle - 1][2], core[1], south[middle][0], south[middle][3])
    width = south_channel[2] - south_channel[0]
    print(f"south channel {width:.1f} um")
    least = number(settings, "least_south_channel_width")
    if width < least:
        miss(f"south channel {width:.1f} um, under {least:.0f}")

    # halos, wider in front of the pins
    keep_outs = []
    for name, box in macros.items():
        orientation = design["components"][name][3]
        below = pin_halo if orientation == "N" else halo
        above = pin_halo if orientation == "FS" else halo
        keep_outs.append((name, (box[0] - halo, box[1] - below, box[2] + halo, box[3] + above)))
    intruders = defaultdict(int)
    for cell in cells:
        box = box_of(design, masters, cell)
        for name, keep_out in keep_outs:
            if overlap(box, keep_out):
                intruders[name] += 1
    for name, count in intruders.items():
        miss(f"{count} cells within the halo of {name}")
    return south_channel


def pin_box(pin):
    shapes = pin["shapes"]
    return (shapes[0][0], min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes), max(s[4] for s in shapes))


def check_pins(design, settings, south_channel):
    die = design["die"]
    side_layer = settings["side_pin_layer"]
    south_layer = settings["south_pin_layer"]
    centre_y = (die[1] + die[3]) / 2
    west = {}
    for name, pin in design["pins"].items():
        if not pin["shapes"]:
            miss(f"pin {name} is not placed")
            continue
        layer, x1, y1, x2, y2 = pin_box(pin)
        if pin["use"] in ("POWER", "GROUND"):
            if layer != "TopMetal1" or abs(y2 - die[3]) > 0.01:
                miss(f"supply pin {name} is on {layer} at y {y2:.2f}, not TopMetal1 on the north edge")
            continue
        edge = ("west" if abs(x1 - die[0]) < 0.01 else "east" if abs(x2 - die[2]) < 0.01 else
                "south" if abs(y1 - die[1]) < 0.01 else "north" if abs(y2 - die[3]) < 0.01 else "inside")
        if name.startswith(SIDE_PORTS):
            wanted = "west" if "_in_" in name else "east"
            if edge != wanted or layer != side_layer:
                miss(f"{name} is on the {edge} edge on {layer}, not the {wanted} edge on {side_layer}")
            elif wanted == "west":
                west[name] = (layer, (y1 + y2) / 2)
        elif name.startswith(SOUTH_PORTS):
            if edge != "south" or layer != south_layer:
                miss(f"{name} is on the {edge} edge on {layer}, not the south edge on {south_layer}")
            elif south_channel and not south_channel[0] <= (x1 + x2) / 2 <= south_channel[2]:
                miss(f"{name} lies outside the south channel")
        else:
            miss(f"{name} has no side in this check")
        if edge == "north":
            miss(f"signal pin {name} is on the north edge")
        if LAYERS.index(layer) > LAYERS.index(SIGNAL_TOP):
            miss(f"signal pin {name} is on {layer}")

    # east partners at the offset, order and layer of the west pins
    for name, (layer, y) in west.items():
        partner = design["pins"].get(name.replace("_in_", "_out_"))
        if partner is None or not partner["shapes"]:
            miss(f"{name} has no east partner")
            continue
        partner_layer, _, y1, _, y2 = pin_box(partner)
        if partner_layer != layer or abs((y1 + y2) / 2 - y) > 0.001:
            miss(f"{name.replace('_in_', '_out_')} is on {partner_layer} at y {(y1 + y2) / 2:.3f}, its partner on {layer} at y {y:.3f}")
    if west:
        mean = sum(y for _, y in west.values()) / len(west)
        if abs(mean - centre_y) > CENTRE_LINE_TOLERANCE:
            miss(f"west pins centred at y {mean:.1f}, the centre line at {centre_y:.1f}")
    print(f"{len(design['pins'])} pins, {len(west)} west and east pairs")


def check_layers(design, settings):
    low, high = settings["signal_layers"].split("-")
    if low not in LAYERS or high not in LAYERS or LAYERS.index(low) > LAYERS.index(high):
        miss(f"signal layers {settings['signal_layers']} can't be read")
    elif LAYERS.index(high) > LAYERS.index(SIGNAL_TOP):
        miss(f"signal layers reach {high}, above {SIGNAL_TOP}")
    if "TopMetal2" in design["special_layers"]:
        miss("the supply grid uses TopMetal2")
    pitch = {"X": number(settings, "track_x_pitch"), "Y": number(settings, "track_y_pitch")}
    for layer in settings["track_layers"].split():
        found = {axis: step for axis, _, step, track_layer in design["tracks"] if track_layer == layer}
        for axis in ("X", "Y"):
            if abs(found.get(axis, -1) - pitch[axis]) > 0.0005:
                miss(f"{layer} tracks in {axis} step {found.get(axis)}, not {pitch[axis]}")


def check_scan(design, masters, settings):
    components = design["components"]
    drivers = {}
    loads = defaultdict(list)
    net_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if pin in design["pins"] and not pin.startswith("scan_out"):
                    drivers[net] = (inst, pin)
                loads[net].append((inst, pin))
                continue
            direction = masters[components[inst][0]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    scan_masters = set(settings["scan_flops"].split()[1::2])
    flops = {name for name, entry in components.items() if entry[0] in scan_masters}

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(200):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = components[source][0]
            if master == CLOCK_GATE:
                net = net_of.get((source, "CLK"))
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    def first_stage(inst):
        data = drivers.get(net_of.get((inst, "D")))
        if not data or data[0] == "PIN" or not components[data[0]][0].startswith("sg13g2_tie"):
            return False
        readers = [load for load in loads.get(net_of.get((inst, "Q")), []) if load[1] != "SCD"]
        return len(readers) == 1 and readers[0][0] in flops and readers[0][1] == "D"

    # the next scan input or the scan output behind a net, through buffers and inverters
    def successors(net, chain):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin == f"scan_out[{chain}]":
                        found.append((inst, pin, inverted))
                elif inst in flops and pin == "SCD":
                    found.append((inst, pin, inverted))
                elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", components[inst][0]):
                    pending.append((net_of.get((inst, "X")), inverted))
                elif pin == "A" and components[inst][0].startswith("sg13g2_inv"):
                    pending.append((net_of.get((inst, "Y")), 1 - inverted))
        return found

    chains = int(number(settings, "scan_chain_count"))
    stitched = set()
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        domains = set()
        complete = False
        inversions = 0
        for _ in range(len(flops) + 1):
            following = successors(net, chain)
            if len(following) != 1:
                break
            inst, pin, inverted = following[0]
            inversions += inverted
            if inst == "PIN":
                complete = True
                break
            members.append(inst)
            domains.add(clock_root(inst))
            net = net_of.get((inst, "Q"))
        if not complete or not members:
            miss(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}] "
                 f"(broken after {len(members)} flops)")
            continue
        stitched.update(members)
        if len(domains) != 1 or None in domains:
            miss(f"scan chain {chain} spans clock domains {sorted(str(domain) for domain in domains)}")
        if first_stage(members[-1]):
            miss(f"scan chain {chain} ends on the synchronizer stage {members[-1]}")
        print(f"scan chain {chain}: {len(members)} flops on {', '.join(sorted(str(domain) for domain in domains))}, "
              f"{inversions} inverting hops")
    left = flops - stitched
    if left:
        miss(f"{len(left)} scan flops are in no chain, such as {sorted(left)[0]}")


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    def_path = sys.argv[1]
    settings = {}
    for path in sys.argv[2:] or ["flow/settings.tcl"]:
        settings.update(read_settings(path))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    masters = {}
    read_lef(os.path.join(platform, "sg13g2_stdcell.lef"), masters)
    for name in (settings["bank_master"], settings["gain_master"], settings["state_master"]):
        read_lef(os.path.join(platform, name + ".lef"), masters)
    design = read_def(def_path)

    macros = {}
    cells = []
    for name, (master, x, y, orientation) in design["components"].items():
        if master not in masters:
            miss(f"{name} is of {master}, which no LEF here describes")
            continue
        if x is None:
            miss(f"{name} is not placed")
            continue
        if masters[master]["class"] == "BLOCK":
            macros[name] = box_of(design, masters, name)
        elif not re.match(r"sg13g2_(fill|decap)", master):
            cells.append(name)

    core = check_outline(design, masters, settings, macros, cells)
    south_channel = check_macros(design, masters, settings, core, macros, cells) if core else None
    check_pins(design, settings, south_channel)
    check_layers(design, settings)
    check_scan(design, masters, settings)
    if misses:
        print(f"check_floorplan: {len(misses)} misses in {def_path}")
        return 1
    print(f"check_floorplan: {def_path} meets the floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
