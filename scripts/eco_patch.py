#!/usr/bin/env python3
"""Functional patch of a routed layout from the synthesized netlist of its new RTL.

usage: eco_patch.py LAYOUT.v NEW.v --lib CELLS.lib --lef LEF... [--ignore-port P] -o PATCH.tcl

LAYOUT.v is the gate netlist of the routed start layout, NEW.v the synthesis
of the changed RTL. Both are simulated on the same random patterns, with every
port, register output and macro output given a pattern of its own name, and
scan_en at 0. A register of NEW whose next state (with its clock enable), reset
or clock root differs from that of the register of the same name in the
layout, or that the added registers reach, is an endpoint of the patch, and so
are macro inputs likewise. Its cone is copied from NEW until it reaches a net
that the layout has with the same structure: the same cells, drive strength
aside and buffers and delay cells looked through, over the same ports,
registers and macro outputs, or else a net of the same pattern (with at least
MIN_ONES ones and zeros) that depends on exactly the same ports, registers and
macro outputs. Equal patterns alone are not enough: the flag of a comparison
and a bit of a rounding adder on the same register can agree on every pattern
and differ in a narrow range of values, and they differ in their support. The
equivalence checks of the layout prove the result.
"""

import argparse
import fnmatch
import random
import re
import sys
from collections import Counter

WIDTH = 4096
MASK = (1 << WIDTH) - 1
HELD_LOW = ('scan_en',)
MIN_ONES = 64
MACRO = re.compile(r'^RM_')
CLOCK_GATE = re.compile(r'^sg13g2_(slgcp|lgcp)_\d+$')
REPEATER = re.compile(r'^sg13g2_(buf_\d+|dlygate\w+)$')
DRIVE = re.compile(r'_\d+$')
PREFIX = 'eco1_'


def pattern(name):
    return random.Random('pattern:' + name).getrandbits(WIDTH)


