"""Pin directions and boolean functions of the kit's cells, from Liberty."""

import re

TOKEN = re.compile(r'"[^"]*"|[A-Za-z_][A-Za-z0-9_.\[\]]*|[{}();:]|\S')


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.buses = {}


def _strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return text.replace('\\\n', ' ')


def read_liberty(path, cells=None):
    """Return {cell name: Cell}. With cells given, only those are kept."""
    text = _strip_comments(open(path).read())
    result = {}
    stack = []
    tokens = TOKEN.findall(text)
    position = 0
    pending = []
    while position < len(tokens):
        token = tokens[position]
        if token == '{':
            group = pending[0] if pending else ''
            argument = pending[2].strip('"') if len(pending) > 2 and pending[1] == '(' else ''
            stack.append((group, argument))
            if group == 'cell':
                current = Cell(argument) if cells is None or argument in cells else None
                if current is not None:
                    result[argument] = current
            pending = []
        elif token == '}':
            stack.pop()
            pending = []
        elif token == ';':
            if len(pending) >= 3 and pending[1] == ':' and len(stack) >= 2:
                _attribute(stack, result, pending[0], pending[2].strip('"'))
            pending = []
        else:
            pending.append(token)
        position += 1
    return result


def _attribute(stack, result, name, value):
    cell_name = next((argument for group, argument in stack if group == 'cell'), None)
    if cell_name not in result:
        return
    cell = result[cell_name]
    if any(group == 'test_cell' for group, _ in stack):
        return
    group, argument = stack[-1]
    if group == 'pin' and len(stack) >= 2 and stack[-2][0] == 'bus':
        return
    if group not in ('pin', 'bus'):
        return
    if name == 'direction':
        if value == 'input':
            cell.inputs.append(argument)
        elif value == 'output':
            cell.outputs.append(argument)
        if group == 'bus':
            cell.buses[argument] = value
    elif name == 'function':
        cell.functions[argument] = value


# Function strings: ! and ' negate, * & and juxtaposition are AND, + | OR, ^ XOR
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]")


def parse_function(text):
    """Return an expression tree of tuples: ('var', name), ('const', v), (op, args...)."""
    tokens = FUNCTION_TOKEN.findall(text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise LibertyError('cannot parse function "%s"' % text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ('or',) + tuple(terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == '^':
            take()
            terms.append(parse_and())
        tree = terms[0]
        for term in terms[1:]:
            tree = ('xor', tree, term)
        return tree

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ('and',) + tuple(terms)

    def parse_unary():
        if peek() == '!':
            take()
            return ('not', parse_unary())
        tree = parse_atom()
        while peek() == "'":
            take()
            tree = ('not', tree)
        return tree

    def parse_atom():
        token = take()
        if token == '(':
            tree = parse_or()
            if take() != ')':
                raise LibertyError('unbalanced function "%s"' % text)
            return tree
        if token in ('0', '1'):
            return ('const', int(token))
        if token is None or not re.match(r'[A-Za-z_]', token):
            raise LibertyError('unexpected "%s" in function "%s"' % (token, text))
        return ('var', token)

    tree = parse_or()
    if peek() is not None:
        raise LibertyError('trailing tokens in function "%s"' % text)
    return tree


X = 2


def evaluate(tree, values):
    """Value of a function tree for 0, 1 or X (2) at each input."""
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        value = evaluate(tree[1], values)
        return X if value == X else 1 - value
    results = [evaluate(argument, values) for argument in tree[1:]]
    if kind == 'and':
        return 0 if 0 in results else X if X in results else 1
    if kind == 'or':
        return 1 if 1 in results else X if X in results else 0
    if kind == 'xor':
        return X if X in results else results[0] ^ results[1]
    raise LibertyError('unknown operator %s' % kind)
