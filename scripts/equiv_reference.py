#!/usr/bin/env python3
"""Release 1.1's reference netlist for equivalence: the patched RTL
resynthesised incrementally.

A flat resynthesis of the patched RTL maps the whole design again, and the
logic that the patch does not touch comes out grouped differently from
release 1.0's synthesis, whose gates the ECO's netlist keeps. This script
builds the reference the way an incremental synthesis does: every endpoint
in the changed module (its registers, clock gates and memories) takes its
fan-in cone from the resynthesis of the patched RTL, and every other
endpoint (registers, clock gates and memories of the unchanged modules, and
the output ports) takes its cone from release 1.0's synthesis of the same,
unchanged RTL. The endpoints themselves, and their names, are the
resynthesis's.

    equiv_reference.py --base BASE.v --patched PATCHED.v --changed u_counters.
        --liberty LIB [LIB ...] --out REFERENCE.v

Cones stop at registers, latches, clock gates, memories and input ports. A
cone of either netlist is copied whole, with its cells and inner nets renamed
(b. for release 1.0's, c. for the resynthesis's), so logic that both halves
use is copied twice. Anything that the script cannot place is an error: a
line of the netlist it does not parse, a cell without Liberty, a net with no
driver or two, an unchanged endpoint missing from release 1.0's synthesis or
of another cell there, and an endpoint output that the resynthesis leaves
unconnected while release 1.0's cone reads it.
"""
import argparse
import gzip
import re
import sys

sys.setrecursionlimit(1000000)


class Error(Exception):
    pass


def read_text(path):
    if path.endswith('.gz'):
        with gzip.open(path, 'rt') as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


# Liberty: the direction of every pin of every cell
LIB_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|\bdirection\s*:\s*"?(\w+)"?')


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r'/\*.*?\*/', '', read_text(path), flags=re.S)
        stack = []
        for match in LIB_TOKEN.finditer(text):
            group, name, direction = match.groups()
            if group is not None:
                name = name.strip().strip('"')
                stack.append((group, name))
                if group == 'cell':
                    cells.setdefault(name, {})
            elif direction is not None:
                if len(stack) >= 3 and stack[-1][0] in ('pin', 'bus') and stack[-2][0] == 'cell':
                    cells[stack[-2][1]][stack[-1][1]] = direction
                elif len(stack) >= 4 and stack[-1][0] == 'pin' and stack[-2][0] == 'bus' and stack[-3][0] == 'cell':
                    cells[stack[-3][1]].setdefault(stack[-2][1], direction)
            else:
                if not stack:
                    raise Error(f'{path}: unbalanced braces in Liberty')
                stack.pop()
        if stack:
            raise Error(f'{path}: Liberty ends inside a group')
    return cells


# Verilog netlist as Yosys writes it: one flat module of cell instances
TOKEN = re.compile(r'\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bhd][0-9a-fA-FxzXZ_]+|\(\*.*?\*\)|/\*.*?\*/|//[^\n]*|\[\d+:\d+\]|[(){},;.:\[\]])', re.S)


