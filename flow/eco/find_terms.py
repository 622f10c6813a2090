#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# find_terms.py    Increment nets of counters in a routed netlist
# ---------------------------------------------------------------------------
"""Find, for each counter, a net of the routed netlist that carries the
counter's increment, by simulating the netlist on random register states.

The increment of a counter is the value that bit 0 would take if the counter
held 0. A net qualifies when it equals that value whatever the counter holds.
The edit built on it is proved by the sign-off equivalence check, so the
search only has to find a candidate."""

import argparse
import gzip
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1


# ===========================================================================
# Liberty
# ===========================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == '{':
                    depth += 1
                elif character == '}':
                    depth -= 1
                position += 1
            body = text[start:position]
            sequential = bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(', body))
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin_name] = (direction.group(1) if direction else 'input',
                                  function.group(1) if function else None)
            cells[name] = {'sequential': sequential, 'pins': pins}
    return cells


def python_expression(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    if '^' in expression and not re.fullmatch(r'[\s()~\w]*\^[\s()~\w]*', expression):
        raise ValueError(f'unparsed function {function}')
    return expression


# ===========================================================================
# Netlist
# ===========================================================================

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    assigns = []
    statement = re.compile(r'(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S)
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+|[^()\s])*)\s*\)', body):
            pins[pin] = net.strip()
        instances[name] = (cell, pins)
    for left, right in re.findall(r'assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;', text):
        assigns.append((left, right))
    return instances, assigns


def clean(name):
    return name.replace('\\', '').strip()


# ===========================================================================
# Simulation
# ===========================================================================

class Netlist:
    def __init__(self, instances, assigns, cells):
        self.driver = {}
        self.register_output = {}
        self.instances = instances
        for name, (cell, pins) in instances.items():
            library = cells.get(cell)
            if library is None:
                continue
            for pin, net in pins.items():
                direction, function = library['pins'].get(pin, ('input', None))
                if direction != 'output' or not net:
                    continue
                if library['sequential'] or function is None:
                    self.register_output[net] = (name, pin, function)
                else:
                    inputs = {p: n for p, n in pins.items() if library['pins'].get(p, ('output',))[0] == 'input'}
                    self.driver[net] = (name, python_expression(function), inputs)
        for left, right in assigns:
            self.driver[left] = ('assign', 'A', {'A': right})

    def evaluate(self, nets, leaves):
        values = dict(leaves)
        order = []
        stack = [(net, False) for net in nets]
        seen = set()
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen or net in values:
                continue
            seen.add(net)
            stack.append((net, True))
            if net in self.driver:
                for source in self.driver[net][2].values():
                    stack.append((source, False))
        for net in order:
            if net in values:
                continue
            if net in self.driver:
                _, expression, inputs = self.driver[net]
                scope = {pin: values[source] for pin, source in inputs.items()}
                values[net] = eval(expression, {}, scope) & MASK
            elif net in ("1'b1", "1'h1"):
                values[net] = MASK
            elif net in ("1'b0", "1'h0", ''):
                values[net] = 0
            else:
                values[net] = leaves.setdefault(net, random.getrandbits(WIDTH))
        return values

    def cone(self, net):
        nets = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            if current in self.driver:
                stack.extend(self.driver[current][2].values())
        return nets


def register_nets(netlist, instance):
    cell, pins = netlist.instances[instance]
    found = {}
    for net, (name, pin, function) in netlist.register_output.items():
        if name == instance:
            found[pin] = net
    return found


def stored_leaves(netlist, instance, value):
    """Output nets of a register that holds the given value (0 or all ones)."""
    leaves = {}
    for pin, net in register_nets(netlist, instance).items():
        leaves[net] = (~value & MASK) if pin.startswith('QN') else value
    return leaves


# ===========================================================================
# Search
# ===========================================================================

