#!/usr/bin/env python3
"""Memory inputs and AXI readies that can change asynchronously with rst_n.

    check_async_clears.py NETLIST.v LIBERTY.lib [LIBERTY.lib ...]

Exits 0 when none can, 1 on violations and 2 when the check can't run.
"""

import heapq
import re
import sys
import traceback
from collections import defaultdict

TOP = "lqg_slice"
CORE_RESET = "rst_n"
HOST_RESET = "axi_rst_n"
READIES = ("axi_awready", "axi_wready", "axi_arready")
SHOWN_REGISTERS = 3

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\s*\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)", re.S)
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)


class CannotRun(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.pins = {}
        self.buses = {}
        self.clocks = set()
        self.clears = set()
        self.presets = set()


# liberty groups
class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def parse_liberty(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"can't read {path}: {error}")
    tokens = [(match.group(), match.start()) for match in LIBERTY_TOKEN.finditer(text)
              if not match.group().startswith(("/*", "\\"))]
    root = Group("file", [])
    stack = [root]
    index = 0

    def broken(position):
        line = text.count("\n", 0, position) + 1
        raise CannotRun(f"{path}:{line}: can't parse the Liberty")

    while index < len(tokens):
        word, position = tokens[index]
        if word == "}":
            if len(stack) == 1:
                broken(position)
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1][0] if index + 1 < len(tokens) else ""
        if following == ":" and index + 2 < len(tokens):
            stack[-1].attributes[word] = tokens[index + 2][0].strip('"')
            index += 3
        elif following == "(":
            close = index + 2
            while close < len(tokens) and tokens[close][0] != ")":
                close += 1
            args = [token.strip('"') for token, _ in tokens[index + 2:close] if token != ","]
            index = close + 1
            if index < len(tokens) and tokens[index][0] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
        else:
            broken(position)
        if index < len(tokens) and tokens[index][0] == ";":
            index += 1
    if len(stack) != 1:
        raise CannotRun(f"{path}: unbalanced braces")
    return root


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def pin_names(expression, cell):
    return {name for name in re.findall(r"[A-Za-z_]\w*", expression) if name in cell.pins}


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path).children("library"):
            types = {group.args[0]: group.attributes for group in library.children("type")}
            for group in library.children("cell"):
                cell = Cell(group.args[0])
                functions = {}

                # pins and bus bits
                for pin in group.children("pin"):
                    for name in pin.args:
                        cell.pins[name] = pin.attributes.get("direction")
                        functions[name] = pin.attributes.get("function")
                        if pin.attributes.get("clock") == "true" or pin.attributes.get("clock_gate_clock_pin") == "true":
                            cell.clocks.add(name)
                for bus in group.children("bus"):
                    name = bus.args[0]
                    kind = types.get(bus.attributes.get("bus_type"))
                    if kind is None:
                        raise CannotRun(f"{path}: bus {name} of {cell.name} has no type")
                    first, last = int(kind["bit_from"]), int(kind["bit_to"])
                    step = 1 if last >= first else -1
                    bits = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
                    cell.buses[name] = bits
                    members = bus.children("pin")
                    direction = bus.attributes.get("direction") or next(
                        (pin.attributes["direction"] for pin in members if "direction" in pin.attributes), None)
                    clock = any(item.attributes.get("clock") == "true" for item in [bus] + members)
                    for bit in bits:
                        cell.pins[bit] = direction
                        functions[bit] = bus.attributes.get("function")
                        if clock:
                            cell.clocks.add(bit)

                # class from the cell's own groups
                storage = group.children("ff") + group.children("ff_bank")
                latches = group.children("latch") + group.children("latch_bank")
                outputs = [name for name, direction in cell.pins.items() if direction == "output"]
                if group.children("memory"):
                    cell.kind = "memory"
                elif storage or latches:
                    cell.kind = "flop" if storage else "latch"
                    for item in storage + latches:
                        for attribute in ("clocked_on", "enable"):
                            cell.clocks |= pin_names(item.attributes.get(attribute, ""), cell)
                        cell.clears |= pin_names(item.attributes.get("clear", ""), cell)
                        cell.presets |= pin_names(item.attributes.get("preset", ""), cell)
                elif "clock_gating_integrated_cell" in group.attributes:
                    cell.kind = "clock gate"
                elif not outputs:
                    cell.kind = "physical"
                elif all(functions.get(name) for name in outputs) and not group.children("statetable"):
                    cell.kind = "combinational"
                else:
                    cell.kind = "macro"
                cells[cell.name] = cell
    return cells


