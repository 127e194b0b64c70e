import argparse
import os
import random
import re
import subprocess
import sys

import functional_eco as eco

# New cells are eco_NAME and their output nets eco_NAME_net, since a Verilog module cannot give a
# cell and a net one name.
PREFIX = 'eco_'
SEGMENT = 4096
SEGMENTS = 8
# Each segment of the patterns after the first draws, for every leaf, how far it leans to 0
# (negative: that many extra random words ANDed in) or to 1 (ORed in). A decode such as a register
# address of zero is then hit often enough to be compared.
LEANS = (0, -1, 1, -2, 2, -3, 3)
EXHAUSTIVE = 16


# GENERIC NETLIST
GENERIC_GATES = {
    'AND': ('A*B', 'AB'), 'OR': ('A+B', 'AB'), 'XOR': ('A^B', 'AB'), 'NOT': ('!A', 'A'),
    'MUX': ('(A*!S)+(B*S)', 'ABS'), 'NAND': ('!(A*B)', 'AB'), 'NOR': ('!(A+B)', 'AB'),
    'XNOR': ('!(A^B)', 'AB'), 'ANDNOT': ('A*!B', 'AB'), 'ORNOT': ('A+!B', 'AB'), 'BUF': ('A', 'A'),
}


def generic_library(library):
    cells = dict(library)
    for name, (function, inputs) in GENERIC_GATES.items():
        pins = {pin: ('input', None) for pin in inputs}
        pins['Y'] = ('output', function)
        cells['GENERIC_' + name] = {'kind': 'logic', 'pins': pins}
    cells['GENERIC_DFF_P'] = {'kind': 'flop', 'pins': {'C': ('input', None), 'D': ('input', None),
                                                       'Q': ('output', 'IQ')}}
    return cells


