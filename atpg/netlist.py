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
        self.black_boxes = {}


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
    return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]


class _Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0
        self.widths = {}

    def peek(self):
        return self.tokens[self.position]

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, value):
        if self.tokens[self.position] != value:
            raise NetlistError('expected "%s" near token %d ("%s")' % (value, self.position, self.peek()))
        self.position += 1

    def bus_range(self):
        self.expect('[')
        high = int(self.take())
        self.expect(':')
        low = int(self.take())
        self.expect(']')
        return high, low

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
        return [name]

    def expression(self):
        token = self.take()
        if token == '{':
            result = []
            while True:
                result.extend(self.expression())
                if self.take() == '}':
                    return result
        if re.match(r"\d*'", token):
            return _constant(token)
        if self.peek() == '[':
            self.take()
            index = int(self.take())
            if self.peek() == ':':
                self.take()
                low = int(self.take())
                self.expect(']')
                step = -1 if index >= low else 1
                return ['%s[%d]' % (token, bit) for bit in range(index, low + step, step)]
            self.expect(']')
            return ['%s[%d]' % (token, index)]
        return self.bits(token)

    def module(self):
        self.widths = {}
        netlist = Netlist(self.take())
        while self.take() != ';':
            pass
        while True:
            token = self.take()
            if token == 'endmodule':
                return netlist
            if token in ('input', 'output', 'inout', 'wire'):
                self.declaration(netlist, token)
            elif token == 'assign':
                left = self.expression()
                self.expect('=')
                right = self.expression()
                self.expect(';')
                if len(left) != len(right):
                    raise NetlistError('assign of unequal widths near %s' % left[0])
                netlist.assigns.extend(zip(left, right))
            else:
                netlist.instances.append(self.instance(token))

    def declaration(self, netlist, kind):
        span = self.bus_range() if self.peek() == '[' else None
        names = []
        while True:
            names.append(self.take())
            if self.take() == ';':
                break
        for name in names:
            if span:
                self.widths[name] = span
            if kind == 'input':
                netlist.inputs.extend(self.bits(name))
            elif kind == 'output':
                netlist.outputs.extend(self.bits(name))
            elif kind == 'inout':
                raise NetlistError('inout port %s is not supported' % name)

    def instance(self, cell):
        instance = Instance(self.take(), cell)
        self.expect('(')
        while self.peek() != ')':
            self.expect('.')
            pin = self.take()
            self.expect('(')
            connection = self.expression() if self.peek() != ')' else []
            self.expect(')')
            if len(connection) == 1:
                instance.pins[pin] = connection[0]
            else:
                for offset, net in enumerate(connection):
                    instance.pins['%s[%d]' % (pin, len(connection) - 1 - offset)] = net
            if self.peek() == ',':
                self.take()
        self.expect(')')
        self.expect(';')
        return instance


def read_verilog(path):
    """Read a flat netlist. Nets are strings; constants are 1'b0 and 1'b1. Modules of the file
    without instances are black boxes (test macros), known by their port directions."""
    parser = _Parser(list(_tokens(open(path).read())))
    modules = []
    while parser.position < len(parser.tokens):
        if parser.take() == 'module':
            modules.append(parser.module())
    used = {instance.cell for module in modules for instance in module.instances}
    tops = [module for module in modules if module.name not in used and module.instances]
    if len(tops) != 1:
        raise NetlistError('expected one top module in %s, found %d' % (path, len(tops)))
    top = tops[0]
    top.black_boxes = {module.name: module for module in modules if not module.instances}
    return top