# netlist
class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


def bits_of(tokens, position, netlist, where):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = int(tokens[position])
                repeated, position = bits_of(tokens, position + 1, netlist, where)
                bits += repeated * count
            else:
                more, position = bits_of(tokens, position, netlist, where)
                bits += more
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
        digits = value.lstrip("sS")[1:].replace("_", "")
        if re.search(r"[xXzZ?]", digits) or not width:
            raise CannotRun(f"{where}: constant {token} is not supported")
        number = int(digits, base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    if not re.match(r"\\|[A-Za-z_]", token):
        raise CannotRun(f"{where}: can't parse the connection at {token}")
    name = token.lstrip("\\")
    if tokens[position + 1] == "[":
        if tokens[position + 3] == ":":
            first, last = int(tokens[position + 2]), int(tokens[position + 4])
            step = 1 if last >= first else -1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)], position + 6
        return [f"{name}[{tokens[position + 2]}]"], position + 4
    if name in netlist.ranges:
        first, last = netlist.ranges[name]
        step = 1 if last >= first else -1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)], position + 1
    return [name], position + 1


def read_netlist(path, cells):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"can't read {path}: {error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    netlist = Netlist()
    modules = []
    ends = 0
    line = 1
    for statement in text.split(";"):
        start = line + statement.count("\n", 0, len(statement) - len(statement.lstrip()))
        where = f"{path}:{start}"
        line += statement.count("\n")
        body = statement.strip()
        while body.startswith("endmodule"):
            ends += 1
            body = body[len("endmodule"):].strip()
        if not body:
            continue
        if re.match(r"module\s", body):
            header = re.match(r"module\s+(\S+)\s*\((.*)\)\s*$", body, re.S)
            if not header or re.search(r"\b(input|output|inout)\b", header.group(2)):
                raise CannotRun(f"{where}: can't parse the module header")
            modules.append(header.group(1))
            continue
        declaration = DECLARATION.match(body)
        if declaration:
            kind, first, last, names = declaration.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if not re.match(r"\S+$", name):
                    raise CannotRun(f"{where}: can't parse the declaration")
                if first is not None:
                    netlist.ranges[name] = (int(first), int(last))
                if kind != "wire":
                    netlist.ports[name] = kind
            continue
        if re.match(r"assign\s", body):
            sides = body[len("assign"):].split("=")
            if len(sides) != 2:
                raise CannotRun(f"{where}: can't parse the assignment")
            left, _ = bits_of(NETLIST_TOKEN.findall(sides[0]) + [""], 0, netlist, where)
            right, _ = bits_of(NETLIST_TOKEN.findall(sides[1]) + [""], 0, netlist, where)
            if len(left) != len(right):
                raise CannotRun(f"{where}: assignment of {len(right)} bits to {len(left)}")
            netlist.aliases += zip(left, right)
            continue
        instance = INSTANCE.match(body)
        if not instance:
            raise CannotRun(f"{where}: can't parse the statement")
        master, name, connections = instance.group(1).lstrip("\\"), instance.group(2).lstrip("\\"), instance.group(3)
        cell = cells.get(master)
        if name in netlist.instances:
            raise CannotRun(f"{where}: a second instance {name}")
        if cell is None:
            raise CannotRun(f"{where}: cell {master} of {name} is defined by no Liberty file")
        tokens = NETLIST_TOKEN.findall(connections) + [""]
        pins = {}
        position = 0
        while tokens[position]:
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise CannotRun(f"{where}: can't parse the connections of {name}")
            pin = tokens[position + 1]
            position += 3
            bits = []
            if tokens[position] != ")":
                bits, position = bits_of(tokens, position, netlist, where)
            if tokens[position] != ")":
                raise CannotRun(f"{where}: can't parse pin {pin} of {name}")
            position += 1
            if tokens[position] == ",":
                position += 1
            formal = cell.buses.get(pin, [pin])
            if not bits:
                continue
            if any(bit not in cell.pins for bit in formal):
                raise CannotRun(f"{where}: {master} has no pin {pin}")
            if len(bits) != len(formal):
                raise CannotRun(f"{where}: pin {pin} of {name} takes {len(formal)} bits, not {len(bits)}")
            pins.update(zip(formal, bits))
        netlist.instances[name] = (cell, pins)
    if modules != [TOP]:
        raise CannotRun(f"{path}: expected the single flat module {TOP}, found {modules or 'none'}")
    if ends != 1:
        raise CannotRun(f"{path}: module {TOP} has no endmodule, so the netlist is cut short")
    return netlist