def read_liberty(path):
    """Output functions of combinational cells, and the names of the others."""
    functions = {}
    sequential = set()
    cell = None
    pin = None
    depth = 0
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
            if cell and re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                sequential.add(cell)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
            depth += line.count('{') - line.count('}')
    compiled = {}
    for cell, pins in functions.items():
        if cell in sequential:
            continue
        compiled[cell] = {}
        for pin, text in pins.items():
            expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
            expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
            if expression == '0':
                expression = '0'
            elif expression == '1':
                expression = '-1'
            compiled[cell][pin] = compile(expression, f'{cell}.{pin}', 'eval')
    return compiled, sequential


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1].rstrip(';')
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def name_of(token):
    token = token.strip()
    if token.startswith('\\'):
        token = token[1:]
    return token.strip()


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.directions = directions
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        for statement in text.split(';'):
            statement = statement.strip()
            if not statement or statement.startswith('module') or statement == 'endmodule':
                continue
            words = statement.split(None, 1)
            if words[0] in ('input', 'output'):
                self._port(words[0], words[1])
                continue
            if words[0] in ('wire', 'endmodule'):
                continue
            match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                raise SystemExit(f'eco_patch: cannot read "{statement[:80]}" in {path}')
            cell_type, instance, body = match.group(1), name_of(match.group(2)), match.group(3)
            if cell_type not in directions:
                raise SystemExit(f'eco_patch: no LEF direction for {cell_type} in {path}')
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)', body):
                if net.startswith('{'):
                    bits = [name_of(bit) for bit in net.strip('{}').split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f'{pin}[{index}]'] = bit
                    continue
                net = name_of(net)
                if net:
                    pins[pin] = net
            self.cells[instance] = (cell_type, pins)
            for pin, net in pins.items():
                direction = directions[cell_type].get(pin)
                if direction is None:
                    raise SystemExit(f'eco_patch: {cell_type} has no pin {pin} in the LEF')
                if direction == 'OUTPUT':
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def _port(self, kind, declaration):
        match = re.match(r'\[(\d+):(\d+)\]\s+(\S+)', declaration)
        names = [declaration.strip()]
        if match:
            high, low, base = int(match.group(1)), int(match.group(2)), match.group(3)
            names = [f'{base}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
        (self.inputs if kind == 'input' else self.outputs).extend(names)

    def input_pins(self, instance):
        cell_type, pins = self.cells[instance]
        return sorted((pin, net) for pin, net in pins.items() if self.directions[cell_type][pin] != 'OUTPUT')

    def simulate(self, functions):
        values = {}
        for name in self.inputs:
            values[name] = 0 if name in HELD_LOW else pattern(name)
        for net, (instance, pin) in self.drivers.items():
            if self.cells[instance][0] not in functions:
                values[net] = pattern(f'{instance}/{pin}')
        for start in list(self.drivers):
            if start in values:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                instance, pin = self.drivers[net]
                cell_type, pins = self.cells[instance]
                sources = self.input_pins(instance)
                pending = [source for _, source in sources if source not in values and source in self.drivers]
                if pending:
                    stack.extend(pending)
                    continue
                inputs = {input_pin: values.get(source, 0) for input_pin, source in sources}
                for output_pin, output_net in pins.items():
                    if self.directions[cell_type][output_pin] == 'OUTPUT':
                        values[output_net] = eval(functions[cell_type][output_pin], {}, {'v': inputs}) & MASK
                stack.pop()
        self.values = values
        return values

    def clock_of(self, instance, functions):
        """Root clock port, inversion and enable pattern of a register's clock pin."""
        enable = MASK
        inverted = False
        net = self.cells[instance][1].get('CLK')
        while net is not None:
            if net in self.inputs:
                return net, inverted, enable
            driver = self.drivers.get(net)
            if driver is None:
                break
            source, _ = driver
            cell_type, pins = self.cells[source]
            if CLOCK_GATE.match(cell_type):
                enable &= self.values.get(pins.get('GATE'), 0) | self.values.get(pins.get('SCE'), 0)
                net = pins.get('CLK')
            elif REPEATER.match(cell_type) or re.match(r'sg13g2_inv_\d+$', cell_type):
                inverted ^= cell_type.startswith('sg13g2_inv')
                net = pins.get('A')
            else:
                break
        raise SystemExit(f'eco_patch: no clock port behind {instance} in {self.path}')


def informative(value):
    ones = bin(value).count('1')
    return MIN_ONES <= ones <= WIDTH - MIN_ONES


class Support:
    """The ports, registers and macro outputs that a net depends on, as a bit set."""

    def __init__(self, netlist, sequential, index):
        self.netlist = netlist
        self.sequential = sequential
        self.index = index
        self.sets = {}

    def leaf(self, name):
        return 1 << self.index.setdefault(name, len(self.index))

    def of(self, start):
        netlist = self.netlist
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.sets:
                stack.pop()
                continue
            driver = netlist.drivers.get(net)
            if driver is None:
                self.sets[net] = self.leaf(('port', net))
                stack.pop()
                continue
            instance, pin = driver
            if netlist.cells[instance][0] in self.sequential:
                self.sets[net] = self.leaf(('register', instance, pin))
                stack.pop()
                continue
            sources = [source for _, source in netlist.input_pins(instance)]
            pending = [source for source in sources if source not in self.sets]
            if pending:
                stack.extend(pending)
                continue
            bits = 0
            for source in sources:
                bits |= self.sets[source]
            self.sets[net] = bits
            stack.pop()
        return self.sets[start]


def structural_keys(netlists, sequential):
    """A key for every net of each netlist, from one shared table."""
    table = {}
    results = []
    for netlist in netlists:
        keys = {}
        inputs = set(netlist.inputs)

        def leaf(net):
            if net in inputs:
                return table.setdefault(('port', net), len(table))
            driver = netlist.drivers.get(net)
            if driver is None:
                return table.setdefault(('undriven', net), len(table))
            instance, pin = driver
            if netlist.cells[instance][0] in sequential:
                return table.setdefault(('register', instance, pin), len(table))
            return None

        for start in list(netlist.drivers):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in keys:
                    stack.pop()
                    continue
                key = leaf(net)
                if key is not None:
                    keys[net] = key
                    stack.pop()
                    continue
                instance, pin = netlist.drivers[net]
                cell_type = netlist.cells[instance][0]
                sources = netlist.input_pins(instance)
                pending = [source for _, source in sources if source not in keys]
                if pending:
                    stack.extend(pending)
                    continue
                if REPEATER.match(cell_type):
                    keys[net] = keys[sources[0][1]]
                else:
                    signature = (DRIVE.sub('', cell_type), pin, tuple((name, keys[source]) for name, source in sources))
                    keys[net] = table.setdefault(signature, len(table))
                stack.pop()
        for name in netlist.inputs:
            keys.setdefault(name, table.setdefault(('port', name), len(table)))
        results.append(keys)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--lib', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--ignore-port', action='append', default=[],
                        help='output ports that the layout adds or rewires, such as scan outputs (* allowed)')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.lib)
    directions = read_lef_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    old.simulate(functions)
    new.simulate(functions)

    def registers(netlist):
        return {name for name, (cell_type, _) in netlist.cells.items()
                if cell_type in sequential and not CLOCK_GATE.match(cell_type) and not MACRO.match(cell_type)}

    def state(netlist, instance):
        root, inverted, enable = netlist.clock_of(instance, functions)
        pins = netlist.cells[instance][1]
        data = netlist.values.get(pins.get('D'), 0)
        output = pattern(f'{instance}/Q')
        following = (enable & data) | (~enable & output & MASK)
        reset = netlist.values.get(pins.get('RESET_B'), MASK)
        return root, inverted, following, reset

    # nets of NEW that the added registers reach
    old_registers = registers(old)
    new_registers = registers(new)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    tainted = set()
    queue = [net for instance in added for pin, net in new.cells[instance][1].items()
             if directions[new.cells[instance][0]][pin] == 'OUTPUT']
    while queue:
        net = queue.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for instance, _ in new.loads.get(net, []):
            cell_type, pins = new.cells[instance]
            if cell_type in sequential:
                continue
            queue += [output for pin, output in pins.items() if directions[cell_type][pin] == 'OUTPUT']

    # registers and macro inputs whose function changed, or that the added registers reach
    changed = []
    for instance in sorted(new_registers & old_registers):
        old_state = state(old, instance)
        new_state = state(new, instance)
        if old_state[:2] != new_state[:2]:
            raise SystemExit(f'eco_patch: {instance} changes its clock, which a data patch cannot follow')
        pins = new.cells[instance][1]
        if old_state == new_state and not (pins.get('D') in tainted or pins.get('RESET_B') in tainted):
            continue
        old_enable = old.clock_of(instance, functions)[2]
        new_enable = new.clock_of(instance, functions)[2]
        if old_enable != new_enable:
            raise SystemExit(f'eco_patch: {instance} changes its clock enable, which a data patch cannot follow')
        for pin in ('D', 'RESET_B'):
            old_net = old.cells[instance][1].get(pin)
            new_net = new.cells[instance][1].get(pin)
            if old.values.get(old_net, MASK) != new.values.get(new_net, MASK) or new_net in tainted:
                changed.append((instance, pin, new_net))
    for instance, (cell_type, pins) in sorted(new.cells.items()):
        if not MACRO.match(cell_type):
            continue
        for pin, net in new.input_pins(instance):
            old_net = old.cells[instance][1].get(pin)
            if old.values.get(old_net) != new.values[net] or net in tainted:
                changed.append((instance, pin, net))
    for port in new.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.ignore_port):
            continue
        if old.values.get(port) != new.values.get(port):
            raise SystemExit(f'eco_patch: output port {port} changes, which this patch does not handle')

    # the layout's net for each structure, a driver's own net ahead of its repeaters
    old_keys, new_keys = structural_keys([old, new], sequential)
    old_net_of = {}
    for net, key in old_keys.items():
        driver = old.drivers.get(net)
        repeated = driver is not None and REPEATER.match(old.cells[driver[0]][0])
        if key not in old_net_of:
            old_net_of[key] = net
        elif not repeated:
            held = old.drivers.get(old_net_of[key])
            if held is not None and REPEATER.match(old.cells[held[0]][0]):
                old_net_of[key] = net
    for name in old.inputs:
        old_net_of[old_keys[name]] = name

    # failing that, the layout's net of the same pattern, if the pattern is
    # no rare event and both nets depend on the same ports and registers
    old_net_of_value = {}
    for net, value in old.values.items():
        if net not in old.drivers or not informative(value):
            continue
        driver = old.drivers[net]
        if CLOCK_GATE.match(old.cells[driver[0]][0]):
            continue
        held = old_net_of_value.get(value)
        if held is None or (REPEATER.match(old.cells[old.drivers[held][0]][0])
                            and not REPEATER.match(old.cells[driver[0]][0])):
            old_net_of_value[value] = net
    leaf_index = {}
    old_support = Support(old, sequential, leaf_index)
    new_support = Support(new, sequential, leaf_index)

    # new names without brackets, which readers of the DEF take for bus bits
    def new_name(net):
        return PREFIX + re.sub(r'[^A-Za-z0-9_.$]', '_', net)

    copied = {}
    reused = {}
    by_pattern = set()
    net_name = {}

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_name:
                stack.pop()
                continue
            if current in new.inputs:
                net_name[current] = reused[current] = current
                stack.pop()
                continue
            key = new_keys.get(current)
            if key in old_net_of and current not in tainted:
                net_name[current] = reused[current] = old_net_of[key]
                stack.pop()
                continue
            match = old_net_of_value.get(new.values.get(current))
            if match is not None and current not in tainted and old_support.of(match) == new_support.of(current):
                net_name[current] = reused[current] = match
                by_pattern.add(current)
                stack.pop()
                continue
            driver = new.drivers.get(current)
            if driver is None:
                raise SystemExit(f'eco_patch: {current} has no driver and no match in the old netlist')
            instance = driver[0]
            cell_type = new.cells[instance][0]
            if instance in new_registers and instance not in old_registers:
                net_name[current] = new_name(current)
                stack.pop()
                continue
            if instance in new_registers or cell_type in sequential:
                raise SystemExit(f'eco_patch: {current} comes from {instance}, a register or macro '
                                 'whose output has no match in the old netlist')
            if REPEATER.match(cell_type):
                source = new.input_pins(instance)[0][1]
                if source not in net_name:
                    stack.append(source)
                    continue
                net_name[current] = net_name[source]
                stack.pop()
                continue
            pending = [source for _, source in new.input_pins(instance) if source not in net_name]
            if pending:
                stack.extend(pending)
                continue
            copied[instance] = cell_type
            net_name[current] = new_name(current)
            stack.pop()

    for instance, pin, net in changed:
        resolve(net)
    for instance in added:
        for pin, net in new.input_pins(instance):
            if pin != 'CLK':
                resolve(net)

    def connections(instance, skip_clock=False):
        cell_type, pins = new.cells[instance]
        pairs = []
        for pin, net in sorted(pins.items()):
            if directions[cell_type][pin] == 'OUTPUT':
                pairs += [pin, new_name(net)]
            elif skip_clock and pin == 'CLK':
                root, inverted, _ = new.clock_of(instance, functions)
                pairs += [pin, root if not inverted else '!' + root]
            else:
                pairs += [pin, net_name[net]]
        return pairs

    def braced(words):
        return '{' + ' '.join('{' + word + '}' for word in words) + '}'

    with open(arguments.output, 'w') as out:
        out.write(f'# generated by scripts/eco_patch.py from {arguments.old} and {arguments.new}\n')
        out.write('set patch_registers {\n')
        for instance in added:
            root, inverted, enable = new.clock_of(instance, functions)
            if enable != MASK or inverted:
                raise SystemExit(f'eco_patch: new register {instance} is gated or inverted, '
                                 'and the patch adds no clock gate')
            out.write(f'    {{{instance}}} {{{new.cells[instance][0]}}} {braced(connections(instance, True))}\n')
        out.write('}\nset patch_cells {\n')
        for instance in sorted(copied):
            out.write(f'    {{{PREFIX}{instance}}} {{{copied[instance]}}} {braced(connections(instance))}\n')
        out.write('}\nset patch_endpoints {\n')
        for instance, pin, net in changed:
            out.write(f'    {{{instance}}} {{{pin}}} {{{net_name[net]}}}\n')
        out.write('}\nset patch_reused_nets {\n')
        for net in sorted(set(reused.values())):
            out.write(f'    {{{net}}}\n')
        out.write('}\n')
        out.write(f'set patch_removed_registers {braced(removed)}\n')

    types = Counter(copied.values())
    print(f'eco_patch: {len(changed)} register and macro inputs changed, {len(added)} registers added, '
          f'{len(removed)} removed')
    print(f'eco_patch: {len(tainted)} nets reached by the added registers')
    print(f'eco_patch: {len(by_pattern)} nets reused by pattern and support, the rest by structure')
    print(f'eco_patch: {len(copied)} cells copied from the new netlist, {len(set(reused.values()))} old nets reused')
    for instance, pin, _ in changed:
        print(f'eco_patch: changed {instance}/{pin}')
    for instance in added:
        print(f'eco_patch: added {instance} ({new.cells[instance][0]})')
    for instance in removed:
        print(f'eco_patch: removed {instance}')
    print('eco_patch: cell types ' + ', '.join(f'{name} {count}' for name, count in types.most_common()))
    return 0


if __name__ == '__main__':
    sys.exit(main())