def read_generic(path):
    """The names netlist of flow/names.tcl, in the form that eco.read_netlist gives."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text)
    text = re.sub(r'\\\$_(\w+?)_\s', lambda match: 'GENERIC_' + match.group(1) + ' ', text)
    widths = {}
    for width, names in re.findall(r'^\s*(?:input|output|wire)\s*(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        for name in names.split(','):
            if width:
                widths[name.strip().lstrip('\\')] = tuple(map(int, width[1:-1].split(':')))

    def bits(expression):
        expression = expression.strip()
        if expression.startswith('{'):
            found = []
            for token in re.findall(r"\\\S+|[^\s,{}]+", expression[1:-1]):
                found.extend(bits(token))
            return found
        name = expression.lstrip('\\')
        constant = re.match(r"\d+'b([01x]+)$", name)
        if constant:
            return [{'0': "1'h0", '1': "1'h1"}.get(digit) for digit in constant.group(1)]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        return [name]

    # Bus and concatenated assigns become one assign per bit, and an x bit none.
    assigns = {}
    for left, right in re.findall(r'^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;', text, re.M):
        left_bits, right_bits = bits(left), bits(right)
        if len(left_bits) == len(right_bits):
            for target, source in zip(left_bits, right_bits):
                if source is not None:
                    assigns[target] = source
    netlist = eco.read_netlist_text(re.sub(r'^\s*assign\s+.*?;\s*$', '', text, flags=re.M))
    netlist['assigns'] = assigns
    return netlist


# PATTERNS
def leaf_word(generator):
    word = generator.getrandbits(SEGMENT)
    for segment in range(1, SEGMENTS):
        lean = generator.choice(LEANS)
        part = generator.getrandbits(SEGMENT)
        for _ in range(abs(lean)):
            other = generator.getrandbits(SEGMENT)
            part = part & other if lean < 0 else part | other
        word |= part << (segment * SEGMENT)
    return word


def register_wire(name):
    return re.sub(r'\$_\w+_$', '', name)


def output_nets(design, cell):
    return [net for pin, net in design.netlist['cells'][cell][1].items() if design.driver.get(net) == (cell, pin)]


def logic_inputs(design, net):
    """Input nets of the logic cell that drives a net, or none for a leaf."""
    cell, pin = design.driver.get(net, ('=', None))
    if cell == '=' or cell not in design.netlist['cells'] or design.kind(cell) != 'logic':
        return []
    return [other for other_pin, other in design.netlist['cells'][cell][1].items() if other_pin != pin]


def roots(design, nets):
    """Nets of a set that no net of the set drives directly, so a buffer tree counts once."""
    members = set(nets)
    found = [net for net in nets if not any(other in members for other in logic_inputs(design, net))]
    return sorted(found, key=lambda net: (len(design.loads.get(net, [])), net))


def primary(design, nets):
    """Roots that no net of the set feeds at any depth, so that a patch can read the old value there."""
    members = set(nets)
    found = []
    for net in roots(design, nets):
        stack = list(logic_inputs(design, net))
        seen = set(stack)
        while stack and not members & seen:
            for other in logic_inputs(design, stack.pop()):
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        if not members & seen:
            found.append(net)
    return found


# NAMES
class Names:
    """Base nets by the RTL names of the names netlist, found by simulation signature."""

    def __init__(self, base, generic, generator):
        self.base = base
        self.generic = generic
        self.supports = {}
        self.signals = {}
        by_wire = {q: name for name, (d, q, master) in generic.flops.items()}
        for left, right in list(generic.netlist['assigns'].items()) * 2:
            if right in by_wire:
                by_wire.setdefault(left, by_wire[right])
            if left in by_wire:
                by_wire.setdefault(right, by_wire[left])
        self.register = {name: by_wire[register_wire(name)] for name in base.flops if register_wire(name) in by_wire}
        leaves = eco.leaf_nets(base)

        # A DFFHQN holds the complement of its RTL register on QN. Unpaired registers are held at
        # one value in both netlists while the rest are paired by next state.
        def simulate(random_unpaired):
            base_values = {}
            generic_values = {}
            for net, key in leaves.items():
                value = leaf_word(generator)
                if key[0] == 'port':
                    generic_values[net] = value
                elif base.kind(key[1]) == 'flop':
                    if key[1] in self.register:
                        generic_values[generic.flops[self.register[key[1]]][1]] = value ^ eco.MASK
                    elif not random_unpaired:
                        value = 0
                else:
                    generic_values[generic.netlist['cells'][key[1]][1][key[2]]] = value
                base_values[net] = value
            paired = set(self.register.values())
            for name, (d, q, master) in generic.flops.items():
                if name not in paired:
                    generic_values[q] = leaf_word(generator) if random_unpaired else eco.MASK
            return base.simulate(base_values), generic.simulate(generic_values)

        for _ in range(10):
            base_values, generic_values = simulate(False)
            paired = set(self.register.values())
            free = {}
            for name, (d, q, master) in generic.flops.items():
                if name not in paired:
                    free.setdefault(generic_values[d], []).append(name)
            found = 0
            for name, (d, qn, master) in base.flops.items():
                candidates = free.get(base_values[d], [])
                if name not in self.register and len(candidates) == 1:
                    self.register[name] = candidates[0]
                    free[base_values[d]] = []
                    found += 1
            if not found:
                break
        self.base_values, self.generic_values = simulate(True)
        self.by_value = {}
        for net, value in self.base_values.items():
            if net in base.driver or net in base.netlist['inputs']:
                self.by_value.setdefault(value, []).append(net)
        self.by_register = {generic_name: name for name, generic_name in self.register.items()}

    def flop(self, name):
        if name not in self.by_register:
            raise KeyError(f'no base register is {name}')
        return self.by_register[name]

    def value(self, expression):
        """An expression of RTL signals and base nets with ~, &, |, ^ and parentheses."""
        tokens = re.findall(r'[\w.\[\]]+|[~&|^()]', expression)
        if ''.join(tokens) != re.sub(r'\s', '', expression):
            raise ValueError(f'cannot read {expression}')
        operands = []
        text = []
        for token in tokens:
            if token in '~&|^()':
                text.append(token)
                continue
            if token in self.generic_values:
                operands.append(self.generic_values[token])
            elif token in self.base.driver:
                operands.append(self.base_values[token])
            else:
                raise KeyError(f'{token} is neither an RTL signal nor a base net')
            text.append(f'v[{len(operands) - 1}]')
        return eval('(' + ' '.join(text) + ') & M', {'v': operands, 'M': eco.MASK})

    def support(self, net):
        if net not in self.supports:
            found = set()
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                cell, pin = self.base.driver.get(current, ('=', None))
                if cell == '=' and pin is not None:
                    stack.append(pin)
                    continue
                inputs = logic_inputs(self.base, current)
                if inputs:
                    stack.extend(inputs)
                else:
                    found.add(current)
            self.supports[net] = frozenset(found)
        return self.supports[net]

    def signal(self, expression):
        """Base nets equal to the expression, and base nets equal to its complement.

        A rare signal (a pass start is 1 in a few patterns of 32,768) shares its signature with
        gates that only mostly equal it, so a net counts only if it reads no leaf that the
        signal's primary roots do not read, and, where those leaves are few, if it equals a root
        for every value of them."""
        if expression in self.signals:
            return self.signals[expression]
        value = self.value(expression)
        equal = list(self.by_value.get(value, []))
        complement = list(self.by_value.get(value ^ eco.MASK, []))
        firsts = primary(self.base, equal + complement)
        if not firsts:
            return equal, complement
        allowed = frozenset().union(*(self.support(net) for net in firsts))
        equal = [net for net in equal if self.support(net) <= allowed]
        complement = [net for net in complement if self.support(net) <= allowed]
        if len(allowed) <= EXHAUSTIVE:
            width = 1 << len(allowed)
            mask = (1 << width) - 1
            values = {}
            for index, leaf in enumerate(sorted(allowed)):
                values[leaf] = sum(1 << row for row in range(width) if (row >> index) & 1)
            saved = eco.MASK
            eco.MASK = mask
            try:
                for net in equal + complement:
                    self.base.evaluate(net, values, None)
            finally:
                eco.MASK = saved
            reference = values[firsts[0]] ^ (mask if firsts[0] in complement else 0)
            equal = [net for net in equal if values[net] == reference]
            complement = [net for net in complement if values[net] == reference ^ mask]
        self.signals[expression] = (equal, complement)
        return equal, complement


# DESCRIPTION
def read_description(path):
    operations = []
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if line:
            operations.append((number, re.findall(r'[^\s<]*<[^>]*>|\S+', line)))
    return operations


class Patch:
    """New cells, new registers and reconnected base pins, from a patch description."""

    def __init__(self, base, names, library, path):
        self.base = base
        self.names = names
        self.library = library
        self.cells = {}          # new cell: (master, pins)
        self.flops = set()       # new registers
        self.moves = {}          # (base cell, pin): new net
        self.uses = []           # (reference, base net)
        self.defined = set()
        operations = read_description(path)
        for number, words in operations:
            if words[0] == 'cell':
                self.defined.add(words[1])
            elif words[0] == 'flop':
                self.defined.update(word[3:] for word in words if word.startswith('QN='))
        for number, words in operations:
            try:
                if words[0] not in ('cell', 'flop', 'connect', 'substitute', 'expect'):
                    raise ValueError(f'unknown operation {words[0]}')
                getattr(self, 'do_' + words[0])(words[1:])
            except (KeyError, ValueError, IndexError) as error:
                raise SystemExit(f'{path}:{number}: {error.args[0] if error.args else error}')

    def net(self, reference):
        """A net of the description, a base net by its name, a register's D net, or an RTL expression."""
        if not reference.startswith('<'):
            if reference in self.defined:
                return PREFIX + reference + '_net'
            if reference in self.base.driver:
                return reference
            raise KeyError(f'{reference} is neither defined here nor a base net')
        body = reference[1:-1]
        if body.startswith('D:'):
            return self.base.netlist['cells'][self.names.flop(body[2:])][1]['D']
        equal, complement = self.names.signal(body)
        found = [net for net in primary(self.base, equal + complement) if net in equal] or roots(self.base, equal)
        if not found:
            raise KeyError(f'no base net carries {body}')
        self.uses.append((body, found[0]))
        return found[0]

    def pins(self, words):
        return {pin: self.net(reference) for pin, reference in (word.split('=', 1) for word in words)}

    def do_cell(self, words):
        name, master = words[0], words[1]
        if master not in self.library or self.library[master]['kind'] != 'logic':
            raise KeyError(f'{master} is not a logic cell of the libraries')
        pins = self.pins(words[2:])
        output = [pin for pin, (direction, function) in self.library[master]['pins'].items() if direction == 'output']
        pins[output[0]] = PREFIX + name + '_net'
        self.cells[PREFIX + name] = (master, pins)

    def do_flop(self, words):
        """A new register under its RTL name, which pairs it with the change netlist's register.

        It holds the register's value on D and its complement on QN, as every DFFHQN of the
        flow does, since the equivalence check of sign-off pairs no register with a complement."""
        name = words[0]
        pins = self.pins(word for word in words[1:] if not word.startswith('QN='))
        pins['QN'] = PREFIX + [word for word in words if word.startswith('QN=')][0][3:] + '_net'
        self.cells[name] = ('DFFHQNx1_ASAP7_75t_L', pins)
        self.flops.add(name)

    def do_connect(self, words):
        register, pin, reference = words
        self.moves[(self.names.flop(register), pin)] = self.net(reference)

    def do_expect(self, words):
        """A base net with no RTL name of its own, held to the function that the patch takes it for."""
        left, equals, right = words
        if equals != '=' or self.names.value(left[1:-1]) != self.names.value(right[1:-1]):
            raise ValueError(f'{left} is not {right} in the base')

    def do_substitute(self, words):
        """The loads of a signal, or only those whose cone reaches the named registers, take new nets.

        substitute <signal> NEW [NEW_COMPLEMENT] [within PREFIX ...]"""
        signal = words[0][1:-1]
        rest = words[1:]
        scope = None
        if 'within' in rest:
            scope = rest[rest.index('within') + 1:]
            rest = rest[:rest.index('within')]
        targets = {False: self.net(rest[0]), True: self.net(rest[1]) if len(rest) > 1 else None}
        equal, complement = self.names.signal(signal)
        polarity = dict([(net, False) for net in equal] + [(net, True) for net in complement])
        if not polarity:
            raise KeyError(f'no base net carries {signal}')

        def target(net):
            if targets[polarity[net]] is None:
                raise KeyError(f'{net} carries the complement of {signal}, and no complement is given')
            return targets[polarity[net]]

        base = self.base
        cells = base.netlist['cells']
        if scope is None:
            for net in roots(base, list(polarity)):
                for cell, pin in base.loads.get(net, []):
                    self.moves[(cell, pin)] = target(net)
            return

        # Logic between the signal and the registers in scope takes the new nets where it feeds
        # nothing else. A cell that feeds registers on both sides would need a copy, which is left
        # to the description.
        in_scope = {name for name in base.flops
                    if any(self.names.register.get(name, '').startswith(prefix) for prefix in scope)}
        reached = {}

        def reach(cell):
            if cell not in reached:
                found = set()
                stack = [cell]
                seen = set()
                while stack:
                    current = stack.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    if base.kind(current) != 'logic':
                        found.add(current)
                        continue
                    for net in output_nets(base, current):
                        stack.extend(load for load, pin in base.loads.get(net, []))
                        if net in base.netlist['outputs']:
                            found.add('output ' + net)
                reached[cell] = found
            return reached[cell]

        for net in polarity:
            for cell, pin in base.loads.get(net, []):
                if any(output in polarity for output in output_nets(base, cell)):
                    continue
                points = {cell} if base.kind(cell) != 'logic' else reach(cell)
                inside = points & in_scope
                if inside and inside != points:
                    raise ValueError(f'{cell} carries {signal} to registers in scope and out of it')
                if inside:
                    self.moves[(cell, pin)] = target(net)

    def design(self):
        cells = dict(self.base.netlist['cells'])
        for (cell, pin), net in self.moves.items():
            master, pins = cells[cell]
            cells[cell] = (master, dict(pins, **{pin: net}))
        cells.update(self.cells)
        return eco.Design(dict(self.base.netlist, cells=cells), self.library)