def connect(netlist):
    parent = {}

    def find(net):
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while net != root:
            parent[net], net = root, parent.get(net, net)
        return root

    for left, right in netlist.aliases:
        left_root, right_root = find(left), find(right)
        if left_root != right_root:
            if left_root.startswith("1'b"):
                left_root, right_root = right_root, left_root
            parent[left_root] = right_root

    drivers = {}
    loads = defaultdict(list)
    for name, direction in netlist.ports.items():
        for bit in bits_of([name, ""], 0, netlist, name)[0]:
            if direction == "input":
                drivers[find(bit)] = ("port", name)
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            net = pins[pin] = find(net)
            if cell.pins[pin] == "output":
                if net in drivers or net.startswith("1'b"):
                    raise CannotRun(f"net {net} has a second driver in {name}/{pin}")
                drivers[net] = ("cell", name)
            else:
                loads[net].append((name, pin))
    return find, drivers, loads


# Nets that can change asynchronously with the core reset, each with the step
# that reached it. Clear pins are taken before combinational steps, so that a
# path shows the synchronizer rather than its test mode bypass.
def reach_of_reset(netlist, reset, loads):
    reached = {}
    queue = [((0, 0), 0, reset, None)]
    count = 0
    while queue:
        (gates, flops), _, net, step = heapq.heappop(queue)
        if net in reached:
            continue
        reached[net] = step
        for name, pin in loads.get(net, ()):
            cell, pins = netlist.instances[name]
            if cell.kind == "macro":
                raise CannotRun(f"{CORE_RESET} reaches {name}/{pin} of {cell.name}, whose function no Liberty gives")
            if cell.kind == "combinational":
                cost = (gates + 1, flops)
            elif cell.kind in ("flop", "latch") and pin in cell.clears | cell.presets:
                cost = (gates, flops - 1)
            else:
                continue
            for output, target in pins.items():
                if cell.pins[output] == "output" and target not in reached:
                    count += 1
                    heapq.heappush(queue, (cost, count, target, (net, name, pin)))
    return reached


def describe(netlist, names):
    gates = []
    repeaters = 0
    for name in names + [None]:
        cell = netlist.instances[name][0] if name else None
        if cell and cell.kind == "combinational" and sum(direction == "input" for direction in cell.pins.values()) == 1:
            repeaters += 1
            continue
        if repeaters:
            gates.append(plural(repeaters, "repeater"))
            repeaters = 0
        if cell:
            gates.append(f"{name} ({cell.name}{'' if cell.kind == 'combinational' else ' clear'})")
    return " > ".join([CORE_RESET] + gates)


def clear_path(netlist, reached, net):
    names = []
    while reached[net] is not None:
        net, name, _ = reached[net]
        names.append(name)
    return describe(netlist, names[::-1])


def clock_of(netlist, drivers, net):
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return driver[1]
        cell, pins = netlist.instances[driver[1]]
        inputs = [pin for pin in pins if cell.pins[pin] != "output"]
        if cell.kind == "clock gate":
            inputs = [pin for pin in inputs if pin in cell.clocks]
        if cell.kind not in ("combinational", "clock gate") or len(inputs) != 1:
            return driver[1]
        net = pins[inputs[0]]
    return net


# sequential cells and the reset port behind a net, through combinational
# cells, with the cells between the net and that port
def origins_of(netlist, drivers, reached, net):
    found = set()
    direct = None
    stack = [net]
    parents = {net: None}
    while stack:
        net = stack.pop()
        driver = drivers[net]
        if driver[0] == "port":
            found.add(driver[1])
            names = []
            while parents[net]:
                net, name = parents[net]
                names.append(name)
            direct = direct or names
            continue
        cell, pins = netlist.instances[driver[1]]
        if cell.kind != "combinational":
            found.add(driver[1])
            continue
        for pin, other in pins.items():
            if cell.pins[pin] != "output" and other in reached and other not in parents:
                parents[other] = (net, driver[1])
                stack.append(other)
    return sorted(found), direct


