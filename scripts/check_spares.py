#!/usr/bin/env python3
"""Reach of the spare cells from every register, and the spares' own ties, clocks, resets and scan enable.

Usage: check_spares.py [--drop-west MASTER] DEF SETTINGS.tcl [SETTINGS.tcl ...]

Prints each miss and exits 1 if there is any, if a type of spare_cells or
spare_host_cells has no spare, if a register lies farther than spare_reach (um)
from every spare of one type, or if a file can't be read.
"""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

CLOCK_PORTS = ("clk", "axi_clk")
HOST_CLOCK = "axi_clk"
SCAN_ENABLE = "scan_en"
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
TIE_ROLES = ("tielo", "tiehi")
CLOCKED_ROLES = ("flop", "gate")
CLOCK_PATH = re.compile(r"sg13g2_(buf|inv|dlygate)")
BUFFER_PATH = re.compile(r"sg13g2_(buf_|inv_|dlygate)")
LIBERTY = "sg13g2_stdcell_slow_1p08V_125C.lib"
SWAPPED = ("E", "W", "FE", "FW")
SHOWN_PER_KIND = 10
CHUNK = 4096

misses = Counter()


def miss(kind, text):
    misses[kind] += 1
    if misses[kind] <= SHOWN_PER_KIND:
        print("MISS " + text)


def read_settings(paths):
    settings = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{.*?\}|\"[^\"]*\"|\S+)\s*$", text, re.M | re.S):
            value = match.group(2)
            if value[0] in "{\"":
                value = " ".join(value[1:-1].split())
            settings[match.group(1)] = value
    return settings


# role and master of every cluster member, and the type that each role adds
def read_roles(settings):
    if "spare_cells" not in settings:
        raise SystemExit("check_spares: the settings give no spare_cells")
    roles = {}
    expected = {}
    for name in ("spare_cells", "spare_host_cells"):
        words = settings.get(name, "").split()
        if len(words) % 2:
            raise SystemExit(f"check_spares: {name} is not a list of role and master pairs")
        for role, master in zip(words[0::2], words[1::2]):
            roles[role] = master
            kind, _, clock = role.partition("_")
            if role in TIE_ROLES:
                continue
            expected.setdefault(f"{master}@{clock}" if kind in CLOCKED_ROLES and clock else master, role)
    return roles, expected


def host_pattern(settings):
    if "spare_host_registers" not in settings:
        return None, []
    patterns = settings["spare_host_registers"].split()
    if not patterns:
        raise SystemExit("check_spares: spare_host_registers is empty")
    return re.compile("|".join("(?:" + re.escape(pattern).replace(r"\*", ".*") + ")" for pattern in patterns)), patterns


def read_lef(path):
    masters = {}
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": None, "pins": {}}
        elif name is None:
            continue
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
    return masters


def read_liberty(path):
    sequential = {}
    gates = {}
    text = open(path).read()
    for cell in re.split(r"^\s*cell\s*\(", text, flags=re.M)[1:]:
        name = re.match(r"\s*\"?(\w+)\"?\s*\)", cell).group(1)
        if re.search(r"clock_gating_integrated_cell\s*:", cell):
            clock = re.search(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*clock_gate_clock_pin\s*:\s*true", cell)
            enable = re.search(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*clock_gate_enable_pin\s*:\s*true", cell)
            if not clock or not enable:
                raise SystemExit(f"check_spares: {path}: clock gate {name} has no clock or enable pin")
            gates[name] = {"clock": clock.group(1), "data": enable.group(1)}
            continue
        group = re.search(r"\b(ff|latch)\s*\([^)]*\)\s*\{([^}]*)\}", cell)
        if group:
            clock = re.search(r"(?:clocked_on|enable)\s*:\s*\"(\w+)'?\"", group.group(2))
            if not clock:
                raise SystemExit(f"check_spares: {path}: register {name} has no clock pin")
            sequential[name] = {"clock": clock.group(1), "data": "D"}
    if not sequential or not gates:
        raise SystemExit(f"check_spares: {path} describes no register or no clock gate")
    return sequential, gates


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


# A plain search, since a lazy regular expression takes seconds over a
# routed DEF.
def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    header = re.match(rf"\n{name} (\d+) ;", text[start:start + 64]) if start >= 0 else None
    if not header or end < 0:
        raise SystemExit(f"check_spares: {path} has no {name} section")
    return int(header.group(1)), text[start + header.end():end + 1]


def read_def(path):
    design = {"components": {}, "ports": {}, "nets": {}}
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise SystemExit(f"check_spares: {path} has no units or die area")
    dbu = design["dbu"] = float(units.group(1))
    points = [int(value) / dbu for value in re.findall(r"-?\d+", die.group(1))]
    design["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

    # component masters
    count, body = section(text, "COMPONENTS", path)
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", body, re.M):
        design["components"][unescape(entry.group(1))] = [entry.group(2), entry.group(3)]
    if len(design["components"]) != count or body.count(";") != count:
        raise SystemExit(f"check_spares: {path} declares {count} components, {len(design['components'])} were read")

    count, body = section(text, "PINS", path)
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(?:\s+\+\s+SPECIAL)?\s+\+\s+DIRECTION\s+(\S+)", body, re.M):
        design["ports"][unescape(entry.group(1))] = entry.group(2)
    if len(design["ports"]) != count:
        raise SystemExit(f"check_spares: {path} declares {count} pins, {len(design['ports'])} were read")

    # Routing points have the same form as connections, so a net is read only
    # up to its first plus sign.
    count, body = section(text, "NETS", path)
    read = 0
    for entry in re.finditer(r"^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", body, re.M):
        read += 1
        members = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.group(2))]
        design["nets"][unescape(entry.group(1))] = members
    if read != count:
        raise SystemExit(f"check_spares: {path} declares {count} nets, {read} were read")
    return design


def placement(entry):
    found = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry[1])
    if not found:
        return None
    status, x, y, orientation = found.groups()
    return status, int(x), int(y), orientation