def search(candidates, values_random, target):
    """A net, an AND of two, or a net ANDed with an OR of up to four, that
    equals the target in every pattern."""
    found = None
    for net in sorted(candidates):
        for polarity, value in ((1, values_random[net]), (0, ~values_random[net] & MASK)):
            if value == target:
                found = (net, polarity)
                break
        if found:
            break
    if found is None:
        # An AND of two nets, in either polarity
        literals = []
        for net in sorted(candidates):
            value = values_random[net]
            if value & target == target:
                literals.append((net, 1, value))
            if ~value & target & MASK == target:
                literals.append((net, 0, ~value & MASK))
        for first in range(len(literals)):
            for second in range(first + 1, len(literals)):
                if literals[first][2] & literals[second][2] == target:
                    found = ('and',) + literals[first][:2] + literals[second][:2]
                    break
            if found:
                break
    if found is None:
        # A net ANDed with the OR of two others, where the OR has no net
        # of its own
        everything = []
        for net in sorted(candidates):
            everything.append((net, 1, values_random[net]))
            everything.append((net, 0, ~values_random[net] & MASK))
        for net, polarity, value in literals:
            inside = [item for item in everything if item[2] & value & ~target & MASK == 0 and item[2] & target]
            chosen = []
            covered = 0
            while covered != target and len(chosen) < 4 and inside:
                best = max(inside, key=lambda item: bin(item[2] & target & ~covered).count('1'))
                if not best[2] & target & ~covered:
                    break
                chosen.append(best)
                covered |= best[2] & target
            if covered == target and len(chosen) >= 2:
                found = ('and_or', net, polarity) + sum((item[:2] for item in chosen), ())
                break
    elif len(found) == 2:
        found = ('net',) + found
    return found


def find_decode(netlist, counter, address, value, held):
    """A net of the counters' write path that is 1 exactly when the access
    address equals the value, whatever the access valid and write bits."""
    cone = set()
    for register in counter.values():
        cone |= netlist.cone(netlist.instances[register][1]['D'])
    leaves = {}
    target = MASK
    for bit, register in address.items():
        # Each bit differs from the wanted address in one pattern of eight,
        # so that every bit is seen against a match of all the others
        flip = random.getrandbits(WIDTH) & random.getrandbits(WIDTH) & random.getrandbits(WIDTH)
        stored = flip ^ (MASK if (value >> bit) & 1 else 0)
        leaves.update(stored_leaves_value(netlist, register, stored))
        target &= ~flip & MASK
    values = netlist.evaluate(sorted(cone), {**held, **leaves})
    address_nets = set(leaves)
    candidates = [net for net in sorted(cone) if net not in address_nets and net in values]
    return search(candidates, values, target)


def find_copy(netlist, cone, pattern, instances):
    """A buffered copy of a register's value in a cone, other than the
    register's own output net, so that the edit loads a local branch."""
    matches = [name for name in instances if re.fullmatch(pattern, clean(name))]
    if len(matches) != 1:
        sys.exit(f'find_terms: reset {pattern} matches {len(matches)} registers')
    stored = random.getrandbits(WIDTH)
    leaves = stored_leaves_value(netlist, matches[0], stored)
    candidates = sorted(net for net in cone if net not in leaves and net in netlist.driver)
    values = netlist.evaluate(candidates, leaves)
    for net in candidates:
        if values[net] == stored:
            return net, 1
    for net in candidates:
        if values[net] == ~stored & MASK:
            return net, 0
    return None


