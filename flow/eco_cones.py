#!/usr/bin/env python3
"""Carry the fan-in cones of changed registers from a new netlist into an old one.

Usage: eco_cones.py OLD.v NEW.v REGISTERS OUT_DIR LEF...

OLD.v is the netlist of the routed database, NEW.v the synthesis of the changed RTL and
REGISTERS a file of register names (one a line, without the cell-type suffix after '$').
OUT_DIR receives cones.tcl (the database edits), added.txt, removed.txt and cones.txt.
"""

import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile|TAPCELL|FILLER|DECAP)')
SYMMETRIC = re.compile(r'^(N?AND\d|N?OR\d|XN?OR\d|MAJI?|FA|HA)$')
GROUPED = re.compile(r'^(AO|OA|AOI|OAI)\d+$')


# LIBRARY PINS
def read_lef(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                pins[macro] = {}
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == 'USE' and macro and pin and words[1] in ('POWER', 'GROUND'):
                pins[macro].pop(pin, None)
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def function_of(master):
    base = re.sub(r'_ASAP7_75t_(R|L|SL)$', '', master)
    if base.startswith('fake'):
        return base
    match = re.match(r'^(.*?)x(p?\d+)(p\d+)?f?$', base)
    if match:
        base = match.group(1)
    if re.match(r'^HB\d$', base):
        return 'BUF'
    if base == 'CKINVDC':
        return 'INV'
    return base


# NETLIST
# Names are kept as the database holds them: an escaped identifier's brackets are part of the
# name and carry a backslash there, while a bus bit is written plainly.
def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].replace('[', '\\[').replace(']', '\\]')
    return name


PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)')
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]$.]*)\s*\((.*)\)\s*$', re.S)


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self.library = library
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        for statement in text.split(';'):
            words = statement.split()
            if not words:
                continue
            if words[0] == 'endmodule' and len(words) > 1:
                statement = statement.replace('endmodule', '', 1)
                words = words[1:]
            if words[0] in ('module', 'wire', 'endmodule', 'assign'):
                if words[0] == 'assign':
                    raise SystemExit(f'{path}: assign statements are not handled: {statement.strip()[:80]}')
                continue
            if words[0] in ('input', 'output', 'inout'):
                self.declare(words)
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise SystemExit(f'{path}: unparsed statement: {statement.strip()[:120]}')
            master, name, body = match.groups()
            if master not in library:
                raise SystemExit(f'{path}: no LEF for {master}')
            pins = {}
            for pin, net in PIN.findall(body):
                if net:
                    pins[pin] = clean(net)
            self.cells[clean(name)] = (master, pins)
        self.index()

    def declare(self, words):
        kind = words[0]
        rest = ' '.join(words[1:])
        width = re.match(r'^\[(\d+):(\d+)\]\s*(.*)$', rest)
        names = []
        if width:
            high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in rest.split(','):
                for bit in range(min(high, low), max(high, low) + 1):
                    names.append(f'{clean(name)}[{bit}]')
        else:
            names = [clean(name) for name in rest.split(',')]
        (self.inputs if kind == 'input' else self.outputs).update(names)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            directions = self.library[master]
            for pin, net in pins.items():
                if directions.get(pin) == 'OUTPUT':
                    if net in self.driver:
                        raise SystemExit(f'net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ('PORT', port)

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(function_of(self.cells[name][0])))


# STRUCTURAL HASH
# Two nets with the same key compute the same function of the same registers, ports and macro
# pins. Buffers and inverter pairs are transparent, and inputs that a cell treats alike are
# sorted, so that the router's pin swaps keep a key.
class Keys:
    def __init__(self):
        self.ids = {}
        self.entries = []

    def intern(self, entry):
        if entry not in self.ids:
            self.ids[entry] = len(self.entries)
            self.entries.append(entry)
        return self.ids[entry]


def register_of(name):
    return name.split('$')[0]


