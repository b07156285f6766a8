import glob
import gzip
import os
import re

TOKEN = re.compile(
    r'(?P<open>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'
    r'|(?P<complex>[A-Za-z_]\w*)\s*\((?P<cargs>[^)]*)\)\s*;'
)
COMMENT = re.compile(r'/\*.*?\*/', re.S)

# attributes kept from the groups below a cell
CELL_KEYS = {'clock_gating_integrated_cell', 'dont_use'}
PIN_KEYS = {'direction', 'function', 'state_function', 'internal_node', 'clock',
            'clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin',
            'clock_gate_out_pin'}
STATE_KEYS = {'clocked_on', 'next_state', 'clear', 'preset', 'data_in', 'enable',
              'clear_preset_var1', 'clear_preset_var2'}


class LibertyError(Exception):
    pass


def _unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        text = text[1:-1]
    return text.strip()


def _read_text(path):
    if path.endswith('.gz'):
        with gzip.open(path, 'rt', errors='replace') as handle:
            return handle.read()
    with open(path, errors='replace') as handle:
        return handle.read()


def read_liberty(path, cells=None):
    """Returns {cell: {'attrs', 'pins', 'ff', 'latch', 'statetable', 'library'}}.

    pins maps a pin name to its attributes; a bus adds 'bus' with its width when the
    Liberty gives it through a bus_type."""
    text = COMMENT.sub(' ', _read_text(path)).replace('\\\n', ' ')
    result = {}
    bus_widths = {}
    stack = []
    type_name = None
    type_attrs = {}
    cell = None
    for match in TOKEN.finditer(text):
        if match.group('open'):
            kind = match.group('open')
            args = [_unquote(arg) for arg in match.group('args').split(',')]
            stack.append(kind)
            depth = len(stack)
            if kind == 'type' and depth == 2:
                type_name = args[0]
                type_attrs = {}
            elif kind == 'cell' and depth == 2:
                name = args[0]
                if cells is None or name in cells:
                    cell = {'attrs': {}, 'pins': {}, 'ff': None, 'latch': None,
                            'statetable': None, 'library': path}
                    result[name] = cell
                else:
                    cell = None
                current = None
            elif cell is not None and kind in ('pin', 'bus') and depth == 3:
                current = {'kind': kind}
                for pin_name in args:
                    cell['pins'][pin_name] = current
            elif cell is not None and kind == 'pin' and depth == 4:
                # a bit of a bus: attributes stay with the bus
                pass
            elif cell is not None and kind in ('ff', 'latch') and depth == 3:
                current = {'vars': args}
                cell[kind] = current
            elif cell is not None and kind == 'statetable' and depth == 3:
                current = {'inputs': args[0].split(), 'states': args[1].split() if len(args) > 1 else []}
                cell['statetable'] = current
            continue
        if match.group('close'):
            if not stack:
                raise LibertyError(f'{path}: unbalanced braces')
            kind = stack.pop()
            depth = len(stack) + 1
            if kind == 'type' and depth == 2 and type_name:
                width = type_attrs.get('bit_width')
                if width:
                    bus_widths[type_name] = int(width)
                type_name = None
            elif kind == 'cell' and depth == 2:
                cell = None
            continue
        if match.group('attr'):
            key = match.group('attr')
            value = _unquote(match.group('value'))
            depth = len(stack)
            if depth == 2 and type_name is not None and stack[-1] == 'type':
                type_attrs[key] = value
            elif cell is None:
                continue
            elif depth == 2 and key in CELL_KEYS:
                cell['attrs'][key] = value
            elif depth == 3 and stack[-1] in ('pin', 'bus'):
                if key in PIN_KEYS or key == 'bus_type':
                    current[key] = value
            elif depth == 3 and stack[-1] in ('ff', 'latch'):
                if key in STATE_KEYS:
                    current[key] = value
            elif depth == 3 and stack[-1] == 'statetable' and key == 'table':
                current['table'] = value
    if stack:
        raise LibertyError(f'{path}: {len(stack)} groups left open')
    for cell in result.values():
        for pin in cell['pins'].values():
            if pin.get('kind') == 'bus':
                width = bus_widths.get(pin.get('bus_type'))
                if width is None:
                    raise LibertyError(f'{path}: bus without a known bus_type width')
                pin['bus'] = width
    return result


