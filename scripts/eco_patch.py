#!/usr/bin/env python3
"""Functional patch between the synthesized netlists of two releases.

usage: eco_patch.py OLD.v NEW.v --lib CELLS.lib --lef LEF... -o PATCH.tcl

Both netlists are simulated on the same random patterns, with every port,
register output and macro output given a pattern of its own name, and scan_en
at 0. A register of NEW whose next state (with its clock
enable), reset or clock root differs from that of the register of the same
name in OLD, or that OLD lacks, is an endpoint of the patch, and so are macro
inputs and output ports whose patterns differ. Its cone is copied from NEW
until it reaches a net whose pattern OLD has, which is then reused. Patterns
with fewer than MIN_ONES ones or zeros are never matched, so rare signals are
copied rather than guessed. The equivalence checks of the layout, not this
script, prove the result.
"""

import argparse
import random
import re
import sys
from collections import Counter

WIDTH = 4096
MASK = (1 << WIDTH) - 1
MIN_ONES = 64
HELD_LOW = ('scan_en',)
MACRO = re.compile(r'^RM_')
CLOCK_GATE = re.compile(r'^sg13g2_(slgcp|lgcp)_\d+$')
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
            elif re.match(r'sg13g2_(buf|inv)_\d+$', cell_type):
                inverted ^= cell_type.startswith('sg13g2_inv')
                net = pins.get('A')
            else:
                break
        raise SystemExit(f'eco_patch: no clock port behind {instance} in {self.path}')


def read_layout_nets(path):
    """Each routed net's pins, from the NETS section of a DEF."""
    nets = {}
    name = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                break
            match = re.match(r'\s*- (\S+)', line)
            if match:
                name = match.group(1).replace('\\', '')
                nets[name] = set()
            if name is None:
                continue
            for instance, pin in re.findall(r'\( (\S+) (\S+) \)', line.split('+')[0]):
                nets[name].add((instance.replace('\\', ''), pin))
            if '+' in line or ';' in line:
                name = None
    if not nets:
        raise SystemExit(f'eco_patch: no NETS section in {path}')
    return nets


def informative(value):
    ones = bin(value).count('1')
    return MIN_ONES <= ones <= WIDTH - MIN_ONES


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--lib', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--layout', required=True, help='DEF of the start layout')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.lib)
    directions = read_lef_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    layout = read_layout_nets(arguments.layout)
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
        if old.values.get(port) != new.values.get(port):
            raise SystemExit(f'eco_patch: output port {port} changes, which this patch does not handle')

    # old nets by pattern that the layout still has on their driver of
    # synthesis, a driver's own net ahead of the buffers that repeat it
    old_net_of = {}
    missing = 0
    for net, value in old.values.items():
        if not informative(value) or net not in old.drivers:
            continue
        instance, pin = old.drivers[net]
        cell_type = old.cells[instance][0]
        if CLOCK_GATE.match(cell_type):
            continue
        if (instance, pin) not in layout.get(net, ()):
            missing += 1
            continue
        if value not in old_net_of or not cell_type.startswith('sg13g2_buf'):
            if value in old_net_of and not old.cells[old.drivers[old_net_of[value]][0]][0].startswith('sg13g2_buf'):
                continue
            old_net_of[value] = net
    print(f'eco_patch: {missing} nets of the old netlist are not in the layout on their driver')
    for name in old.inputs:
        if informative(old.values[name]):
            old_net_of[old.values[name]] = name

    def new_name(net):
        return PREFIX + re.sub(r'[^A-Za-z0-9_.\[\]$]', '_', net)

    copied = {}
    reused = {}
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
            value = new.values.get(current)
            if value in old_net_of and current not in tainted:
                net_name[current] = reused[current] = old_net_of[value]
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
            if cell_type.startswith('sg13g2_buf'):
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