def tokens(text):
    position = 0
    end = len(text)
    line = 1
    last = 0
    while True:
        while position < end and text[position].isspace():
            position += 1
        if position >= end:
            return
        match = TOKEN.match(text, position)
        if not match or match.start(1) != position:
            line += text.count('\n', last, position)
            raise Error(f'line {line}: cannot parse {text[position:position + 40]!r}')
        position = match.end()
        token = match.group(1)
        line += text.count('\n', last, match.start(1))
        last = match.start(1)
        if token.startswith(('(*', '/*', '//')):
            continue
        yield token, line


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = []          # (direction, range or None, name) in order
        self.port_dir = {}       # bit name -> input/output
        self.cells = {}          # instance -> (type, {pin: [nets]})
        self.order = []
        self.parse(read_text(path))

    def parse(self, text):
        stream = list(tokens(text))
        index = 0

        def take(expected=None):
            nonlocal index
            if index >= len(stream):
                raise Error(f'{self.path}: ends early')
            token, line = stream[index]
            if expected is not None and token != expected:
                raise Error(f'{self.path}:{line}: expected {expected!r}, found {token!r}')
            index += 1
            return token

        def peek():
            return stream[index][0] if index < len(stream) else None

        take('module')
        self.module = take()
        take('(')
        while peek() != ')':
            take()
        take(')')
        take(';')
        while True:
            token = take()
            if token == 'endmodule':
                break
            if token in ('input', 'output', 'wire', 'inout'):
                width = None
                if peek().startswith('[') and ':' in peek():
                    width = take()
                name = take()
                take(';')
                if token == 'inout':
                    raise Error(f'{self.path}: inout port {name} is not handled')
                if token in ('input', 'output'):
                    self.ports.append((token, width, name))
                    for bit in self.bits(width, name):
                        self.port_dir[bit] = token
                continue
            if token == 'assign':
                raise Error(f'{self.path}: assign statements are not handled')
            cell_type = token
            name = take()
            take('(')
            pins = {}
            while peek() != ')':
                take('.')
                pin = take()
                take('(')
                nets = []
                if peek() == '{':
                    take('{')
                    while peek() != '}':
                        nets.append(take())
                        if peek() == ',':
                            take(',')
                    take('}')
                elif peek() != ')':
                    nets.append(take())
                take(')')
                if peek() == ',':
                    take(',')
                pins[pin] = nets
            take(')')
            take(';')
            if name in self.cells:
                raise Error(f'{self.path}: instance {name} twice')
            self.cells[name] = (cell_type, pins)
            self.order.append(name)
        if index != len(stream):
            raise Error(f'{self.path}: text after endmodule')

    @staticmethod
    def bits(width, name):
        if width is None:
            return [name]
        high, low = (int(x) for x in width[1:-1].split(':'))
        step = -1 if high >= low else 1
        return [f'{name}[{i}]' for i in range(high, low + step, step)]

    def link(self, liberty):
        """Each net's driver (instance, pin, bit) and the direction of each pin."""
        self.drivers = {}
        for bit, direction in self.port_dir.items():
            if direction == 'input':
                self.drivers[bit] = ('port', None, None)
        for name in self.order:
            cell_type, pins = self.cells[name]
            if cell_type not in liberty:
                raise Error(f'{self.path}: no Liberty for {cell_type} ({name})')
            for pin, nets in pins.items():
                direction = liberty[cell_type].get(pin)
                if direction is None:
                    raise Error(f'{self.path}: {cell_type} has no pin {pin} ({name})')
                if direction == 'output':
                    for bit, net in enumerate(nets):
                        if re.match(r"\d+'", net):
                            raise Error(f'{self.path}: constant on output {name}/{pin}')
                        if net in self.drivers:
                            raise Error(f'{self.path}: net {net} has two drivers')
                        self.drivers[net] = (name, pin, bit)


SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeram|fakeregfile)')


def is_endpoint(cell_type):
    return bool(SEQUENTIAL.match(cell_type))


def escaped(name):
    return name if name.startswith('\\') else '\\' + name


def plain(name):
    return name[1:] if name.startswith('\\') else name


