"""Liberty functions, flat gate-level netlists and their bit-parallel simulation."""
import glob
import gzip
import os
import random
import re

# the library files of tools/synth.tcl, in its order
VTS = ("R", "L", "SL")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
MACROS = ("fakeram7_64x256.lib", "fakeram7_256x256.lib")


class EcoError(Exception):
    pass


def library_files(folder):
    files = []
    for vt in VTS:
        for group in GROUPS:
            found = sorted(glob.glob(f"{folder}/asap7sc7p5t_{group}_{vt}VT_SS_nldm_2*.lib*"))
            if not found:
                raise EcoError(f"no {group} {vt}VT SS library in {folder}")
            files.append(found[0])
        files.append(f"{folder}/asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib")
    files += [f"{folder}/{name}" for name in MACROS]
    for name in files:
        if not os.path.isfile(name):
            raise EcoError(f"library {name} is missing")
    return files


LIB_ITEM = re.compile(
    r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^)"]*?)"?\s*\)'
    r'|^\s*(direction|function|next_state|clocked_on|clock_gating_integrated_cell|clock|'
    r'clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin|clock_gate_clock_pin|state_function)'
    r'\s*:\s*"?([^;"]*?)"?\s*;', re.M)
FUNC_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[()!*+^&|']|[01])")


def to_python(expr):
    """A Liberty boolean expression as a Python one over ints; M is the all-ones mask."""
    out, prev_end = [], False
    for tok in FUNC_TOKEN.findall(expr):
        if tok == "'":
            raise EcoError(f"postfix negation is not handled: {expr!r}")
        starts = tok not in ")*+^&|"
        if prev_end and starts:
            out.append("&")
        out.append({"!": "~", "*": "&", "+": "|", "1": "M"}.get(tok, tok))
        prev_end = tok not in "(!*+^&|"
    return "(" + " ".join(out) + ") & M"


class Cell:
    def __init__(self, name):
        self.name = name
        self.dirs = {}
        self.funcs = {}
        self.kind = "comb"
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.gate = {}

    def inputs(self):
        return [p for p, d in self.dirs.items() if d == "input"]

    def outputs(self):
        return [p for p, d in self.dirs.items() if d == "output"]


def read_liberty(files):
    cells = {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt", errors="replace") as handle:
            text = handle.read()
        cell, pin, group = None, None, None
        for m in LIB_ITEM.finditer(text):
            head, arg, key, value = m.groups()
            if head == "cell":
                cell = cells.setdefault(arg, Cell(arg))
                pin, group = None, None
            elif cell is None:
                continue
            elif head in ("pin", "bus"):
                pin, group = arg, head
            elif head in ("ff", "latch", "statetable"):
                pin, group = None, head
                if head == "ff":
                    cell.kind = "ff"
                    cell.state = [s.strip() for s in arg.split(",")]
                elif head == "latch" and cell.kind == "comb":
                    cell.kind = "latch"
            elif key == "direction" and pin:
                cell.dirs[pin] = value
            elif key == "function" and pin:
                cell.funcs[pin] = value
            elif key == "next_state":
                cell.next_state = value
            elif key == "clocked_on":
                cell.clocked_on = value
            elif key == "clock_gating_integrated_cell":
                cell.kind = "icg"
            elif key.startswith("clock_gate_") and pin and value == "true":
                cell.gate[key[len("clock_gate_"):-len("_pin")]] = pin
    for cell in cells.values():
        if cell.kind == "comb" and not cell.funcs and cell.outputs():
            cell.kind = "macro"
        if not cell.dirs:
            cell.kind = "empty"
        if cell.kind == "comb" and not cell.inputs():
            cell.kind = "tie"
        cell.code = {p: compile(to_python(f), cell.name + "/" + p, "eval") for p, f in cell.funcs.items()
                     if cell.kind in ("comb", "tie", "ff")}
        if cell.kind == "ff":
            cell.ns_code = compile(to_python(cell.next_state), cell.name + "/next", "eval")
            probe = {p: 0 for p in cell.inputs()}
            probe["D"], probe["M"] = 1, 1
            # polarity: the state variable holds the complement of D (QN style)
            cell.inverted = eval(cell.ns_code, {}, probe) == 0
            if "D" not in cell.dirs:
                raise EcoError(f"flip-flop {cell.name} has no D pin")
    return cells


# ---------------------------------------------------------------------------
# netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,{}]")
DECL = re.compile(r"^\s*(input|output|inout|wire)\b(.*)$", re.S)
INST = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
SIMPLE = re.compile(r"^[A-Za-z_][\w$]*$")


def const_bits(tok):
    width, _, rest = tok.partition("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    width = int(width) if width else 32
    return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]


class Inst:
    __slots__ = ("name", "master", "pins", "span", "order")

    def __init__(self, name, master, pins, span, order):
        self.name, self.master, self.pins, self.span, self.order = name, master, pins, span, order


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.buses = {}
        self.raw = {}
        self.insts = {}
        self.empty = 0
        self.parse()
        self.connect()

    def name_of(self, tok):
        if tok.startswith("\\"):
            name = tok[1:]
            self.raw.setdefault(name, tok + " ")
            return name
        return tok

    def parse(self):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda m: re.sub(r"[^\n]", " ", m.group(0)), self.text, flags=re.S)
        start = re.search(r"\bmodule\b", text).start()
        head_end = text.find(";", start)
        self.module_span = (start, head_end + 1)
        pos = head_end + 1
        order = 0
        for m in re.finditer(r";", text[pos:]):
            end = head_end + 1 + m.start() + 1
            stmt = text[pos:end - 1]
            s = stmt.lstrip()
            first = s.split(None, 1)[0] if s else ""
            if first in ("input", "output", "inout", "wire"):
                self.declare(first, s[len(first):])
            elif first == "assign":
                raise EcoError(f"{self.path}: assign statements are not handled")
            elif first and first != "endmodule":
                self.instance(stmt, (pos, end), order)
                order += 1
            pos = end
        self.end_span = text.rfind("endmodule")

    def declare(self, kind, rest):
        toks = TOKEN.findall(rest)
        rng = None
        for tok in toks:
            if tok.startswith("["):
                a, _, b = tok[1:-1].partition(":")
                rng = (int(a), int(b or a))
            elif tok == ",":
                continue
            else:
                name = self.name_of(tok)
                if rng:
                    self.buses[name] = rng
                if kind != "wire":
                    self.ports[name] = kind
        return

    def bits(self, name):
        if name in self.buses:
            a, b = self.buses[name]
            step = -1 if a >= b else 1
            return [f"{name}[{i}]" for i in range(a, b + step, step)]
        return [name]

    def port_bits(self):
        out = {}
        for name, kind in self.ports.items():
            for bit in self.bits(name):
                out[bit] = kind
        return out

    def instance(self, stmt, span, order):
        m = INST.match(stmt)
        if not m:
            raise EcoError(f"{self.path}: cannot read statement {stmt.strip()[:80]!r}")
        master, name, body = m.group(1), self.name_of(m.group(2)), m.group(3)
        toks = TOKEN.findall(body)
        if master not in self.cells:
            if toks:
                raise EcoError(f"{self.path}: cell {master} of {name} is in no library")
            # fill and tap cells: no pins, no model
            self.empty += 1
            return
        pins, i = {}, 0
        while i < len(toks):
            if toks[i] != ".":
                raise EcoError(f"{self.path}: {name}: unexpected {toks[i]!r}")
            pin = toks[i + 1]
            assert toks[i + 2] == "("
            i += 3
            nets, depth = [], 0
            while True:
                tok = toks[i]
                i += 1
                if tok == "(":
                    depth += 1
                elif tok == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif tok in ("{", "}", ","):
                    continue
                elif "'" in tok:
                    nets.extend(const_bits(tok))
                elif toks[i].startswith("["):
                    nets.append(self.name_of(tok) + toks[i].replace(" ", ""))
                    i += 1
                else:
                    nets.extend(self.bits(self.name_of(tok)))
            if i < len(toks) and toks[i] == ",":
                i += 1
            pins[pin] = nets
        self.insts[name] = Inst(name, master, pins, span, order)

    def connect(self):
        self.driver = {}
        self.loads = {}
        for bit, kind in self.port_bits().items():
            if kind == "input":
                self.driver[bit] = ("@port", bit)
            else:
                self.loads.setdefault(bit, []).append(("@port", bit))
        for inst in self.insts.values():
            cell = self.cells[inst.master]
            for pin, nets in inst.pins.items():
                d = cell.dirs.get(pin)
                if d is None:
                    raise EcoError(f"{self.path}: {inst.name}: {inst.master} has no pin {pin}")
                for k, net in enumerate(nets):
                    key = pin if len(nets) == 1 else (pin, k)
                    if d == "output":
                        if net in self.driver and not net.startswith("1'b"):
                            raise EcoError(f"{self.path}: net {net} has two drivers")
                        self.driver[net] = (inst.name, key)
                    else:
                        self.loads.setdefault(net, []).append((inst.name, key))

    def kind(self, inst):
        return self.cells[self.insts[inst].master].kind


def base_name(inst):
    return inst.split("$", 1)[0]


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


# ---------------------------------------------------------------------------
# simulation

BLOCK = 1024
RECIPES = ("h", "h", "a3", "o3", "a2", "o2", "a5", "o5")


class Leaves:
    """Random leaf values, the same for every netlist that names the same leaf."""

    def __init__(self, seed=1):
        self.rnd = random.Random(seed)
        self.values = {}
        self.width = BLOCK * len(RECIPES)
        self.mask = (1 << self.width) - 1

    def block(self, recipe):
        g = lambda: self.rnd.getrandbits(BLOCK)
        if recipe == "h":
            return g()
        n = int(recipe[1:])
        v = g()
        for _ in range(n - 1):
            v = (v & g()) if recipe[0] == "a" else (v | g())
        return v

    def get(self, key):
        v = self.values.get(key)
        if v is None:
            v = 0
            for r in RECIPES:
                v = (v << BLOCK) | self.block(r)
            self.values[key] = v
        return v


class Joined:
    """Several sets of leaf values side by side, as one wider set."""

    def __init__(self, parts):
        self.parts = parts
        self.width = sum(p.width for p in parts)
        self.mask = (1 << self.width) - 1
        self.values = {}

    def get(self, key):
        v = self.values.get(key)
        if v is None:
            v = 0
            for p in self.parts:
                v = (v << p.width) | p.get(key)
            self.values[key] = v
        return v


class Sim:
    """Values of every net of a netlist; flip-flop states, input ports and macro outputs are leaves."""

    def __init__(self, nl, leaves, constants):
        self.nl = nl
        self.leaves = leaves
        self.mask = leaves.mask
        self.constants = constants
        self.value = {"1'b0": 0, "1'b1": leaves.mask}
        self.leaf = {}
        self.run()

    def leaf_key(self, net):
        src = self.nl.driver.get(net)
        if src is None:
            return ("undriven", net)
        inst, pin = src
        if inst == "@port":
            return ("port", net)
        kind = self.nl.kind(inst)
        if kind == "ff":
            return ("reg", base_name(inst))
        if kind == "macro":
            return ("macro", inst, pin)
        if kind == "icg":
            return ("gclk", inst)
        return None

    def run(self):
        nl, M = self.nl, self.mask
        value = self.value
        for net, src in nl.driver.items():
            key = self.leaf_key(net)
            if key is None:
                continue
            if key[0] == "port" and net in self.constants:
                value[net] = M if self.constants[net] else 0
                continue
            self.leaf[net] = key
            v = self.leaves.get(key)
            if key[0] == "reg":
                inst, pin = src
                cell = nl.cells[nl.insts[inst].master]
                state = (~v & M) if cell.inverted else v
                env = {cell.state[0]: state, cell.state[1]: ~state & M, "M": M}
                v = eval(cell.code[pin], {}, env)
            value[net] = v
        for net, loads in nl.loads.items():
            if net not in nl.driver and net not in value:
                value[net] = self.leaves.get(("undriven", net))
                self.leaf[net] = ("undriven", net)
        # combinational cells in topological order
        pending = {}
        ready = []
        comb = [i for i in nl.insts.values() if nl.cells[i.master].kind in ("comb", "tie")]
        waiting = {}
        for inst in comb:
            cell = nl.cells[inst.master]
            ins = [inst.pins[p][0] for p in cell.inputs() if p in inst.pins]
            missing = [n for n in ins if n not in value]
            pending[inst.name] = len(missing)
            for n in missing:
                waiting.setdefault(n, []).append(inst.name)
            if not missing:
                ready.append(inst.name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            inst = nl.insts[name]
            cell = nl.cells[inst.master]
            env = {p: value[inst.pins[p][0]] for p in cell.inputs() if p in inst.pins}
            for p in cell.inputs():
                if p not in env:
                    raise EcoError(f"{nl.path}: {name}: input {p} is unconnected")
            env["M"] = M
            for pin, code in cell.code.items():
                if pin in inst.pins:
                    out = inst.pins[pin][0]
                    value[out] = eval(code, {}, env)
                    for w in waiting.pop(out, ()):
                        pending[w] -= 1
                        if pending[w] == 0:
                            ready.append(w)
        if done != len(comb):
            raise EcoError(f"{nl.path}: {len(comb) - done} cells in a combinational loop or undriven")

    def next_value(self, inst_name):
        """The value that a flip-flop takes at its clock edge, as D would give it."""
        inst = self.nl.insts[inst_name]
        cell = self.nl.cells[inst.master]
        env = {p: self.value[inst.pins[p][0]] for p in cell.inputs() if p in inst.pins}
        env["M"] = self.mask
        v = eval(cell.ns_code, {}, env)
        return (~v & self.mask) if cell.inverted else v