# CHECKS
def idle_cells(patch, patched):
    return sorted(name for name, (master, pins) in patch.cells.items()
                  if not any(patched.loads.get(net) for pin, net in pins.items() if patched.driver.get(net) == (name, pin)))


def combinational_loop(design):
    """A list of nets around a loop of logic, or None."""
    state = {}
    for start in design.driver:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                state[net] = 2
                continue
            if state.get(net) == 2:
                continue
            if state.get(net) == 1:
                return [other for other, finished in stack if finished and state.get(other) == 1] + [net]
            state[net] = 1
            stack.append((net, True))
            stack.extend((other, False) for other in logic_inputs(design, net) if state.get(other) != 2)
    return None


def unloaded(patched, base):
    """Base logic cells that the patch leaves without a load, directly or through others."""
    dead = set()
    changed = True
    while changed:
        changed = False
        for name in base.netlist['cells']:
            if name in dead or base.kind(name) != 'logic':
                continue
            nets = output_nets(patched, name)
            if all(net not in patched.netlist['outputs'] and all(load in dead for load, pin in patched.loads.get(net, []))
                   for net in nets):
                dead.add(name)
                changed = True
    return sorted(name for name in dead if any(base.loads.get(net) for net in output_nets(base, name)))


# COMPARISON
def correspondence(patched, change, generator):
    """Change netlist leaves paired with patched base leaves, and every compare point of both."""
    patched_leaves = eco.leaf_nets(patched)
    change_leaves = eco.leaf_nets(change)
    patched_keys = set(patched_leaves.values())
    pairs = {}
    for key in change_leaves.values():
        if key in patched_keys:
            pairs[key] = key
        elif key[0] == 'cell' and change.kind(key[1]) == 'flop' and ('cell', register_wire(key[1]), 'QN') in patched_keys:
            pairs[key] = ('cell', register_wire(key[1]), 'QN')

    def simulate(random_unpaired):
        paired = set(pairs.values())
        shared = {}
        patched_values = {}
        for net, key in patched_leaves.items():
            shared[key] = leaf_word(generator)
            patched_values[net] = shared[key] if key in paired or random_unpaired else 0
        change_values = {}
        for net, key in change_leaves.items():
            if key in pairs:
                change_values[net] = shared[pairs[key]]
            else:
                change_values[net] = leaf_word(generator) if random_unpaired else 0
        return patched.simulate(patched_values), change.simulate(change_values)

    # Registers that synthesis named otherwise are paired by next state, as in functional_eco.py.
    for _ in range(10):
        patched_values, change_values = simulate(False)
        paired = set(pairs.values())
        free = {}
        for name, (d, qn, master) in patched.flops.items():
            if ('cell', name, 'QN') not in paired:
                free.setdefault(patched_values[d], []).append(name)
        found = 0
        for name, (d, qn, master) in change.flops.items():
            key = ('cell', name, 'QN')
            candidates = free.get(change_values[d], [])
            if key not in pairs and len(candidates) == 1:
                pairs[key] = ('cell', candidates[0], 'QN')
                free[change_values[d]] = []
                found += 1
        if not found:
            break

    cell_of = {key[1]: value[1] for key, value in pairs.items() if key[0] == 'cell'}
    patched_points = eco.compare_points(patched)
    points = []
    missing = []
    for key, net in sorted(eco.compare_points(change).items()):
        if key[0] == 'cell':
            target = ('cell', cell_of.get(key[1], key[1]) if change.kind(key[1]) == 'flop' else key[1], key[2])
        else:
            target = key
        if target in patched_points:
            points.append((key, net, patched_points[target]))
        else:
            missing.append((key, 'no such point in the patched base'))
    unpaired = [key for key in change_leaves.values() if key not in pairs]
    renamed = sum(1 for key, value in pairs.items() if register_wire(value[1]) != register_wire(key[1]))
    return pairs, points, missing, unpaired, renamed, simulate