def centre(masters, master, place, dbu):
    width, height = masters[master]["size"]
    if place[3] in SWAPPED:
        width, height = height, width
    return place[1] / dbu + width / 2, place[2] / dbu + height / 2


class Netlist:
    def __init__(self, design, masters, gates):
        self.components = design["components"]
        self.ports = design["ports"]
        self.nets = design["nets"]
        self.masters = masters
        self.gates = gates
        self.net_of = {}
        for net, members in self.nets.items():
            for member in members:
                if member[0] != "PIN" and member[0] not in self.components:
                    raise SystemExit(f"check_spares: net {net} names {member[0]}, which is no component")
                self.net_of[member] = net
        self.roots = {}

    def direction(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "INOUT")
        master = self.components[inst][0]
        return self.masters[master]["pins"].get(pin) if master in self.masters else None

    def driver(self, net):
        drivers = [member for member in self.nets.get(net, []) if self.direction(*member) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net, source):
        return [member for member in self.nets.get(net, []) if member != source and self.direction(*member) != "OUTPUT"]

    def tied(self, net, prefix=None):
        source = self.driver(net) if net else None
        if source is None or source[0] == "PIN" or self.components[source[0]][0] not in TIE_MASTERS:
            return False
        return prefix is None or source[0].startswith(prefix)

    # port behind a clock net
    def clock_root(self, net):
        path = []
        root = None
        while net is not None and len(path) < 200:
            if net in self.roots:
                root = self.roots[net]
                break
            path.append(net)
            source = self.driver(net)
            if source is None:
                break
            if source[0] == "PIN":
                root = source[1]
                break
            master = self.components[source[0]][0]
            if master in self.gates:
                net = self.net_of.get((source[0], self.gates[master]["clock"]))
            elif CLOCK_PATH.match(master):
                net = self.net_of.get((source[0], "A"))
            else:
                break
        for visited in path:
            self.roots[visited] = root
        return root

    # Root net behind a net through the cells that path matches, and the
    # parity of the inverters on the way.
    def trace(self, net, path, memo):
        visited = []
        parity = 0
        root = None
        while net is not None and len(visited) < 1000:
            if net in memo:
                root, tail = memo[net]
                parity ^= tail
                break
            visited.append((net, parity))
            source = self.driver(net)
            master = self.components[source[0]][0] if source and source[0] != "PIN" else None
            if master is None or not path.match(master):
                root = net
                break
            parity ^= master.startswith("sg13g2_inv")
            net = self.net_of.get((source[0], "A"))
        for name, at in visited:
            memo[name] = (root, parity ^ at)
        return root, parity


def described(source):
    root, parity = source
    return f"{root}{' inverted' if parity else ''}" if root else "no net"


