#!/usr/bin/env python3
"""Find the logic cones that a functional change alters between two synthesized netlists.

Registers, macros, clock gates and ports keep their names from one synthesis to the next, while
gates and nets do not, so the cones are compared by function. Every register, macro or clock-gate
output and every input port gets the same random words in both netlists, and each endpoint (an
input pin of a register, macro or clock gate, or an output port) is evaluated in both. An endpoint
whose words differ has changed. The cones of the changed endpoints in the new netlist are written
out, down to those named sources, for the layout's ECO script to build.

Random words find a changed endpoint only where the change shows under random inputs, so the
result is proved afterwards by the equivalence checks of the final netlist. A rare condition (a wide
decode) shows in few uniform words, so the words come in five runs: uniform, and with each source
one a quarter, three quarters, an eighth and seven eighths of the time.
"""

import argparse
import subprocess
import fnmatch
import random
import re
import sys
from collections import defaultdict

SEGMENT = 4096
WIDTH = 5 * SEGMENT


def parse_liberty(paths):
    """Output functions and input pins of each cell: {cell: ({output: function}, [inputs])}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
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
            outputs = {}
            inputs = []
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if not direction:
                    continue
                if direction.group(1) == 'output':
                    function = re.search(r'function\s*:\s*"([^"]*)"', pin_body.split('\n    }')[0])
                    outputs[pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == 'input':
                    inputs.append(pin.group(1))
            sequential = re.search(r'\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', body) is not None
            cells.setdefault(name, (outputs, inputs, sequential))
    return cells


def to_python(function):
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return compile(expression, function, 'eval')


def split_connection(text):
    text = text.strip()
    if text.startswith('{'):
        return [part.strip() for part in text[1:-1].split(',') if part.strip()]
    return [text] if text else []


def parse_netlist(path):
    """Ports and instances of a flat gate-level netlist."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r'\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', text):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r'\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.S)
    for master, name, body in pattern.findall(text):
        if master in ('module', 'input', 'output', 'wire'):
            continue
        name = name[1:] if name.startswith('\\') else name
        pins = {}
        for pin, connection in re.findall(r'\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)', body):
            nets = [net[1:] if net.startswith('\\') else net for net in split_connection(connection)]
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f'{pin}[{len(nets) - 1 - index}]'] = net
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = parse_netlist(path)
        self.cells = cells
        self.driver = {}
        self.sources = {}
        self.endpoints = {}
        for port, direction in self.ports.items():
            if direction == 'input':
                self.sources[port] = ('port', port)
            else:
                self.endpoints[('port', port)] = port
        for name, (master, pins) in self.instances.items():
            outputs, inputs, sequential = cells[master] if master in cells else ({}, [], True)
            macro = master not in cells or not outputs or sequential
            for pin, net in pins.items():
                base = pin.split('[')[0]
                if base in outputs or (master not in cells and pin not in inputs and self.is_output(master, pin)):
                    function = outputs.get(base)
                    if macro or function is None or function.startswith(('IQ', 'CLK')):
                        self.sources[net] = ('pin', name, pin)
                    else:
                        self.driver[net] = (name, pin)
                elif macro:
                    self.endpoints[('pin', name, pin)] = net
        self.macro_outputs = {}

    @staticmethod
    def is_output(master, pin):
        return pin.split('[')[0] in ('A_DOUT', 'B_DOUT')

    def evaluate(self, words):
        values = {}
        for net, source in self.sources.items():
            values[net] = words(source)
        compiled = {}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in self.driver:
                    raise SystemExit(f'eco_cones: net {current} has no driver')
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                outputs, inputs, _ = self.cells[master]
                missing = [pins[input_pin] for input_pin in inputs if input_pin in pins and pins[input_pin] not in values]
                if missing:
                    stack.extend(missing)
                    continue
                function = outputs[pin]
                if function.strip() in ('0', '1'):
                    values[current] = MASK if function.strip() == '1' else 0
                    stack.pop()
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = to_python(function)
                scope = {input_pin: values[pins[input_pin]] for input_pin in inputs if input_pin in pins}
                values[current] = eval(compiled[key], {}, scope) & MASK
                stack.pop()
            return values[net]

        for net in self.driver:
            value(net)
        return values

    def loads(self):
        """Endpoints and gate inputs on each net."""
        found = defaultdict(list)
        for endpoint, net in self.endpoints.items():
            found[net].append(endpoint)
        for name, (master, pins) in self.instances.items():
            if master in self.cells:
                for pin in self.cells[master][1]:
                    if pin in pins:
                        found[pins[pin]].append(('pin', name, pin))
        return found