def compare(points, simulate):
    patched_values, change_values = simulate(True)
    differ = []
    for key, change_net, patched_net in points:
        want = change_values[change_net]
        got = patched_values[patched_net]
        if got != want:
            segments = [segment for segment in range(SEGMENTS) if ((got ^ want) >> (segment * SEGMENT)) % (1 << SEGMENT)]
            differ.append((key, f'{bin(got ^ want).count("1")} patterns, segments {segments}'))
    return differ


# PROOF
def truth_table(library, master, pin, cache={}):
    """Input pins in name order and the on-set rows of one cell output."""
    if (master, pin) not in cache:
        info = library[master]
        inputs = sorted(name for name, (direction, function) in info['pins'].items() if direction == 'input')
        width = 1 << len(inputs)
        words = [sum(1 << row for row in range(width) if (row >> index) & 1) for index in range(len(inputs))]
        value = eco.compile_function(info['pins'][pin][1], inputs)(words, (1 << width) - 1)
        rows = [''.join(str((row >> index) & 1) for index in range(len(inputs))) for row in range(width) if (value >> row) & 1]
        cache[(master, pin)] = (inputs, rows)
    return cache[(master, pin)]


def write_blif(design, path, inputs, outputs, library):
    """The design cut at its leaves, which its inputs drive, with an output for each compare point."""
    number = {}

    def name(net):
        return number.setdefault(net, f'n{len(number)}')

    lines = ['.model cut', '.inputs ' + ' '.join(port for port, net in inputs),
             '.outputs ' + ' '.join(port for port, net in outputs)]
    driven = set()
    for port, net in inputs:
        lines.append(f'.names {port} {name(net)}\n1 1')
        driven.add(net)
    for cell, (master, pins) in design.netlist['cells'].items():
        if design.kind(cell) != 'logic':
            continue
        for pin, net in pins.items():
            if design.driver.get(net) == (cell, pin) and net not in driven:
                cell_inputs, rows = truth_table(library, master, pin)
                lines.append(f'.names {" ".join(name(pins.get(other)) for other in cell_inputs)} {name(net)}'
                             + ''.join(f'\n{row} 1' for row in rows))
                driven.add(net)
    for net, source in design.netlist['assigns'].items():
        if net not in driven:
            lines.append(f'.names {name(source)} {name(net)}\n1 1')
            driven.add(net)
    for port, net in outputs:
        lines.append(f'.names {name(net)} {port}\n1 1')
    # A net that nothing drives reads 0, as in the simulation.
    for net in list(number):
        if net not in driven:
            lines.append(f'.names {name(net)}' + ('\n1' if net in ("1'h1", "1'b1") else ''))
    lines.append('.end')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def prove(patched, change, pairs, points, library, folder, abc):
    """Combinational equivalence of every compare point, by ABC's cec on the cut netlists."""
    patched_leaf = {key: net for net, key in eco.leaf_nets(patched).items()}
    change_inputs = []
    patched_inputs = []
    for index, (net, key) in enumerate(sorted(eco.leaf_nets(change).items(), key=lambda item: item[1])):
        change_inputs.append((f'leaf{index}', net))
        patched_inputs.append((f'leaf{index}', patched_leaf[pairs[key]]))
    change_outputs = [(f'point{index}', change_net) for index, (key, change_net, net) in enumerate(points)]
    patched_outputs = [(f'point{index}', net) for index, (key, change_net, net) in enumerate(points)]
    os.makedirs(folder, exist_ok=True)
    write_blif(change, os.path.join(folder, 'change.blif'), change_inputs, change_outputs, library)
    write_blif(patched, os.path.join(folder, 'patched.blif'), patched_inputs, patched_outputs, library)
    result = subprocess.run([abc, '-c', 'cec -T 3600 -C 1000000 change.blif patched.blif'], cwd=folder,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(folder, 'cec.log'), 'w') as handle:
        handle.write(output)
    failing = [points[int(index)][0] for index in re.findall(r'^Output point(\d+):', output, re.M)]
    summary = [line.strip()[:100] for line in output.splitlines() if line.startswith(('Networks are', 'Verification failed'))]
    return 'Networks are equivalent' in output, failing, summary