def check(netlist_path, liberty_paths):
    cells = read_cells(liberty_paths)
    netlist = read_netlist(netlist_path, cells)
    for port, direction in [(CORE_RESET, "input"), (HOST_RESET, "input")] + [(ready, "output") for ready in READIES]:
        if netlist.ports.get(port) != direction:
            raise CannotRun(f"{netlist_path}: no {direction} port {port}")
    find, drivers, loads = connect(netlist)

    counts = defaultdict(int)
    for cell, _ in netlist.instances.values():
        counts[cell.kind] += 1
    memories = sorted(name for name, (cell, _) in netlist.instances.items() if cell.kind == "memory")
    if not memories:
        raise CannotRun(f"{netlist_path}: no memory macro")
    print(f"{TOP}: {len(netlist.instances)} cells, " + ", ".join(
        f"{counts[kind]} {kind}" for kind in ("flop", "latch", "clock gate", "memory", "macro", "combinational", "physical")))

    reached = reach_of_reset(netlist, find(CORE_RESET), loads)
    cleared = [name for name, (cell, pins) in netlist.instances.items()
               if any(pins.get(pin) in reached for pin in cell.clears | cell.presets)]
    if not cleared:
        raise CannotRun(f"{CORE_RESET} reaches no clear or preset pin, so the netlist is not the one expected")

    # endpoints
    endpoints = [(ready, find(ready)) for ready in READIES]
    for name in memories:
        cell, pins = netlist.instances[name]
        for pin, direction in cell.pins.items():
            if direction == "input" and pin not in cell.clocks:
                endpoints.append((f"{name}/{pin}", pins.get(pin)))

    # registers at fault first, then every endpoint that they reach
    violations = [(endpoint, *origins_of(netlist, drivers, reached, net))
                  for endpoint, net in endpoints if net in reached]
    paths = {}
    at_fault = sorted({origin for _, origins, _ in violations for origin in origins})
    if at_fault:
        print(f"registers at fault ({len(at_fault)}):")
    for register in at_fault:
        reach = plural(sum(register in origins for _, origins, _ in violations), "endpoint")
        if register == CORE_RESET:
            print(f"  port {register}, {reach}, through combinational cells")
            continue
        cell, pins = netlist.instances[register]
        pin = next(pin for pin in sorted(cell.clears | cell.presets) if pins.get(pin) in reached)
        paths[register] = f"{pin} from {clear_path(netlist, reached, pins[pin])}"
        clock = clock_of(netlist, drivers, pins.get(next(iter(cell.clocks), None)))
        print(f"  {register} ({cell.name} on {clock}), {reach}, {paths[register]}")
    for endpoint, origins, direct in violations:
        first = origins[0]
        cause = f"port {describe(netlist, direct)}" if first == CORE_RESET else f"{first} {paths[first]}"
        others = origins[1:SHOWN_REGISTERS + 1]
        also = f"; also {', '.join(others)}" if others else ""
        if len(origins) > SHOWN_REGISTERS + 1:
            also += f" and {len(origins) - SHOWN_REGISTERS - 1} more"
        print(f"VIOLATION {endpoint}: {cause}{also}")

    checked = f"{len(READIES)} readies and {len(endpoints) - len(READIES)} input pins of {len(memories)} memories"
    reset = f"{plural(len(cleared), 'cell')} clear with {CORE_RESET}"
    if violations:
        print(f"check_async_clears: FAIL, {plural(len(violations), 'endpoint')} of {checked} can change "
              f"asynchronously with {CORE_RESET}, from {plural(len(at_fault), 'register')}; {reset}")
        return 1
    print(f"check_async_clears: PASS, none of {checked} can change asynchronously with {CORE_RESET}; {reset}")
    return 0


def main():
    if len(sys.argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        return check(sys.argv[1], sys.argv[2:])
    except CannotRun as error:
        print(f"check_async_clears: CANNOT RUN, {error}")
    except Exception:
        traceback.print_exc()
        print("check_async_clears: CANNOT RUN, internal error")
    return 2


if __name__ == "__main__":
    sys.exit(main())