class Merge:
    def __init__(self, base, patched, changed, liberty):
        self.base = base
        self.patched = patched
        self.changed = changed
        self.liberty = liberty
        self.cells = []          # (type, name, {pin: [nets]})
        self.copied = {}         # (tag, instance) -> copied
        self.wires = set()
        self.counts = {'b': 0, 'c': 0}

    def owner(self, instance):
        return 'c' if plain(instance).startswith(self.changed) else 'b'

    def netlist(self, tag):
        return self.patched if tag == 'c' else self.base

    def name(self, tag, net):
        """A net of one netlist, named in the reference."""
        if re.match(r"\d+'", net):
            return net
        if net in self.patched.port_dir:
            return net
        renamed = '\\' + tag + '.' + plain(net)
        self.wires.add(renamed)
        return renamed

    def endpoint_output(self, instance, pin, bit):
        """The reference's net for an endpoint's output: the resynthesis's."""
        if instance not in self.patched.cells:
            raise Error(f'release 1.0 reads endpoint {instance}, which the resynthesis does not have')
        nets = self.patched.cells[instance][1].get(pin)
        if not nets or bit >= len(nets):
            raise Error(f'release 1.0 reads {instance}/{pin}, which the resynthesis leaves unconnected')
        return self.name('c', nets[bit])

    def emit(self, tag, net):
        """The reference's net carrying what net carries in netlist tag."""
        if re.match(r"\d+'", net):
            return net
        source = self.netlist(tag)
        driver = source.drivers.get(net)
        if driver is None:
            raise Error(f'{source.path}: net {net} has no driver')
        instance, pin, bit = driver
        if instance == 'port':
            if self.patched.port_dir.get(net) != 'input':
                raise Error(f'input port {net} of {source.path} is not an input of the resynthesis')
            return net
        cell_type, pins = source.cells[instance]
        if is_endpoint(cell_type):
            target = self.endpoint_output(instance, pin, bit)
            if tag == 'b':
                patched_type = self.patched.cells[instance][0]
                if patched_type != cell_type:
                    raise Error(f'{instance} is {cell_type} in release 1.0 and {patched_type} in the resynthesis')
            return target
        key = (tag, instance)
        if key not in self.copied:
            self.copied[key] = True
            new_pins = {}
            for cell_pin, nets in pins.items():
                if self.liberty[cell_type][cell_pin] == 'output':
                    new_pins[cell_pin] = [self.name(tag, n) for n in nets]
                else:
                    new_pins[cell_pin] = [self.emit(tag, n) for n in nets]
            self.cells.append((cell_type, '\\' + tag + '.' + plain(instance), new_pins))
            self.counts[tag] += 1
        return self.name(tag, net)

    def build(self):
        endpoints = [n for n in self.patched.order if is_endpoint(self.patched.cells[n][0])]
        owners = {'b': 0, 'c': 0}
        for instance in endpoints:
            tag = self.owner(instance)
            owners[tag] += 1
            patched_type, patched_pins = self.patched.cells[instance]
            if tag == 'b':
                if instance not in self.base.cells:
                    raise Error(f'unchanged endpoint {instance} is missing from release 1.0\'s synthesis')
                base_type, base_pins = self.base.cells[instance]
                if base_type != patched_type:
                    raise Error(f'{instance} is {base_type} in release 1.0 and {patched_type} in the resynthesis')
                if set(base_pins) != set(patched_pins):
                    raise Error(f'{instance} has other pins in release 1.0')
                source_pins = base_pins
            else:
                source_pins = patched_pins
            new_pins = {}
            for pin, nets in source_pins.items():
                if self.liberty[patched_type][pin] == 'output':
                    new_pins[pin] = [self.name('c', n) for n in patched_pins[pin]]
                else:
                    new_pins[pin] = [self.emit(tag, n) for n in nets]
            self.cells.append((patched_type, instance, new_pins))
        # output ports, from release 1.0's synthesis
        outputs = [bit for bit, d in self.patched.port_dir.items() if d == 'output']
        for bit in outputs:
            if self.base.port_dir.get(bit) != 'output':
                raise Error(f'output {bit} is not an output of release 1.0\'s synthesis')
            net = self.emit('b', bit)
            if net != bit:
                # driven straight from an endpoint whose resynthesised output net is another
                self.cells.append(('BUFx2_ASAP7_75t_R', '\\b.port_buffer.' + bit, {'A': [net], 'Y': [bit]}))
        return owners, len(outputs)

    def write(self, path, notice):
        with open(path, 'w') as out:
            out.write(f'// {notice}\n')
            names = [name for _, _, name in self.patched.ports]
            out.write(f'module {self.patched.module}({", ".join(names)});\n')
            for direction, width, name in self.patched.ports:
                out.write(f'  {direction} {width + " " if width else ""}{name};\n')
            for wire in sorted(self.wires):
                out.write(f'  wire {wire} ;\n')
            for cell_type, name, pins in self.cells:
                connections = []
                for pin, nets in pins.items():
                    parts = [n + ' ' if n.startswith('\\') else n for n in nets]
                    if len(nets) == 1:
                        connections.append(f'.{pin}({parts[0]})')
                    elif len(nets) == 0:
                        connections.append(f'.{pin}()')
                    else:
                        connections.append(f'.{pin}({{ {", ".join(parts)} }})')
                out.write(f'  {cell_type} {escaped(name)} ({", ".join(connections)});\n')
            out.write('endmodule\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--base', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--changed', required=True, help='instance prefix of the changed module, such as u_counters.')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--notice', default='generated file, written by scripts/equiv_reference.py, do not edit')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        liberty = read_liberty(args.liberty)
        base = Netlist(args.base)
        patched = Netlist(args.patched)
        if base.module != patched.module:
            raise Error(f'modules {base.module} and {patched.module} differ')
        base.link(liberty)
        patched.link(liberty)
        if 'BUFx2_ASAP7_75t_R' not in liberty:
            raise Error('no Liberty for BUFx2_ASAP7_75t_R')
        merge = Merge(base, patched, args.changed, liberty)
        owners, outputs = merge.build()
        if owners['c'] == 0:
            raise Error(f'no endpoint of the resynthesis starts with {args.changed}')
        merge.write(args.out, args.notice)
    except Error as error:
        print(f'equiv reference: ERROR: {error}')
        return 1
    print(f'equiv reference: {owners["c"]} endpoints from the resynthesis ({args.changed}*), '
          f'{owners["b"]} endpoints and {outputs} output bits from release 1.0\'s synthesis')
    print(f'equiv reference: {merge.counts["c"]} gates copied from the resynthesis, '
          f'{merge.counts["b"]} from release 1.0\'s synthesis, '
          f'{len(merge.cells)} cells in all')
    return 0


if __name__ == '__main__':
    sys.exit(main())