def main():
    parser = argparse.ArgumentParser(description='Apply a patch description to a synthesised netlist and compare '
                                                 'the result with the change netlist, register by register.')
    parser.add_argument('--base', required=True)
    parser.add_argument('--names', required=True, help='the base as generic gates with RTL names (flow/names.tcl)')
    parser.add_argument('--change', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--description', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--netlist', help='the patched base as a netlist')
    parser.add_argument('--prove', help='folder for the cut netlists and the log of ABC')
    parser.add_argument('--abc', default='yosys-abc')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    eco.WIDTH = SEGMENT * SEGMENTS
    eco.MASK = (1 << eco.WIDTH) - 1
    generator = random.Random(args.seed)
    library = eco.liberty_functions(args.liberty)
    base = eco.Design(eco.read_netlist(args.base), library)
    change = eco.Design(eco.read_netlist(args.change), library)
    names = Names(base, eco.Design(read_generic(args.names), generic_library(library)), generator)
    print(f'netlist_patch: {len(names.register)} of {len(base.flops)} base registers named', flush=True)

    patch = Patch(base, names, library, args.description)
    patched = patch.design()
    for reference, net in sorted(set(patch.uses)):
        print(f'netlist_patch: <{reference}> is {net}')
    idle = idle_cells(patch, patched)
    if idle:
        print('netlist_patch: new cells without a load: ' + ' '.join(idle))
    loop = combinational_loop(patched)
    if loop:
        raise SystemExit('netlist_patch: FAIL, combinational loop through ' + ' '.join(loop))

    pairs, points, missing, unpaired, renamed, simulate = correspondence(patched, change, generator)
    print(f'netlist_patch: {len(pairs)} of {len(pairs) + len(unpaired)} leaves paired ({renamed} by next state), '
          f'{len(patch.flops)} new registers')
    differ = missing + [(key, 'unpaired leaf') for key in unpaired] + compare(points, simulate)
    for key, why in differ[:40]:
        print(f'netlist_patch: differs {" ".join(key[1:])}: {why}')
    print(f'netlist_patch: {len(points)} points compared, {len(differ)} differ on {eco.WIDTH} weighted random patterns',
          flush=True)
    proved = None
    if args.prove and not unpaired:
        proved, failing, summary = prove(patched, change, pairs, points, library, args.prove, args.abc)
        for key in failing:
            print(f'netlist_patch: not proved {" ".join(key[1:])}')
        print('netlist_patch: cec: ' + ' '.join(summary))

    # New registers take the change netlist's instance names, so that the equivalence check of
    # sign-off pairs them by name.
    instance = {value[1]: key[1] for key, value in pairs.items() if key[0] == 'cell' and value[1] in patch.flops}
    cells = {instance.get(name, name): cell for name, cell in patch.cells.items()}
    swept = unloaded(patched, base)
    with open(args.patch, 'w') as handle:
        for name, (master, pins) in sorted(cells.items()):
            kind = 'flop' if master == 'DFFHQNx1_ASAP7_75t_L' else 'cell'
            handle.write(f'{kind} {name} {master} ' + ' '.join(f'{pin}={net}' for pin, net in sorted(pins.items())) + '\n')
        # A reconnection also names the base net that the pin leaves, so that the layout stage
        # finds the pin where the flow swapped like pins.
        for (cell, pin), net in sorted(patch.moves.items()):
            handle.write(f'connect {cell} {pin} {net} {base.netlist["cells"][cell][1][pin]}\n')
    if args.netlist:
        renamed_cells = {instance.get(name, name): cell for name, cell in patched.netlist['cells'].items()}
        eco.write_netlist(eco.Design(dict(patched.netlist, cells=renamed_cells), library), args.netlist)
    # Cells that lose their loads stay, since the placement is frozen.
    if swept:
        print('netlist_patch: left without a load: ' + ' '.join(swept))

    verdict = {None: 'not proved', True: 'proved equal', False: 'NOT proved equal'}[proved]
    print(f'netlist_patch: {len(patch.cells)} cells added ({len(patch.flops)} registers), {len(patch.moves)} pins '
          f'reconnected, {len(swept)} base cells left without a load, {len(differ)} points differ, {verdict}')
    return 1 if differ or idle or proved is not True and args.prove else 0


if __name__ == '__main__':
    sys.exit(main())
