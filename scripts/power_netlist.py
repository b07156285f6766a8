import re

TOKEN = re.compile(r"\s*(?:(\\\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_$][\w$]*)|(\d+)|(.))", re.S)
COMMENTS = re.compile(r'//[^\n]*|/\*.*?\*/', re.S)
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'supply0', 'supply1', 'tri'}


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}          # name -> direction
        self.instances = {}      # name -> (cell, {pin: [bits]})
        self.assigns = []        # (lhs bits, rhs bits)


def _tokens(text):
    out = []
    for escaped, const, name, number, other in TOKEN.findall(COMMENTS.sub(' ', text)):
        if escaped:
            out.append(('id', escaped[1:]))
        elif const:
            out.append(('const', const))
        elif name:
            out.append(('id', name))
        elif number:
            out.append(('num', number))
        elif other.strip():
            out.append(('op', other))
    return out


class _Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.pos = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.pos + ahead
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expect=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f'{self.path}: unexpected end of file')
        if expect is not None and token[1] != expect:
            raise NetlistError(f'{self.path}: expected "{expect}", found "{token[1]}" at token {self.pos}')
        self.pos += 1
        return token

    def skip_to(self, text):
        while self.take()[1] != text:
            pass

    def range(self):
        if self.peek()[1] != '[':
            return None
        self.take('[')
        high = int(self.take()[1])
        self.take(':')
        low = int(self.take()[1])
        self.take(']')
        return high, low

    def expression(self, widths):
        """Bits of a connection, most significant first; None for a constant bit."""
        kind, value = self.peek()
        if value == '{':
            self.take('{')
            bits = []
            while True:
                bits.extend(self.expression(widths))
                if self.peek()[1] == ',':
                    self.take(',')
                    continue
                self.take('}')
                return bits
        if kind == 'const':
            self.take()
            size = int(value.split("'")[0])
            return [None] * size
        if kind == 'num':
            self.take()
            return [None]
        if kind == 'id':
            self.take()
            if self.peek()[1] == '[':
                self.take('[')
                high = int(self.take()[1])
                if self.peek()[1] == ':':
                    self.take(':')
                    low = int(self.take()[1])
                    self.take(']')
                    step = -1 if high >= low else 1
                    return [f'{value}[{bit}]' for bit in range(high, low + step, step)]
                self.take(']')
                return [f'{value}[{high}]']
            if value in widths:
                high, low = widths[value]
                step = -1 if high >= low else 1
                return [f'{value}[{bit}]' for bit in range(high, low + step, step)]
            return [value]
        raise NetlistError(f'{self.path}: cannot read a connection at "{value}"')


def read_netlist(path, top=None):
    with open(path, errors='replace') as handle:
        parser = _Parser(_tokens(handle.read()), path)
    netlist = None
    widths = {}
    while parser.peek()[0] is not None:
        kind, value = parser.take()
        if value == 'module':
            name = parser.take()[1]
            parser.skip_to(';')
            current = Netlist()
            current.module = name
            widths = {}
            if netlist is None and (top is None or name == top):
                netlist = current
            elif top is None:
                raise NetlistError(f'{path}: more than one module; name the top')
            continue
        if value == 'endmodule':
            continue
        if value in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri'):
            bits = parser.range()
            while True:
                name = parser.take()[1]
                if bits:
                    widths[name] = bits
                if value in ('input', 'output', 'inout'):
                    current.ports[name] = value
                if parser.peek()[1] == ',':
                    parser.take(',')
                    continue
                parser.take(';')
                break
            continue
        if value == 'assign':
            lhs = parser.expression(widths)
            parser.take('=')
            rhs = parser.expression(widths)
            parser.take(';')
            if len(lhs) != len(rhs):
                raise NetlistError(f'{path}: assign of unequal widths')
            current.assigns.append((lhs, rhs))
            continue
        if kind == 'id':
            cell = value
            instance = parser.take()[1]
            parser.take('(')
            pins = {}
            while parser.peek()[1] == '.':
                parser.take('.')
                pin = parser.take()[1]
                parser.take('(')
                if parser.peek()[1] == ')':
                    pins[pin] = []
                else:
                    pins[pin] = parser.expression(widths)
                parser.take(')')
                if parser.peek()[1] == ',':
                    parser.take(',')
            parser.take(')')
            parser.take(';')
            current.instances[instance] = (cell, pins)
            continue
        raise NetlistError(f'{path}: unexpected "{value}" at token {parser.pos}')
    if netlist is None:
        raise NetlistError(f'{path}: no module{" " + top if top else ""}')
    if not netlist.instances:
        raise NetlistError(f'{path}: module {netlist.module} has no instances')
    return netlist


def used_cells(path):
    """Cells instantiated in a netlist, each with whether any of its instances has a connection."""
    with open(path, errors='replace') as handle:
        text = handle.read()
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?', re.M)
    cells = {}
    for match in pattern.finditer(text):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        cells[cell] = cells.get(cell, False) or match.group(3) is None
    if not cells:
        raise NetlistError(f'{path}: no instances found')
    return cells
