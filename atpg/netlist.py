"""Flat structural Verilog: ports, instances and their pin connections."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ('name', 'cell', 'pins')

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []


def _tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith('\\') else token


def _constant(token):
    match = re.match(r"(\d*)'([bBhHdD])([0-9a-fA-F_]+)$", token)
    if not match:
        raise NetlistError('unsupported constant %s' % token)
    width = int(match.group(1) or 32)
    value = int(match.group(3).replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[match.group(2).lower()])
    return ['1\'b%d' % ((value >> bit) & 1) for bit in reversed(range(width))]


def read_verilog(path):
    """Read the first module of a flat netlist. Nets are strings; constants are 1'b0 and 1'b1."""
    tokens = list(_tokens(open(path).read()))
    position = 0
    widths = {}

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError('expected "%s" near token %d ("%s")' % (value, position, tokens[position]))
        position += 1

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def bus_range():
        expect('[')
        high = int(take())
        expect(':')
        low = int(take())
        expect(']')
        return high, low

    def bits(name):
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
        return [name]

    def expression():
        token = tokens[position]
        if token == '{':
            take()
            result = []
            while True:
                result.extend(expression())
                if take() == '}':
                    return result
        take()
        if re.match(r"\d*'", token):
            return _constant(token)
        if tokens[position] == '[':
            take()
            index = int(take())
            if tokens[position] == ':':
                take()
                low = int(take())
                expect(']')
                step = -1 if index >= low else 1
                return ['%s[%d]' % (token, bit) for bit in range(index, low + step, step)]
            expect(']')
            return ['%s[%d]' % (token, index)]
        return bits(token)

    while tokens[position] != 'module':
        position += 1
    take()
    netlist = Netlist(take())
    while take() != ';':
        pass
    while True:
        token = take()
        if token == 'endmodule':
            break
        if token in ('input', 'output', 'inout', 'wire'):
            span = bus_range() if tokens[position] == '[' else None
            names = []
            while True:
                names.append(take())
                if take() == ';':
                    break
            for name in names:
                if span:
                    widths[name] = span
                if token == 'input':
                    netlist.inputs.extend(bits(name))
                elif token == 'output':
                    netlist.outputs.extend(bits(name))
                elif token == 'inout':
                    raise NetlistError('inout port %s is not supported' % name)
        elif token == 'assign':
            left = expression()
            expect('=')
            right = expression()
            expect(';')
            if len(left) != len(right):
                raise NetlistError('assign of unequal widths near %s' % left[0])
            netlist.assigns.extend(zip(left, right))
        else:
            instance = Instance(take(), token)
            expect('(')
            while tokens[position] != ')':
                expect('.')
                pin = take()
                expect('(')
                connection = expression() if tokens[position] != ')' else []
                expect(')')
                if len(connection) == 1:
                    instance.pins[pin] = connection[0]
                else:
                    for offset, net in enumerate(connection):
                        instance.pins['%s[%d]' % (pin, len(connection) - 1 - offset)] = net
                if tokens[position] == ',':
                    take()
            expect(')')
            expect(';')
            netlist.instances.append(instance)
    return netlist