class Prover:
    """Proves two cone functions equal for every input with an SMT solver (z3), the sources taken
    as free inputs, as the random words take them"""

    def __init__(self, old, new):
        self.netlists = {'o': old, 'n': new}
        self.symbols = {}
        self.calls = 0

    def symbol(self, key):
        if key not in self.symbols:
            self.symbols[key] = f'v{len(self.symbols)}'
        return self.symbols[key]

    def define(self, side, net, lines, seen):
        """Definitions of a net and everything behind it, in order"""
        netlist = self.netlists[side]
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            key = (side, current)
            if key in seen:
                continue
            if current in netlist.sources:
                seen.add(key)
                source = self.symbol(('source',) + netlist.sources[current])
                if source not in seen:
                    seen.add(source)
                    lines.append(f'(declare-const {source} Bool)')
                lines.append(f'(define-fun {self.symbol(key)} () Bool {source})')
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.instances[name]
            outputs, inputs, _ = netlist.cells[master]
            if not ready:
                stack.append((current, True))
                stack.extend((pins[input_pin], False) for input_pin in inputs if input_pin in pins)
                continue
            seen.add(key)
            lines.append(f'(define-fun {self.symbol(key)} () Bool {self.expression(outputs[pin], side, pins)})')

    def expression(self, function, side, pins):
        tokens = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]', function)
        position = 0

        def parse_or():
            nonlocal position
            terms = [parse_xor()]
            while position < len(tokens) and tokens[position] == '+':
                position += 1
                terms.append(parse_xor())
            return terms[0] if len(terms) == 1 else '(or ' + ' '.join(terms) + ')'

        def parse_xor():
            nonlocal position
            terms = [parse_and()]
            while position < len(tokens) and tokens[position] == '^':
                position += 1
                terms.append(parse_and())
            result = terms[0]
            for term in terms[1:]:
                result = f'(xor {result} {term})'
            return result

        def parse_and():
            nonlocal position
            terms = [parse_unary()]
            while position < len(tokens) and tokens[position] == '*':
                position += 1
                terms.append(parse_unary())
            return terms[0] if len(terms) == 1 else '(and ' + ' '.join(terms) + ')'

        def parse_unary():
            nonlocal position
            token = tokens[position]
            position += 1
            if token == '!':
                return f'(not {parse_unary()})'
            if token == '(':
                inner = parse_or()
                position += 1
                return inner
            if token in ('0', '1'):
                return 'true' if token == '1' else 'false'
            return self.symbol((side, pins[token]))

        return parse_or()

    def equal(self, left, right):
        """left and right are (expression builder, [(side, net)]): true when proved equal"""
        lines = []
        seen = set()
        for side, net in left[1] + right[1]:
            self.define(side, net, lines, seen)
        lines.append(f'(assert (not (= {left[0](self.symbol)} {right[0](self.symbol)})))')
        lines.append('(check-sat)')
        self.calls += 1
        result = subprocess.run(['z3', '-in', '-T:60'], input='\n'.join(lines), capture_output=True, text=True)
        answer = result.stdout.strip()
        if answer not in ('sat', 'unsat'):
            raise SystemExit(f'eco_cones: the solver gave no answer ({answer or result.stderr.strip()})')
        return answer == 'unsat'