def nearest(registers, spares):
    best = numpy.empty(len(registers))
    for start in range(0, len(registers), CHUNK):
        block = registers[start:start + CHUNK]
        distance = (numpy.abs(block[:, None, 0] - spares[None, :, 0]) +
                    numpy.abs(block[:, None, 1] - spares[None, :, 1]))
        best[start:start + CHUNK] = distance.min(axis=1)
    return best


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1].split(": ", 1)[1])
    parser.add_argument("--drop-west", metavar="MASTER")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("settings", nargs="+", metavar="SETTINGS.tcl")
    arguments = parser.parse_args()
    def_path = arguments.def_path

    settings = read_settings(arguments.settings)
    for name in ("spare_prefix", "spare_reach"):
        if name not in settings:
            raise SystemExit(f"check_spares: the settings give no {name}")
    prefix = settings["spare_prefix"]
    reach = float(settings["spare_reach"])
    roles, expected = read_roles(settings)
    host, host_patterns = host_pattern(settings)
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("check_spares: FLOW_HOME is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    masters = read_lef(os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
    sequential, gates = read_liberty(os.path.join(platform, "lib", LIBERTY))
    design = read_def(def_path)
    dbu = design["dbu"]
    components = design["components"]

    # spares and registers
    spares = {}
    registers = []
    for name, entry in components.items():
        master = entry[0]
        if name.startswith(prefix):
            if master not in masters:
                miss("master", f"{name} is of {master}, which the cell LEF does not describe")
                continue
            spares[name] = placement(entry)
        elif master in sequential:
            registers.append(name)
    if not spares:
        miss("none", f"{def_path} has no component named {prefix}*")

    # The bad input leaves out the west spares of one master as the DEF is
    # read, so that the check is seen to fail.
    if arguments.drop_west:
        middle = (design["die"][0] + design["die"][2]) / 2
        dropped = set()
        for name, place in spares.items():
            if components[name][0] == arguments.drop_west and place and centre(masters, arguments.drop_west, place, dbu)[0] < middle:
                dropped.add(name)
        if not dropped:
            parser.error(f"no spare of {arguments.drop_west} lies west of x {middle:.2f} um")
        for name in dropped:
            del spares[name]
            del components[name]
        for net, members in design["nets"].items():
            if any(member[0] in dropped for member in members):
                design["nets"][net] = [member for member in members if member[0] not in dropped]
        print(f"left out {len(dropped)} spares of {arguments.drop_west} west of x {middle:.2f} um")

    netlist = Netlist(design, masters, gates)

    # register clocks and resets
    register_places = []
    register_roots = []
    kept = []
    reset_memo = {}
    resets = defaultdict(Counter)
    for name in registers:
        master, place = components[name][0], placement(components[name])
        if place is None:
            miss("register place", f"register {name} is not placed")
            continue
        kept.append(name)
        register_places.append(centre(masters, master, place, dbu))
        clock = netlist.clock_root(netlist.net_of.get((name, sequential[master]["clock"])))
        register_roots.append(clock)
        net = netlist.net_of.get((name, "RESET_B"))
        if net is None:
            continue
        root, parity = netlist.trace(net, BUFFER_PATH, reset_memo)
        if root is not None and not netlist.tied(root):
            resets[clock][(root, parity)] += 1
    registers = kept
    register_places = numpy.array(register_places).reshape(-1, 2)
    register_roots = numpy.array([root or "no port" for root in register_roots])
    by_root = Counter(register_roots)
    print(f"registers {len(registers)}" + "".join(f", {count} on {root}" for root, count in sorted(by_root.items())))
    if not registers:
        miss("registers", f"{def_path} has no placed register")
    for root in sorted(set(by_root) - set(CLOCK_PORTS)):
        example = registers[list(register_roots).index(root)]
        miss("register clock", f"{by_root[root]} registers have a clock from {root}, not {' or '.join(CLOCK_PORTS)}, such as {example}")
    for clock in CLOCK_PORTS:
        for (root, parity), count in resets[clock].most_common():
            print(f"{clock} resets from {described((root, parity))} on {count} registers")

    # host registers
    names = numpy.array(registers)
    host_chosen = numpy.zeros(len(registers), bool)
    if host:
        host_chosen = numpy.array([bool(host.fullmatch(name)) for name in registers], bool)
        for pattern in host_patterns:
            single = host_pattern({"spare_host_registers": pattern})[0]
            if not any(single.fullmatch(name) for name in names[host_chosen]):
                miss("host", f"spare_host_registers pattern {pattern} matches no register")
        others = int((host_chosen & (register_roots != HOST_CLOCK)).sum())
        print(f"host registers {int(host_chosen.sum())} matched by {' '.join(host_patterns)}, {others} of them not on {HOST_CLOCK}")
    scan_enable = netlist.net_of.get(("PIN", SCAN_ENABLE))
    if scan_enable is None:
        miss("scan enable", f"{def_path} has no net on the port {SCAN_ENABLE}")
    scan_memo = {}

    # spare structure and types
    types = {}
    kind_of = {}
    for name in sorted(spares):
        master = components[name][0]
        place = spares[name]
        pins = masters[master]["pins"]
        if place is None:
            miss("place", f"{name} is not placed")
        elif place[0] != "FIXED":
            miss("fixed", f"{name} is {place[0]}, not FIXED")
        cluster, _, role = name[len(prefix):].partition("_")
        if not re.fullmatch(r"c\d+", cluster) or role not in roles:
            miss("role", f"{name} has no role of spare_cells or spare_host_cells")
        elif roles[role] != master:
            miss("role", f"{name} is of {master}, while its role {role} takes {roles[role]}")
        kind_of[name] = master
        if master in TIE_MASTERS:
            continue
        if master in sequential or master in gates:
            clock = (sequential.get(master) or gates.get(master))["clock"]
            data = (sequential.get(master) or gates.get(master))["data"]
            root = netlist.clock_root(netlist.net_of.get((name, clock)))
            kind_of[name] = f"{master}@{root or 'no port'}"
            if root not in CLOCK_PORTS:
                miss("clock", f"{name} ({master}) has {clock} from {root or 'no port'}, not {' or '.join(CLOCK_PORTS)}")
                continue
            if role in roles and role.partition("_")[0] in CLOCKED_ROLES and role.partition("_")[2] != root:
                miss("clock", f"{name} ({master}) has {clock} from {root}, not from the clock of its role {role}")
            if not netlist.tied(netlist.net_of.get((name, data))):
                miss("data", f"{name} ({master}) has {data} on {netlist.net_of.get((name, data))}, which no tie cell drives")

            # The placed scan enable tree is buffered with pairs of inverters,
            # so an even count of them is taken as a buffer.
            net = netlist.net_of.get((name, "SCE"))
            source = netlist.trace(net, BUFFER_PATH, scan_memo) if net else (None, 0)
            if scan_enable is not None and source != (scan_enable, 0):
                miss("scan enable", f"{name}/SCE is not on {SCAN_ENABLE} through buffers, it comes from {described(source)}")

            if master in sequential:
                net = netlist.net_of.get((name, "RESET_B"))
                source = netlist.trace(net, BUFFER_PATH, reset_memo) if net else (None, 0)
                if source not in resets[root]:
                    miss("reset", f"{name}/RESET_B is not on the {root} domain's reset, it comes from {described(source)}")
        else:
            for pin, direction in pins.items():
                net = netlist.net_of.get((name, pin))
                if direction == "INPUT" and not netlist.tied(net, prefix):
                    miss("input", f"{name} ({master}) has input {pin} on {net}, which no {prefix}* tie cell drives")
                elif direction == "OUTPUT" and net and netlist.loads(net, (name, pin)):
                    load = netlist.loads(net, (name, pin))[0]
                    miss("output", f"{name} ({master}) drives {net}, which has loads such as {load[0]} {load[1]}")
        if place is not None:
            types.setdefault(kind_of[name], []).append(centre(masters, master, place, dbu))

    # expected types
    for kind in sorted(expected):
        if kind not in types:
            miss("type", f"no spare of type {kind} (role {expected[kind]})")
    for kind in sorted(set(types) - set(expected)):
        miss("type", f"{len(types[kind])} spares of type {kind}, which spare_cells and spare_host_cells do not name")

    # figures
    clusters = {prefix + name[len(prefix):].split("_")[0] for name in spares}
    area = defaultdict(float)
    for name in spares:
        master = components[name][0]
        width, height = masters[master]["size"]
        area["ties" if master in TIE_MASTERS else "cells"] += width * height
    print(f"spares {len(spares)} in {len(clusters)} clusters")
    for kind, count in sorted(Counter(kind_of.values()).items()):
        print(f"  {kind} {count}")
    print(f"spare area {area['cells'] + area['ties']:.1f} um2 with ties, {area['cells']:.1f} um2 without")

    # reach of each type
    for kind in sorted(types):
        places = numpy.array(types[kind])
        root = kind.split("@")[1] if "@" in kind else None
        chosen = register_roots == root if root else numpy.ones(len(registers), bool)
        if root == HOST_CLOCK:
            chosen = chosen | host_chosen
        if not chosen.any():
            print(f"{kind} count {len(places)} has no register" + (f" on {root}" if root else ""))
            continue
        distance = nearest(register_places[chosen], places)
        worst = int(distance.argmax())
        register = names[chosen][worst]
        print(f"{kind} count {len(places)} largest distance {distance[worst]:.1f} um (bound {reach:g}) at {register}")
        if distance[worst] > reach:
            beyond = int((distance > reach).sum())
            miss("reach", f"{kind}: {beyond} registers lie beyond {reach:g} um of the nearest spare, the farthest {register}")

    if misses:
        for kind, count in misses.items():
            if count > SHOWN_PER_KIND:
                print(f"({count - SHOWN_PER_KIND} more misses of the kind '{kind}' not shown)")
        print(f"check_spares: {sum(misses.values())} misses in {def_path}")
        return 1
    print(f"check_spares: {def_path} has every register within {reach:g} um of a spare of each type")
    return 0


if __name__ == "__main__":
    sys.exit(main())