def stored_leaves_value(netlist, instance, value):
    leaves = {}
    for pin, net in register_nets(netlist, instance).items():
        leaves[net] = (~value & MASK) if pin.startswith('QN') else value
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--counter', action='append', required=True,
                        help='NAME=PATTERN, a regular expression matching the bit registers with one group for the bit')
    parser.add_argument('--hold', action='append', default=[],
                        help='REGISTER=0|1, a register held at a value, such as an access valid')
    parser.add_argument('--address', default=None,
                        help='a regular expression matching the access address registers, with one group for the bit')
    parser.add_argument('--decode', action='append', default=[],
                        help='NAME=BASE,STRIDE: the net that decodes address BASE + STRIDE * group for counter NAME')
    parser.add_argument('--reset', default=None,
                        help='REGISTER: a copy of this register\'s value is looked for in each counter\'s cone')
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)

    cells = read_liberty(arguments.lib)
    instances, assigns = read_netlist(arguments.netlist)
    netlist = Netlist(instances, assigns, cells)

    held = {}
    for item in arguments.hold:
        pattern, value = item.rsplit('=', 1)
        matches = [name for name in instances if re.fullmatch(pattern, clean(name))]
        if len(matches) != 1:
            sys.exit(f'find_terms: hold {pattern} matches {len(matches)} registers')
        held.update(stored_leaves(netlist, matches[0], MASK if value == '1' else 0))

    lines = []
    failed = []
    decodes = {}
    for item in arguments.decode:
        label, numbers = item.split('=', 1)
        base, stride = (int(number, 0) for number in numbers.split(','))
        decodes[label] = (base, stride)
    address = {}
    if arguments.address:
        for name in instances:
            match = re.fullmatch(arguments.address, clean(name))
            if match:
                address[int(match.group(1))] = name
        if not address:
            sys.exit('find_terms: no address register matches')
    for item in arguments.counter:
        label, pattern = item.split('=', 1)
        bits = {}
        for name in instances:
            match = re.fullmatch(pattern, clean(name))
            if match:
                bits[(match.group(1),) + tuple(int(g) for g in match.groups()[1:])] = name
        groups = sorted({key[0] for key in bits})
        if not groups:
            sys.exit(f'find_terms: counter {label} matches no register')
        for group in groups:
            counter = {key[1]: name for key, name in bits.items() if key[0] == group}
            if sorted(counter) != list(range(len(counter))):
                sys.exit(f'find_terms: counter {label}[{group}] has bits {sorted(counter)}')
            name = f'{label}[{group}]' if group != '' else label
            bit0 = counter[0]
            data = instances[bit0][1]['D']
            own = {}
            for register in counter.values():
                own.update(register_nets(netlist, register).items() and
                           {net: None for net in register_nets(netlist, register).values()})
            cone = netlist.cone(data)
            candidates = [net for net in cone if not (netlist.cone(net) & set(own))]

            leaves = dict(held)
            random_state = {}
            for net in own:
                random_state[net] = random.getrandbits(WIDTH)
            zero = {}
            for register in counter.values():
                zero.update(stored_leaves(netlist, register, 0))
            values_random = netlist.evaluate([data] + candidates, {**leaves, **random_state})
            shared = {net: value for net, value in values_random.items() if net not in own and net not in netlist.driver}
            values_zero = netlist.evaluate([data] + candidates, {**shared, **zero})
            target = values_zero[data]
            ones = bin(target).count('1')
            found = search(candidates, values_random, target)
            if arguments.reset and found is not None:
                local = find_copy(netlist, cone, arguments.reset, instances)
                if local is None:
                    failed.append(f'{name} (no copy of the reset in its cone)')
                    continue
                lines.append(f'set eco_reset({name}) [list net {{{clean(local[0])}}} {local[1]}]')
                print(f'find_terms: {name}: reset {clean(local[0])} polarity {local[1]}')
            if label in decodes and found is not None:
                decode = find_decode(netlist, counter, address, decodes[label][0] + decodes[label][1] * int(group or 0), held)
                if decode is None:
                    failed.append(f'{name} (no address decode)')
                    continue
                terms = decode[0] + ' ' + ' '.join(f'{{{clean(decode[index])}}} {decode[index + 1]}' for index in range(1, len(decode), 2))
                lines.append(f'set eco_decode({name}) [list {terms}]')
                print(f'find_terms: {name}: decode {terms}')
            if found is None or ones == 0 or ones == WIDTH:
                failed.append(f'{name} (target set in {ones} of {WIDTH} patterns)')
                continue
            terms = found[0] + ' ' + ' '.join(f'{{{clean(found[index])}}} {found[index + 1]}' for index in range(1, len(found), 2))
            lines.append(f'set eco_increment({name}) [list {terms}]')
            print(f'find_terms: {name}: {terms}, set in {ones} of {WIDTH} patterns')

    with open(arguments.out, 'w') as handle:
        handle.write('# Generated by find_terms.py from the routed netlist; do not edit\n')
        handle.write('\n'.join(lines) + '\n')
    if failed:
        sys.exit('find_terms: no increment net for ' + ', '.join(failed))


if __name__ == '__main__':
    main()