MASK = (1 << WIDTH) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--old', required=True, help='netlist of the released design')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True, help='cell views that give the gate functions')
    parser.add_argument('--output', required=True, help='cone list for the layout ECO')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--ignore', nargs='*', default=[], help='ports that the change is not held to, such as scan outputs')
    arguments = parser.parse_args()

    cells = parse_liberty(arguments.liberty)
    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)

    # The same random words for each named source in both netlists; ties are constants
    generator = random.Random(arguments.seed)
    words_of = {}

    def words(source):
        if source not in words_of:
            draw = [generator.getrandbits(SEGMENT) for _ in range(3)]
            segments = [draw[0], draw[0] & draw[1], draw[0] | draw[1], draw[0] & draw[1] & draw[2],
                        draw[0] | draw[1] | draw[2]]
            word = 0
            for segment in segments:
                word = (word << SEGMENT) | segment
            words_of[source] = word
        return words_of[source]

    old_sources = set(old.sources.values())
    new_sources = set(new.sources.values())
    missing = sorted(str(source) for source in new_sources - old_sources)
    if missing:
        print(f'eco_cones: {len(missing)} sources of the new netlist are not in the old one, first {missing[0]}')
        return 1
    old_values = old.evaluate(words)
    new_values = new.evaluate(words)
    old_ends = {endpoint: old_values[net] for endpoint, net in old.endpoints.items()}
    new_ends = {endpoint: new_values[net] for endpoint, net in new.endpoints.items()}
    unmatched = sorted(str(endpoint) for endpoint in set(new_ends) - set(old_ends))
    if unmatched:
        print(f'eco_cones: {len(unmatched)} endpoints of the new netlist are not in the old one, first {unmatched[0]}')
        return 1
    ignored = [endpoint for endpoint in new_ends
               if endpoint[0] == 'port' and any(fnmatch.fnmatchcase(endpoint[1], pattern) for pattern in arguments.ignore)]
    changed = sorted(endpoint for endpoint in new_ends
                     if new_ends[endpoint] != old_ends[endpoint] and endpoint not in ignored)
    print(f'eco_cones: {len(new_ends)} endpoints compared on {WIDTH} random words, {len(changed)} changed')
    for endpoint in changed:
        print('changed', ' '.join(endpoint[1:]))

    # Nets of the old netlist by their words. A net whose words are nearly all zeros or all ones
    # could match by chance (a wide decode, say), so only nets that toggle often are reused.
    by_words = defaultdict(list)
    for net, word in old_values.items():
        share = bin(word >> (WIDTH - SEGMENT)).count('1') / SEGMENT
        if 0.02 < share < 0.98 or word in (0, MASK):
            by_words[word].append(net)
    old_loads = old.loads()
    changed_nets = {old.endpoints[endpoint] for endpoint in changed}

    def candidates(net):
        """Old nets that carry the new net's function, the one on a changed endpoint first."""
        found = by_words.get(new_values[net], [])
        on_endpoint = [candidate for candidate in found if candidate in changed_nets]
        return on_endpoint or found

    prover = Prover(old, new)

    # Where an endpoint only loses ones, or only gains them, one gate in front of it serves: the old
    # function AND NOT a net x, or OR x, with x an old net that covers exactly the change there
    lines = []
    gated = []
    for endpoint in changed:
        old_word = old_ends[endpoint]
        difference = new_ends[endpoint] ^ old_word
        kind, *place = endpoint
        if difference & ~old_word & MASK == 0:
            found = [net for net, word in old_values.items() if word & old_word == difference and word not in (0, MASK)]
            form = 'and_not'
        elif difference & old_word == 0:
            found = [net for net, word in old_values.items() if word & ~old_word & MASK == difference and word not in (0, MASK)]
            form = 'or'
        else:
            found = []
        # Each function that the words allow is proved, the most shared first, so that all copies
        # of a buffer tree are offered; the first that holds serves
        functions = defaultdict(list)
        for net in found:
            functions[old_values[net]].append(net)
        old_net = old.endpoints[endpoint]
        new_net = new.endpoints[endpoint]
        for nets in sorted(functions.values(), key=lambda nets: (-len(nets), nets[0]))[:20]:
            x_net = nets[0]
            if form == 'and_not':
                patched = (lambda symbol, x_net=x_net: f'(and {symbol(("o", old_net))} (not {symbol(("o", x_net))}))')
            else:
                patched = (lambda symbol, x_net=x_net: f'(or {symbol(("o", old_net))} {symbol(("o", x_net))})')
            if prover.equal((patched, [('o', old_net), ('o', x_net)]),
                            (lambda symbol: symbol(('n', new_net)), [('n', new_net)])):
                lines.append(f'gated {kind} {" ".join(place)} {form} {old_net} ' + ' '.join(sorted(nets)))
                gated.append(endpoint)
                break
    print(f'eco_cones: {len(gated)} endpoints take one gate in front')

    # Each other changed endpoint's new cone, cut wherever the old netlist has a net of the same function
    gates = []
    copied = set()
    reused = {}
    cones = [endpoint for endpoint in changed if endpoint not in gated]
    stack = [new.endpoints[endpoint] for endpoint in cones]
    while stack:
        net = stack.pop()
        if net in copied or net in reused:
            continue
        found = candidates(net)
        if found and not (net in new.driver and net in [new.endpoints[endpoint] for endpoint in cones]):
            proved = [candidate for candidate in found
                      if prover.equal((lambda symbol, candidate=candidate: symbol(('o', candidate)), [('o', candidate)]),
                                      (lambda symbol: symbol(('n', net)), [('n', net)]))]
            if proved:
                reused[net] = proved
                continue
            if net not in new.driver:
                print(f'eco_cones: source {net} of the new netlist is not proved equal to any net of the old one')
                return 1
        if net not in new.driver:
            print(f'eco_cones: source {net} of the new netlist has no net of its function in the old one')
            return 1
        copied.add(net)
        name, _ = new.driver[net]
        gates.append(name)
        master, pins = new.instances[name]
        stack.extend(pins[pin] for pin in new.cells[master][1] if pin in pins)

    def net_name(net):
        return f'eco1_net{net.strip("_")}' if net in copied else net

    for endpoint in cones:
        kind, *place = endpoint
        lines.append(f'endpoint {kind} {" ".join(place)} {net_name(new.endpoints[endpoint])}')
    for name in gates:
        master, pins = new.instances[name]
        outputs, inputs, _ = new.cells[master]
        connections = [f'{pin} {net_name(pins[pin])}' for pin in inputs + list(outputs) if pin in pins]
        lines.append(f'gate eco1_{name.strip("_")} {master} ' + ' '.join(connections))
    for net, found in sorted(reused.items()):
        lines.append(f'net {net} ' + ' '.join(found))

    with open(arguments.output, 'w') as out:
        out.write('# Generated by scripts/eco_cones.py from the routed netlist of the release and the\n')
        out.write('# synthesized netlist of the change; every changed endpoint, the gates of its new cone\n')
        out.write('# and, for each net where the cone stops, the old nets that carry its function\n')
        out.write('\n'.join(lines) + '\n')
    print(f'eco_cones: the new cones take {len(gates)} gates, and stop at {len(reused)} nets of the old netlist')
    print(f'eco_cones: {prover.calls} proofs by the solver')
    return 0


if __name__ == '__main__':
    sys.exit(main())
