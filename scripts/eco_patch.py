#!/usr/bin/env python3
"""Write a metal-only change list: each changed endpoint patched from spare cells.

For every endpoint whose function differs between the routed netlist and the synthesized netlist
of the change (scripts/eco_cones.py finds them and proves the nets where their new cones stop), we
look for a patch that the spare kinds can build: the old net at a cut pin, ORed with or masked by
an AND of a few old nets. The cut pin is the endpoint or a pin up to three gates before it, where
the gates in between drive nothing else, so that a net wired on Metal4 and above can be left as
it is. Random words and words from the solver's models pick the candidates, and the solver proves
each patch, the gates behind the cut pin included, for every input before it is taken. Each patch
cell then takes the nearest unused spare of its kind, and the change list gives the spare, its
group, the pins and nets it joins, the pins it cuts and the nets to route.
"""

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

import eco_cones

# Spare kinds: pins, the solver's function and the words' function
KIND_FUNCTIONS = {
    'nand2': (('A', 'B'), lambda v: f'(not (and {v["A"]} {v["B"]}))', lambda v: ~(v['A'] & v['B'])),
    'nor2': (('A', 'B'), lambda v: f'(not (or {v["A"]} {v["B"]}))', lambda v: ~(v['A'] | v['B'])),
    'inv': (('A',), lambda v: f'(not {v["A"]})', lambda v: ~v['A']),
    'nor2b': (('A', 'B_N'), lambda v: f'(and (not {v["A"]}) {v["B_N"]})', lambda v: ~v['A'] & v['B_N']),
    'a21oi': (('A1', 'A2', 'B1'), lambda v: f'(not (or (and {v["A1"]} {v["A2"]}) {v["B1"]}))',
              lambda v: ~((v['A1'] & v['A2']) | v['B1'])),
}


def reduce_literals(literals, single):
    """Spare cells that AND literals, each (operand, positive), down to two positive items or, with
    single, to one item of either sense. The group's mix holds two each of nand2, nor2 and inv and
    one nor2b, so the pairs are taken in the order that fits one group where it can."""
    build = []
    items = list(literals)
    count = 0
    while len(items) > 2 or (len(items) == 2 and (single or not (items[0][1] and items[1][1]))):
        positives = [item for item in items if item[1]]
        negatives = [item for item in items if not item[1]]
        output = f't{count}'
        count += 1
        if len(negatives) >= 2:
            (a, _), (b, _) = negatives[:2]
            build.append(('nor2', {'A': a, 'B': b}, output))
            items = positives + negatives[2:] + [(output, True)]
        elif negatives and positives and not any(step[0] == 'nor2b' for step in build):
            (a, _), (b, _) = negatives[0], positives[0]
            build.append(('nor2b', {'A': a, 'B_N': b}, output))
            items = positives[1:] + negatives[1:] + [(output, True)]
        elif len(positives) >= 2:
            (a, _), (b, _) = positives[:2]
            build.append(('nand2', {'A': a, 'B': b}, output))
            items = positives[2:] + negatives + [(output, False)]
        else:
            (a, _) = positives[0]
            build.append(('inv', {'A': a}, output))
            items = positives[1:] + negatives + [(output, False)]
    return build, items, count


def product_build(literals):
    """Spare cells for o | AND(literals)"""
    build, items, count = reduce_literals(literals, False)
    output = f't{count}'
    if len(items) == 2:
        build.append(('a21oi', {'A1': items[0][0], 'A2': items[1][0], 'B1': 'o'}, output))
    elif items[0][1]:
        build.append(('nor2', {'A': 'o', 'B': items[0][0]}, output))
    else:
        build.append(('inv', {'A': 'o'}, output))
        build.append(('nand2', {'A': output, 'B': items[0][0]}, 'out'))
        return build
    build.append(('inv', {'A': output}, 'out'))
    return build