def hash_nets(netlist, keys):
    memo = {}

    def leaf(net):
        source = netlist.driver.get(net)
        if source is None:
            return keys.intern(('UNDRIVEN', net))
        cell, pin = source
        if cell == 'PORT':
            return keys.intern(('PORT', pin))
        master = netlist.cells[cell][0]
        function = function_of(master)
        if netlist.is_sequential(cell):
            if function.startswith(('DFF', 'SDF')):
                return keys.intern(('REG', register_of(cell), pin))
            return keys.intern(('CELL', cell, pin))
        return None

    def key(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            found = leaf(current)
            if found is not None:
                memo[current] = found
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            master, pins = netlist.cells[cell]
            directions = netlist.library[master]
            inputs = sorted(p for p in pins if directions.get(p) == 'INPUT')
            waiting = [pins[p] for p in inputs if pins[p] not in memo]
            if waiting:
                if len(stack) > 200000:
                    raise SystemExit('combinational loop')
                stack.extend(waiting)
                continue
            stack.pop()
            function = function_of(master)
            values = {p: memo[pins[p]] for p in inputs}
            if function == 'BUF':
                memo[current] = values['A']
                continue
            if function == 'INV':
                inner = keys.entries[values['A']]
                if inner[0] == 'INV':
                    memo[current] = inner[2][0]
                    continue
                memo[current] = keys.intern(('INV', 'Y', (values['A'],)))
                continue
            if SYMMETRIC.match(function):
                canonical = tuple(sorted(values.values()))
            elif GROUPED.match(function):
                groups = defaultdict(list)
                for p, value in values.items():
                    groups[re.sub(r'\d+$', '', p)].append(value)
                canonical = tuple(sorted((len(g), tuple(sorted(g))) for g in groups.values()))
            else:
                canonical = tuple(values[p] for p in inputs)
            memo[current] = keys.intern((function, pin, canonical))
        return memo[net]

    for net in list(netlist.driver):
        key(net)
    return memo


# PATCH
def main():
    old_path, new_path, register_path, out_dir = sys.argv[1:5]
    library = read_lef(sys.argv[5:])
    old = Netlist(old_path, library)
    new = Netlist(new_path, library)
    keys = Keys()
    old_keys = hash_nets(old, keys)
    new_keys = hash_nets(new, keys)

    # The old net of each key: one whose driver is no buffer, but never an input port itself,
    # since ports meet logic only through their buffers.
    old_net = {}
    for net, value in old_keys.items():
        source = old.driver.get(net)
        if source and source[0] == 'PORT':
            rank = 2
        elif source and function_of(old.cells[source[0]][0]) == 'BUF':
            rank = 1
        else:
            rank = 0
        if value not in old_net or rank < old_net[value][1]:
            old_net[value] = (net, rank)

    registers = [line.split('#')[0].strip() for line in open(register_path)]
    registers = [r.replace('[', '\\[').replace(']', '\\]') for r in registers if r]

    def find_register(netlist, register):
        names = [n for n in netlist.cells if register_of(n) == register and netlist.is_sequential(n)]
        if len(names) != 1:
            raise SystemExit(f'register {register}: {len(names)} cells in {netlist}')
        return names[0]

    added = []
    created = {}
    edits = []
    cone_report = []

    def realize(net):
        value = new_keys[net]
        if value in old_net:
            return ('old', old_net[value][0])
        if net in created:
            return ('new', created[net])
        cell, pin = new.driver[net]
        if cell == 'PORT' or new.is_sequential(cell):
            raise SystemExit(f'leaf {net} of the new netlist has no counterpart in the old one')
        master, pins = new.cells[cell]
        directions = library[master]
        if function_of(master) == 'BUF':
            return realize(pins['A'])
        number = len(created)
        name = f'eco_{number}'
        out_net = f'eco_net_{number}'
        created[net] = out_net
        connections = {}
        for p, n in sorted(pins.items()):
            if directions.get(p) == 'INPUT':
                connections[p] = realize(n)
        added.append((name, master, pin, out_net, connections, cell))
        return ('new', out_net)

    sweep_roots = []
    for register in registers:
        old_cell = find_register(old, register)
        new_cell = find_register(new, register)
        old_d = old.cells[old_cell][1]['D']
        new_d = new.cells[new_cell][1]['D']
        if old_keys[old_d] == new_keys[new_d]:
            cone_report.append(f'{register}: next state unchanged')
            continue
        before = len(created)
        kind, net = realize(new_d)
        edits.append((old_cell, net, kind))
        sweep_roots.append(old_d)
        cone_report.append(f'{register}: {len(created) - before} new cells, D from {kind} net {net}')

    # Cells of the old cones that drive nothing once the registers are reconnected.
    load_count = {net: len(loads) + (1 if net in old.outputs else 0) for net, loads in old.loads.items()}
    for old_cell, net, kind in edits:
        load_count[old.cells[old_cell][1]['D']] -= 1
    for name, master, pin, out_net, connections, source in added:
        for kind, net in connections.values():
            if kind == 'old':
                load_count[net] = load_count.get(net, 0) + 1
    for old_cell, net, kind in edits:
        if kind == 'old':
            load_count[net] = load_count.get(net, 0) + 1
    removed = []
    stack = list(sweep_roots)
    while stack:
        net = stack.pop()
        if load_count.get(net, 0) > 0:
            continue
        source = old.driver.get(net)
        if not source or source[0] == 'PORT' or old.is_sequential(source[0]) or source[0] in removed:
            continue
        cell = source[0]
        master, pins = old.cells[cell]
        outputs = [n for p, n in pins.items() if library[master].get(p) == 'OUTPUT']
        if any(load_count.get(n, 0) > 0 for n in outputs):
            continue
        removed.append(cell)
        for p, n in pins.items():
            if library[master].get(p) == 'INPUT':
                load_count[n] -= 1
                stack.append(n)

    # DATABASE EDITS
    with open(f'{out_dir}/cones.tcl', 'w') as tcl:
        tcl.write('# Generated by flow/eco_cones.py from the old and the new netlist; do not edit.\n')
        tcl.write('set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\n')
        tcl.write('proc eco_net {name} {\n  set net [$::eco_block findNet $name]\n'
                  '  if { $net eq "NULL" } { error "no net $name" }\n  return $net\n}\n')
        for name, master, pin, out_net, connections, source in added:
            tcl.write(f'odb::dbNet_create $eco_block {{{out_net}}}\n')
        for name, master, pin, out_net, connections, source in added:
            tcl.write(f'set inst [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {{{name}}}]\n')
            tcl.write(f'[$inst findITerm {pin}] connect [eco_net {{{out_net}}}]\n')
            for p, (kind, net) in sorted(connections.items()):
                tcl.write(f'[$inst findITerm {p}] connect [eco_net {{{net}}}]\n')
        for old_cell, net, kind in edits:
            tcl.write(f'set iterm [[$eco_block findInst {{{old_cell}}}] findITerm D]\n')
            tcl.write('$iterm disconnect\n')
            tcl.write(f'$iterm connect [eco_net {{{net}}}]\n')
        dead = []
        for cell in removed:
            master, pins = old.cells[cell]
            dead += [n for p, n in pins.items() if library[master].get(p) == 'OUTPUT']
            tcl.write(f'odb::dbInst_destroy [$eco_block findInst {{{cell}}}]\n')
        for net in dead:
            tcl.write(f'odb::dbNet_destroy [eco_net {{{net}}}]\n')
    with open(f'{out_dir}/added.txt', 'w') as out:
        for name, master, pin, out_net, connections, source in added:
            out.write(f'{name} {master} {source}\n')
    with open(f'{out_dir}/edited.txt', 'w') as out:
        for old_cell, net, kind in edits:
            out.write(f'{old_cell}\n')
    with open(f'{out_dir}/removed.txt', 'w') as out:
        for cell in removed:
            out.write(f'{cell} {old.cells[cell][0]}\n')
    with open(f'{out_dir}/cones.txt', 'w') as out:
        out.write('\n'.join(cone_report) + '\n')
        out.write(f'added {len(added)}\nremoved {len(removed)}\n')
    print('\n'.join(cone_report))
    print(f'added {len(added)} removed {len(removed)}')


if __name__ == '__main__':
    main()