def kit_liberty_files(platform, corner):
    """The kit's standard-cell Liberty of one corner, every threshold voltage."""
    files = []
    for vt in ('R', 'L', 'SL'):
        for group in ('AO', 'INVBUF', 'OA', 'SIMPLE'):
            found = sorted(glob.glob(os.path.join(
                platform, 'lib', 'NLDM', f'asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_2*.lib*')))
            if not found:
                raise LibertyError(f'no {group} {vt}VT {corner} Liberty under {platform}')
            files.append(found[0])
        seq = os.path.join(platform, 'lib', 'NLDM', f'asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib')
        if not os.path.exists(seq):
            raise LibertyError(f'missing {seq}')
        files.append(seq)
    return files


def read_cells(files, cells=None):
    library = {}
    for path in files:
        library.update(read_liberty(path, cells))
    return library


# function strings
FUNCTION_TOKEN = re.compile(r'\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))')


class FunctionParser:
    """Liberty function syntax: ! and ' invert, * & and a space AND, + | OR, ^ XOR."""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for name, const, op in FUNCTION_TOKEN.findall(text):
            if name:
                self.tokens.append(('id', name))
            elif const:
                self.tokens.append(('const', const))
            elif op.strip():
                self.tokens.append(('op', op))
        self.pos = 0

    def peek(self):
        return self.tokens[self.pos] if self.pos < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.pos += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.pos != len(self.tokens):
            raise LibertyError(f'cannot parse function "{self.text}"')
        return tree

    def parse_or(self):
        tree = self.parse_xor()
        while self.peek() in (('op', '+'), ('op', '|')):
            self.take()
            tree = ('or', tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_and()
        while self.peek() == ('op', '^'):
            self.take()
            tree = ('xor', tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_unary()
        while True:
            kind, value = self.peek()
            if (kind, value) in (('op', '*'), ('op', '&')):
                self.take()
                tree = ('and', tree, self.parse_unary())
            elif kind in ('id', 'const') or (kind, value) in (('op', '('), ('op', '!')):
                tree = ('and', tree, self.parse_unary())
            else:
                return tree

    def parse_unary(self):
        if self.peek() == ('op', '!'):
            self.take()
            tree = ('not', self.parse_unary())
        else:
            tree = self.parse_primary()
        while self.peek() == ('op', "'"):
            self.take()
            tree = ('not', tree)
        return tree

    def parse_primary(self):
        kind, value = self.take()
        if kind == 'id':
            return ('id', value)
        if kind == 'const':
            return ('const', value)
        if (kind, value) == ('op', '('):
            tree = self.parse_or()
            if self.take() != ('op', ')'):
                raise LibertyError(f'unbalanced parentheses in "{self.text}"')
            return tree
        raise LibertyError(f'cannot parse function "{self.text}"')


def parse_function(text):
    return FunctionParser(text).parse()


def function_inputs(tree):
    if tree[0] == 'id':
        return {tree[1]}
    if tree[0] == 'const':
        return set()
    names = set()
    for child in tree[1:]:
        names |= function_inputs(child)
    return names


def to_verilog(tree):
    kind = tree[0]
    if kind == 'id':
        return tree[1]
    if kind == 'const':
        return "1'b" + tree[1]
    if kind == 'not':
        return '~' + to_verilog(tree[1])
    symbol = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({to_verilog(tree[1])} {symbol} {to_verilog(tree[2])})'


def buffer_polarity(cell):
    """+1 for a buffer, -1 for an inverter, None for any other cell."""
    if cell['ff'] or cell['latch'] or cell['statetable']:
        return None
    inputs = [name for name, pin in cell['pins'].items() if pin.get('direction') == 'input']
    outputs = [name for name, pin in cell['pins'].items() if pin.get('direction') == 'output']
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell['pins'][outputs[0]].get('function')
    if not function:
        return None
    tree = parse_function(function)
    if tree == ('id', inputs[0]):
        return 1
    if tree == ('not', ('id', inputs[0])):
        return -1
    return None