def loss_build(literals):
    """Spare cells for o & ~AND(literals)"""
    build, items, count = reduce_literals(literals, True)
    (operand, positive), = items
    if positive:
        build.append(('nor2b', {'A': operand, 'B_N': 'o'}, 'out'))
    else:
        build.append(('nand2', {'A': 'o', 'B': operand}, f't{count}'))
        build.append(('inv', {'A': f't{count}'}, 'out'))
    return build


MODELS = 32

# The plan's cost of a nand2 driving a size-1 load through a wire at the slow corner, in ns by um
COST_POINTS = [(0.0, 0.111), (100.0, 0.272), (140.0, 0.327), (150.0, 0.341)]


def wire_cost(distance):
    for (d0, c0), (d1, c1) in zip(COST_POINTS, COST_POINTS[1:]):
        if distance <= d1:
            return c0 + (c1 - c0) * (distance - d0) / (d1 - d0)
    (d0, c0), (d1, c1) = COST_POINTS[-2:]
    return c1 + (c1 - c0) * (distance - d1) / (d1 - d0)


def def_name(name):
    return name.replace('[', r'\[').replace(']', r'\]')


def read_def(path):
    """Placed components, their masters and the nets of each pin"""
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = {}
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S).group(1)
    for name, master, x, y in re.findall(r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+'
                                         r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', section):
        components[name] = (master, int(x) / units, int(y) / units)
    pin_net = {}
    high = set()
    section = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S).group(1)
    for entry in section.split(';'):
        match = re.match(r'\s*-\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        head = match.group(2).split('+', 1)[0]
        for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
            pin_net[(instance, pin)] = match.group(1)
        if re.search(r'\b(Metal4|Metal5|TopMetal\d|Via3\S*|Via4\S*|TopVia\S*)\b', match.group(2)):
            high.add(match.group(1))
    return components, pin_net, high


def read_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and not line.startswith('#'):
            slacks[fields[0]] = (float(fields[1]), float(fields[2]))
    return slacks


def debug(text):
    if os.environ.get('ECO_PATCH_DEBUG'):
        print('debug:', text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--old', required=True, help='routed netlist of the released design')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--cones', required=True, help='changed endpoints and cones from eco_cones.py')
    parser.add_argument('--def', dest='def_file', required=True, help='routed DEF of the released design')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--slacks', required=True, help="endpoint slacks of the release, func mode, slow corner")
    parser.add_argument('--prefix', default='eco3', help='prefix of the new nets')
    parser.add_argument('--output', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    try:
        cells = eco_cones.parse_liberty(arguments.liberty)
        old = eco_cones.Netlist(arguments.old, cells)
        new = eco_cones.Netlist(arguments.new, cells)
        components, pin_net, high = read_def(arguments.def_file)
        slacks = read_slacks(arguments.slacks)
        cone_lines = open(arguments.cones).read().splitlines()
    except (OSError, AttributeError) as error:
        print(f'eco_patch: cannot read the inputs ({error})')
        return 2

    # The changed endpoints, the new cones' gates and their stop nets, as eco_cones.py proved them
    endpoints = []
    cone_roots = {}
    gate_inputs = {}
    stop_nets = {}
    for line in cone_lines:
        fields = line.split()
        if not fields or fields[0] == '#' or line.startswith('#'):
            continue
        if fields[0] == 'endpoint' and fields[1] == 'pin':
            endpoints.append((fields[2], fields[3]))
            cone_roots[(fields[2], fields[3])] = fields[4]
        elif fields[0] == 'gate':
            pins = dict(zip(fields[3::2], fields[4::2]))
            output = [net for pin, net in pins.items() if pin in ('Y', 'X')]
            gate_inputs[output[0]] = [net for pin, net in pins.items() if pin not in ('Y', 'X')]
        elif fields[0] == 'net':
            stop_nets[fields[1]] = fields[2:]
        elif fields[0] == 'gated':
            print('eco_patch: the cone list has one-gate patches, which this script does not read')
            return 2
        else:
            print(f'eco_patch: cannot read the cone list line: {line}')
            return 2
    if not endpoints:
        print('eco_patch: the cone list names no changed endpoint')
        return 2

    # The same random words as eco_cones.py draws
    generator = random.Random(arguments.seed)
    words_of = {}

    def words(source):
        if source not in words_of:
            draw = [generator.getrandbits(eco_cones.SEGMENT) for _ in range(3)]
            segments = [draw[0], draw[0] & draw[1], draw[0] | draw[1], draw[0] & draw[1] & draw[2],
                        draw[0] | draw[1] | draw[2]]
            word = 0
            for segment in segments:
                word = (word << eco_cones.SEGMENT) | segment
            words_of[source] = word
        return words_of[source]

    prover = eco_cones.Prover(old, new)
    source_net = {source: net for net, source in old.sources.items()}

    # A change that shows only under a rare condition (a packet closing over its length, say) shows
    # in few random words, so words where each endpoint does change are added, from the solver's
    # models of old and new differing there, each model kept out of the next
    extra = []
    for endpoint in endpoints:
        old_net = old.endpoints[('pin',) + endpoint]
        new_net = new.endpoints[('pin',) + endpoint]
        lines = []
        seen = set()
        prover.define('o', old_net, lines, seen)
        prover.define('n', new_net, lines, seen)
        symbol = prover.symbol
        sources = {name: key for key, name in prover.symbols.items() if key[0] == 'source' and name in seen}
        lines.append(f"(assert (not (= {symbol(('o', old_net))} {symbol(('n', new_net))})))")
        for _ in range(MODELS):
            query = '\n'.join(lines + ['(check-sat)', '(get-model)'])
            result = subprocess.run(['z3', '-in', '-T:60'], input=query, capture_output=True, text=True).stdout
            if not result.startswith('sat'):
                break
            model = dict(re.findall(r'define-fun (v\d+) \(\) Bool\s+(true|false)', result))
            values = {sources[name]: model.get(name) == 'true' for name in sources if name in model}
            extra.append(values)
            lines.append('(assert (not (and ' + ' '.join(
                (name if model[name] == 'true' else f'(not {name})') for name in sources if name in model) + ')))')
    extra_width = len(extra)
    extra_generator = random.Random(arguments.seed + 1)
    extra_words = {}

    def extended(source):
        if source not in extra_words:
            word = 0
            for values in extra:
                key = ('source',) + source
                bit = values[key] if key in values else extra_generator.getrandbits(1) == 1
                word = (word << 1) | int(bit)
            extra_words[source] = (words(source) << extra_width) | word
        return extra_words[source]

    eco_cones.MASK = (1 << (eco_cones.WIDTH + extra_width)) - 1
    mask = eco_cones.MASK
    old_values = old.evaluate(extended)
    new_values = new.evaluate(extended)
    print(f'eco_patch: {eco_cones.WIDTH} random words and {extra_width} words from the solver where an endpoint changes')

    def old_net_of(new_net):
        """The old nets that carry a stop net's function, or the same source"""
        if new_net in stop_nets:
            return stop_nets[new_net]
        source = new.sources.get(new_net)
        if source in source_net:
            return [source_net[source]]
        return []

    def leaves(net, seen):
        """Stop nets of a new cone, as old nets"""
        if net in seen:
            return []
        seen.add(net)
        if net in gate_inputs:
            found = []
            for input_net in gate_inputs[net]:
                found += leaves(input_net, seen)
            return found
        return old_net_of(net)[:1]

    def fan_in(net, depth):
        """Old nets up to depth gates behind a net"""
        found = [net]
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current in old.driver:
                    name, _ = old.driver[current]
                    master, pins = old.instances[name]
                    following += [pins[pin] for pin in old.cells[master][1] if pin in pins]
            following = [candidate for candidate in following if candidate not in found]
            found += following
            frontier = following
        return found

    def liberty_smt(function, terms):
        tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]', function)
        position = 0

        def parse(level):
            nonlocal position
            if level == 3:
                token = tokens[position]
                position += 1
                if token == '!':
                    return f'(not {parse(3)})'
                if token == '(':
                    inner = parse(0)
                    position += 1
                    return inner
                if token in ('0', '1'):
                    return 'true' if token == '1' else 'false'
                return terms[token]
            operator = {0: '+', 1: '^', 2: '*'}[level]
            items = [parse(level + 1)]
            while position < len(tokens) and tokens[position] == operator:
                position += 1
                items.append(parse(level + 1))
            if len(items) == 1:
                return items[0]
            if level == 1:
                result = items[0]
                for item in items[1:]:
                    result = f'(xor {result} {item})'
                return result
            return '(' + ('or' if level == 0 else 'and') + ' ' + ' '.join(items) + ')'

        return parse(0)

    def step_value(step, values):
        kind, pins, output = step
        if kind in KIND_FUNCTIONS:
            return KIND_FUNCTIONS[kind][2]({pin: values[operand] for pin, operand in pins.items()}) & mask
        function = cells[kind][0][pins['#out']]
        scope = {pin: values[operand] for pin, operand in pins.items() if pin != '#out'}
        return eval(eco_cones.to_python(function), {}, scope) & mask

    def step_smt(step, terms):
        kind, pins, output = step
        if kind in KIND_FUNCTIONS:
            return KIND_FUNCTIONS[kind][1]({pin: terms[operand] for pin, operand in pins.items()})
        return liberty_smt(cells[kind][0][pins['#out']],
                           {pin: terms[operand] for pin, operand in pins.items() if pin != '#out'})

    def build_words(build, operands):
        values = {key: old_values[net] for key, net in operands.items()}
        for step in build:
            values[step[2]] = step_value(step, values)
        return values['end']

    def build_proved(build, operands, new_net):
        def patched(symbol):
            terms = {key: symbol(('o', net)) for key, net in operands.items()}
            for step in build:
                terms[step[2]] = step_smt(step, terms)
            return terms['end']
        return prover.equal((patched, [('o', net) for net in operands.values()]),
                            (lambda symbol: symbol(('n', new_net)), [('n', new_net)]))

    old_loads = old.loads()

    def cut_points(endpoint):
        """Pins where a patch can go: the endpoint, then back through gates whose output reaches
        only the next pin, so that a net routed on the upper layers can be left as it is"""
        points = [((endpoint[0], endpoint[1]), old.endpoints[('pin',) + endpoint], [])]
        frontier = list(points)
        for _ in range(3):
            following = []
            for (instance, pin), net, chain in frontier:
                if net not in old.driver or len(set(old_loads[net])) != 1:
                    continue
                gate, output = old.driver[net]
                master, pins = old.instances[gate]
                inputs = [input_pin for input_pin in cells[master][1] if input_pin in pins]
                for input_pin in inputs:
                    step_pins = {other: f'g{len(chain)}_{other}' for other in inputs}
                    step_pins[input_pin] = 'in'
                    step_pins['#out'] = output
                    operands = {f'g{len(chain)}_{other}': pins[other] for other in inputs if other != input_pin}
                    following.append(((gate, input_pin), pins[input_pin],
                                       [(master, step_pins, operands)] + chain))
            points += following
            frontier = following
        return points

    def chain_build(chain):
        """The existing gates from the cut pin to the endpoint, as steps after the patch"""
        steps = []
        operands = {}
        signal = 'out'
        for number, (master, step_pins, step_operands) in enumerate(chain):
            pins = {pin: (signal if operand == 'in' else operand) for pin, operand in step_pins.items()}
            output = 'end' if number == len(chain) - 1 else f'c{number}'
            steps.append((master, pins, output))
            operands.update(step_operands)
            signal = output
        return steps, operands

    old_endpoint_nets = {endpoint: old.endpoints[('pin',) + endpoint] for endpoint in endpoints}
    patches = []
    for endpoint in endpoints:
        new_net = new.endpoints[('pin',) + endpoint]
        target = new_values[new_net]
        # Candidates: the new cone's stop nets, the other changed endpoints' old cones, and the old
        # cones of this endpoint and of its register's other bits, nearest first
        register = endpoint[0].split('[')[0]
        siblings = [net for (kind, *place), net in old.endpoints.items()
                    if kind == 'pin' and place[0].split('[')[0] == register and place[1] == endpoint[1]]
        pool = []
        for net in leaves(cone_roots[endpoint], set()) \
                + [net for other in endpoints for net in fan_in(old_endpoint_nets[other], 8)] \
                + [net for sibling in siblings for net in fan_in(sibling, 6)]:
            if net not in pool and net in old_values and old_values[net] not in (0, mask):
                pool.append(net)
        near_pool = []
        for net in [net for other in endpoints for net in leaves(cone_roots[other], set())] \
                + [net for other in endpoints for net in fan_in(old_endpoint_nets[other], 2)]:
            if net not in near_pool and net in old_values and old_values[net] not in (0, mask):
                near_pool.append(net)
        # The buffered and inverted copies of those nets, which may run on lower layers
        for net in list(near_pool):
            for load in set(old_loads[net]):
                if load[0] == 'pin' and load[1] in old.instances:
                    master, pins = old.instances[load[1]]
                    if master in cells and len(cells[master][1]) == 1 and re.match(r'sg13g2_(buf|inv)_', master):
                        output = [pins[pin] for pin in cells[master][0] if pin in pins]
                        if output and output[0] not in near_pool:
                            near_pool.append(output[0])
                            pool.append(output[0])
        found = None
        points = sorted(cut_points(endpoint), key=lambda point: (def_name(point[1]) in high, len(point[2])))
        # Nets wired on the upper layers are left as they are wherever the change allows: first a
        # cut and literals all on Metal1 to Metal3, then an upper cut net, then upper literals
        for low_cut, low_only in ((True, True), (False, True), (True, False), (False, False)):
            for (instance, pin), cut_net, chain in points:
                if found or (low_cut and def_name(cut_net) in high):
                    continue
                debug(f'cut point {instance}/{pin} net {cut_net} depth {len(chain)}')
                steps, chain_operands = chain_build(chain)
                o = old_values[cut_net]
                # What the cut pin must carry on each word, from the gates behind it
                values = {key: old_values[net] for key, net in chain_operands.items()}
                ends = []
                for level in (0, mask):
                    values['out'] = level
                    for step in steps:
                        values[step[2]] = step_value(step, values)
                    ends.append(values['end'] if steps else level)
                same_low = ~(ends[0] ^ target) & mask
                same_high = ~(ends[1] ^ target) & mask
                need_one = same_high & ~same_low
                need_zero = same_low & ~same_high
                free = same_low & same_high
                if (need_one | need_zero | free) != mask:
                    debug(f'{instance}/{pin}: no value at the cut pin gives the target')
                    continue
                for loss in (False, True):
                    if found:
                        break
                    cover = (need_zero & o) if loss else (need_one & ~o & mask)
                    avoid = (need_one) if loss else (need_zero)
                    if (o & need_zero & ~cover) or (~o & need_one & ~(cover if not loss else 0) & mask):
                        continue
                    literals = []
                    for net in [n for n in pool if n != cut_net]:
                        if low_only and def_name(net) in high:
                            continue
                        word = old_values[net]
                        for positive, value in ((True, word), (False, ~word & mask)):
                            if value & cover == cover and (avoid == 0 or value & avoid != avoid):
                                literals.append((net, positive, value & avoid))
                    debug(f'{instance}/{pin} net {cut_net} high {def_name(cut_net) in high} depth {len(chain)} loss {loss}: '
                          f'cover {bin(cover).count("1")} avoid {bin(avoid).count("1")} literals {len(literals)}')
                    def attempt(following):
                        operands = {'o': cut_net}
                        for number, (literal, _) in enumerate(following):
                            operands[f'l{number}'] = literal
                        signs = [(f'l{number}', sign) for number, (_, sign) in enumerate(following)]
                        build = loss_build(signs) if loss else product_build(signs)
                        operands.update(chain_operands)
                        whole = build + steps if steps else \
                            [(kind, pins, 'end' if output == 'out' else output) for kind, pins, output in build]
                        if build_words(whole, operands) != target or not build_proved(whole, operands, new_net):
                            return None
                        text = ('o & ~(' if loss else 'o | (') + ' & '.join(
                            ('' if sign else '~') + f'l{number}' for number, (_, sign) in enumerate(following)) + ')'
                        return ((instance, pin), text, build,
                                {key: net for key, net in operands.items() if key == 'o' or key.startswith('l')},
                                len(chain))

                    # One and two literals from the nets nearest the change first, then a greedy
                    # product over the whole pool; the words pass few wrong ones, and the solver
                    # settles each
                    near = {net: index for index, net in enumerate(near_pool)}
                    near_literals = sorted((near[net], index) for index, (net, _, _) in enumerate(literals) if net in near)
                    near_literals = [literals[index] for _, index in near_literals]
                    proofs = 0
                    for first in near_literals:
                        if found or proofs > 400:
                            break
                        if first[2] == 0:
                            proofs += 1
                            found = attempt([first[:2]])
                    for number, first in enumerate(near_literals):
                        for second in near_literals[number + 1:]:
                            if found or proofs > 400:
                                break
                            if first[0] != second[0] and first[2] & second[2] == 0:
                                proofs += 1
                                found = attempt([first[:2], second[:2]])
                    tried = 0
                    frontier = [([], avoid)]
                    while frontier and not found and tried < 100:
                        chosen, remaining = frontier.pop(0)
                        ranked = sorted((bin(remaining & value).count('1'), index)
                                        for index, (_, _, value) in enumerate(literals) if remaining & value != remaining)
                        for _, index in ranked[:3]:
                            net, positive, value = literals[index]
                            following = chosen + [(net, positive)]
                            if remaining & value == 0:
                                tried += 1
                                found = attempt(following)
                                if found:
                                    break
                            elif len(following) < 6:
                                frontier.append((following, remaining & value))
        if not found:
            print(f'eco_patch: no patch of the spare kinds found for {endpoint[0]}/{endpoint[1]}')
            return 1
        patches.append((endpoint,) + found)
        cut = f'{found[0][0]}/{found[0][1]}'
        print(f'eco_patch: {endpoint[0]}/{endpoint[1]}: at {cut} ({found[4]} gates before the endpoint), '
              f'{found[1]} with ' + ', '.join(f'{key} = {net}' for key, net in found[3].items())
              + f' ({len(found[2])} cells, proved)')

    # Spares by group, from the placed cells
    groups = defaultdict(list)
    for name, (master, x, y) in components.items():
        match = re.match(r'spare_g(\d+)_([a-z0-9]+)_(\d+)$', name)
        if match and match.group(2) != 'tielo':
            groups[match.group(1)].append((name, match.group(2), x, y))
    centres = {group: (sum(c[2] for c in members) / len(members), sum(c[3] for c in members) / len(members))
               for group, members in groups.items()}
    used = set()

    def place_of(net):
        """Centre of the driver of an old net"""
        if net in old.driver:
            instance = old.driver[net][0]
        else:
            source = old.sources[net]
            if source[0] == 'port':
                return None
            instance = source[1]
        master, x, y = components[def_name(instance)]
        return (x, y)

    lines = []
    routes = []
    notes = []
    for index, (endpoint, cut, text, build, operands, depth) in enumerate(patches):
        instance, pin = endpoint
        cut_instance, cut_pin = cut
        sink = components[def_name(cut_instance)][1:]
        points = [sink] + [point for point in (place_of(net) for net in operands.values()) if point]
        # The median point of the cut pin's cell and the drivers, which gives the least Manhattan wire
        anchor = (sorted(p[0] for p in points)[len(points) // 2], sorted(p[1] for p in points)[len(points) // 2])
        slack = slacks.get(f'{instance}/{pin}')
        if slack is None:
            print(f'eco_patch: no slack for {instance}/{pin} in {arguments.slacks}')
            return 2
        function_name = re.sub(r'\W', '', instance.split('.')[-1].split('$')[0])
        nets = dict(operands)
        nets['out'] = f'{arguments.prefix}_n{index}'
        lines.append(f'# {instance}/{pin}: at {cut_instance}/{cut_pin}, {depth} gates before the endpoint, '
                     f'new = {text}, ' + ', '.join(f'{key} = {def_name(net)}' for key, net in operands.items()))
        estimate = 0.0
        for kind, pins, output in build:
            if output != 'out':
                nets[output] = f'{arguments.prefix}_n{index}_{output}'
            choices = sorted(((abs(cx - anchor[0]) + abs(cy - anchor[1]), group)
                              for group, (cx, cy) in centres.items()
                              if any(k == kind and n not in used for n, k, _, _ in groups[group])))
            if not choices:
                print(f'eco_patch: no unused spare of kind {kind} is left')
                return 1
            _, group = choices[0]
            cell = sorted(n for n, k, _, _ in groups[group] if k == kind and n not in used)[0]
            used.add(cell)
            _, cx, cy = components[cell]
            cell_distance = abs(cx - anchor[0]) + abs(cy - anchor[1])
            estimate += wire_cost(cell_distance)
            lines.append(f'use {cell} group {group} kind {kind} function {function_name} distance {cell_distance:.1f}')
            for spare_pin, operand in pins.items():
                tie = pin_net.get((cell, spare_pin))
                if tie is None or not tie.startswith('spare_g'):
                    print(f'eco_patch: {cell}/{spare_pin} is not on a tie net in the DEF')
                    return 2
                lines.append(f'pin {cell}/{spare_pin} {def_name(nets[operand])} tie {tie}')
                routes.append(tie)
            lines.append(f'pin {cell}/Y {def_name(nets[output])} tie -')
        lines.append(f'cut {def_name(cut_instance)}/{cut_pin} {def_name(operands["o"])} {def_name(nets["out"])}')
        routes += [def_name(net) for net in nets.values()]
        notes.append(f'eco_patch: {instance}/{pin}: {len(build)} spares, setup slack at slow before '
                     f'{slack[0]:.3f} ns, patch estimate {estimate:.3f} ns')
        if estimate >= slack[0]:
            print(notes[-1])
            print(f'eco_patch: the patch does not fit into the slack of {instance}/{pin}')
            return 1

    unique_routes = []
    for net in routes:
        if net not in unique_routes:
            unique_routes.append(net)
    with open(arguments.output, 'w') as out:
        out.write('# Generated by scripts/eco_patch.py from the routed 1.2 netlist and DEF, the 1.3 netlist\n')
        out.write('# and the changed cones that scripts/eco_cones.py found; each patch is proved by the solver.\n')
        out.write('# use: the spare taken, its group, kind, function and distance (um) from its patch\'s pins.\n')
        out.write('# pin: a pin of a used spare and the net it joins, with the tie net it leaves.\n')
        out.write('# cut: a 1.2 pin moved from its old net to the new one. route: every net the stage routes.\n')
        out.write('# Every spare that no use line names stays in place, tied as in 1.2.\n')
        out.write('\n'.join(lines) + '\n')
        out.write('\n'.join(f'route {net}' for net in unique_routes) + '\n')
    for note in notes:
        print(note)
    print(f'eco_patch: {len(patches)} endpoints patched with {len(used)} spares, {len(unique_routes)} nets to route')
    return 0


if __name__ == '__main__':
    sys.exit(main())
