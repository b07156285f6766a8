"""Derives a functional ECO of the release layout netlist from a resynthesised netlist.

python3 eco/derive.py --layout L.v --synth-release S0.v --synth-new S1.v --liberty-dir DIR \
    --scope u_ring,u_deg,top -o change.json --netlist-out eco.v --report derive.rpt

Leaves (flip-flop states by register base name, input ports, macro outputs) get the same random
values in every netlist; every net gets a bit-parallel signature. In the scope, each register and
clock gate of the new netlist is compared with the layout's by next state (under its enable) and
enable; a difference is repaired by reusing layout nets of equal signature and copying the new
netlist's gates where none exists. The result is checked by simulating the patched netlist against
the new one on fresh values. Exit 0 when the derived change passes that check, 1 when not, 2 on
bad input.
"""
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import EcoError, Joined, Leaves, Netlist, Sim, base_name, library_files, read_liberty, unit_of  # noqa: E402

sys.setrecursionlimit(20000)


# ---------------------------------------------------------------------------
# structure shared by both netlists

class View:
    """A netlist with its simulation, registers, clock gates and clock trees."""

    def __init__(self, nl, sim, synth_names=None):
        self.nl, self.sim = nl, sim
        self.cells = nl.cells
        self.regs, self.icgs = {}, {}
        for inst in nl.insts.values():
            kind = self.cells[inst.master].kind
            if kind == "ff":
                base = base_name(inst.name)
                if base in self.regs:
                    raise EcoError(f"{nl.path}: two registers named {base}")
                self.regs[base] = inst.name
            elif kind == "icg":
                self.icgs[inst.name] = inst.name
            elif kind == "latch":
                raise EcoError(f"{nl.path}: latch {inst.name} is not handled")
        self.synth_names = synth_names
        self.clock_nets = set()
        self.trace_cache = {}
        for inst in list(self.regs.values()) + list(self.icgs.values()):
            self.clock_of(inst)

    def cell(self, inst):
        return self.cells[self.nl.insts[inst].master]

    def net(self, inst, pin):
        return self.nl.insts[inst].pins[pin][0]

    def transparent(self, inst):
        """A buffer or inverter: one input, one output."""
        cell = self.cell(inst)
        return cell.kind == "comb" and len(cell.inputs()) == 1 and len(cell.outputs()) == 1

    def inserted(self, inst):
        return self.synth_names is not None and inst not in self.synth_names

    def clock_pin(self, inst):
        cell = self.cell(inst)
        if cell.kind == "icg":
            return cell.gate["clock"]
        return "CLK"

    def clock_of(self, inst):
        """(root port, clock gates from the nearest) of a register or clock gate."""
        if inst in self.trace_cache:
            return self.trace_cache[inst]
        net = self.net(inst, self.clock_pin(inst))
        gates = []
        root = None
        while True:
            self.clock_nets.add(net)
            src = self.nl.driver.get(net)
            if src is None:
                raise EcoError(f"{self.nl.path}: clock of {inst} is undriven")
            d, pin = src
            if d == "@port":
                root = net
                break
            if self.cell(d).kind == "icg":
                gates.append(d)
                net = self.net(d, self.cell(d).gate["clock"])
            elif self.transparent(d):
                net = self.net(d, self.cell(d).inputs()[0])
            else:
                raise EcoError(f"{self.nl.path}: clock of {inst} passes through {d}")
        self.trace_cache[inst] = (root, gates)
        return root, gates

    def enable(self, inst):
        """Signature of the enable that the clock gates of a register or gate put on its clock."""
        v = self.sim.mask
        for g in self.clock_of(inst)[1]:
            cell = self.cell(g)
            e = self.sim.value[self.net(g, cell.gate["enable"])]
            if "test" in cell.gate:
                e |= self.sim.value[self.net(g, cell.gate["test"])]
            v &= e
        return v

    def own_enable(self, icg):
        cell = self.cell(icg)
        e = self.sim.value[self.net(icg, cell.gate["enable"])]
        if "test" in cell.gate:
            e |= self.sim.value[self.net(icg, cell.gate["test"])]
        return e

    def gclk_net(self, icg):
        return self.net(icg, self.cell(icg).gate["out"])


class Exact:
    """Exhaustive comparison of two cones over the union of their leaves, where that is small."""

    def __init__(self, limit):
        self.limit = limit
        self.supports = {}
        self.stats = {"proved": 0, "refuted": 0, "wide": 0}

    def support(self, view, net):
        memo = self.supports.setdefault(id(view), {})
        todo = [net]
        while todo:
            n = todo[-1]
            if n in memo:
                todo.pop()
                continue
            key = view.sim.leaf.get(n)
            if key is not None:
                memo[n] = frozenset([key])
                todo.pop()
                continue
            if n.startswith("1'b") or n in view.sim.constants:
                memo[n] = frozenset()
                todo.pop()
                continue
            inst = view.nl.driver[n][0]
            ins = [view.net(inst, p) for p in view.cell(inst).inputs()]
            missing = [i for i in ins if i not in memo]
            if missing:
                todo.extend(missing)
                continue
            memo[n] = frozenset().union(*[memo[i] for i in ins])
            todo.pop()
        return memo[net]

    def value(self, view, net, assign, width, memo):
        M = (1 << width) - 1
        todo = [net]
        while todo:
            n = todo[-1]
            if n in memo:
                todo.pop()
                continue
            key = view.sim.leaf.get(n)
            if key is not None:
                v = assign[key]
                src = view.nl.driver.get(n)
                if key[0] == "reg":
                    cell = view.cell(src[0])
                    state = (~v & M) if cell.inverted else v
                    v = eval(cell.code[src[1]], {}, {cell.state[0]: state, cell.state[1]: ~state & M, "M": M})
                memo[n] = v
                todo.pop()
                continue
            if n.startswith("1'b"):
                memo[n] = M if n.endswith("1") else 0
                todo.pop()
                continue
            if n in view.sim.constants:
                memo[n] = M if view.sim.constants[n] else 0
                todo.pop()
                continue
            inst, pin = view.nl.driver[n]
            cell = view.cell(inst)
            ins = {p: view.net(inst, p) for p in cell.inputs()}
            missing = [i for i in ins.values() if i not in memo]
            if missing:
                todo.extend(missing)
                continue
            env = {p: memo[i] for p, i in ins.items()}
            env["M"] = M
            memo[n] = eval(cell.code[pin], {}, env)
            todo.pop()
        return memo[net]

    def patterns(self, keys):
        width = 1 << len(keys)
        M = (1 << width) - 1
        assign = {}
        for j, key in enumerate(sorted(keys)):
            block = 1 << j
            v, period = ((1 << block) - 1) << block, 2 * block
            while period < width:
                v |= v << period
                period *= 2
            assign[key] = v & M
        return assign, width

    def patch_differs(self, kind, old, terms, target, mask):
        """Settles TARGET == OLD | AND(terms) (kind or) or OLD & OR(terms) (kind and) under MASK.

        OLD, TARGET, MASK and each term are (view, net, inverted)."""
        parts = [old, target] + list(terms) + ([mask] if mask else [])
        keys = frozenset().union(*[self.support(v, n) for v, n, _ in parts])
        if len(keys) > self.limit:
            self.stats["wide"] += 1
            return None
        assign, width = self.patterns(keys)
        M = (1 << width) - 1
        memos = {}
        val = lambda v, n, inv: (lambda x: (~x & M) if inv else x)(
            self.value(v, n, assign, width, memos.setdefault(id(v), {})))
        xs = [val(*term) for term in terms]
        if kind == "or":
            x = M
            for y in xs:
                x &= y
            out = val(*old) | x
        else:
            x = 0
            for y in xs:
                x |= y
            out = val(*old) & x
        d = out ^ val(*target)
        if mask:
            d &= val(*mask)
        self.stats["refuted" if d else "proved"] += 1
        return bool(d)

    def differ(self, a_view, a, b_view, b, invert=False, mask=None):
        """True or False when settled exhaustively; None when the leaves are too many."""
        keys = self.support(a_view, a) | self.support(b_view, b)
        if mask is not None:
            keys |= self.support(a_view, mask)
        if len(keys) > self.limit:
            self.stats["wide"] += 1
            return None
        k = len(keys)
        width = 1 << k
        M = (1 << width) - 1
        assign = {}
        for j, key in enumerate(sorted(keys)):
            block = 1 << j
            pattern = ((1 << block) - 1) << block
            period = 2 * block
            v = pattern
            while period < width:
                v |= v << period
                period *= 2
            assign[key] = v & M
        memo_a, memo_b = {}, {}
        va = self.value(a_view, a, assign, width, memo_a)
        vb = self.value(b_view, b, assign, width, memo_b)
        d = va ^ vb
        if invert:
            d = ~d & M
        if mask is not None:
            d &= self.value(a_view, mask, assign, width, memo_a)
        result = bool(d)
        self.stats["refuted" if result else "proved"] += 1
        return result


def in_scope(name, scope):
    return unit_of(name) in scope


# ---------------------------------------------------------------------------
# the layout side: units, candidate nets

class Layout(View):
    def __init__(self, nl, sim, synth_names):
        super().__init__(nl, sim, synth_names)
        self.root_cache = {}
        self.reads = {}
        self.units = {unit_of(i) for i in nl.insts}
        self.index = {}
        # prefer a net that the unit's own cells read (where the layout put it near them) to one of
        # the same signal that only other units read
        self.local_first = False
        M = sim.mask
        for net, v in sim.value.items():
            if net in self.clock_nets or net.startswith("1'b") or net not in nl.driver:
                continue
            if v in (0, M) and not self.tie(net):
                continue
            key = sim.leaf.get(net, ("",))[0]
            if key in ("gclk", "undriven"):
                continue
            self.index.setdefault(v, []).append(net)

    def tie(self, net):
        src = self.nl.driver.get(net)
        return src is not None and src[0] != "@port" and self.cell(src[0]).kind == "tie"

    def root(self, net):
        """The net that a chain of inserted buffers and inverters starts from."""
        if net in self.root_cache:
            return self.root_cache[net]
        start = net
        while True:
            src = self.nl.driver.get(net)
            if src is None or src[0] == "@port" or not (self.inserted(src[0]) and self.transparent(src[0])):
                break
            net = self.net(src[0], self.cell(src[0]).inputs()[0])
        self.root_cache[start] = net
        return net

    def driver_unit(self, net):
        src = self.nl.driver.get(self.root(net))
        if src is None or src[0] == "@port":
            return "@port"
        return unit_of(src[0])

    def read_units(self, net):
        """Units of the cells that read a net, through inserted buffers and inverters."""
        if net in self.reads:
            return self.reads[net]
        units, todo, seen = set(), [net], set()
        while todo:
            n = todo.pop()
            if n in seen:
                continue
            seen.add(n)
            for inst, pin in self.nl.loads.get(n, ()):
                if inst == "@port":
                    units.add("@port")
                elif self.inserted(inst) and self.transparent(inst):
                    todo.append(self.net(inst, self.cell(inst).outputs()[0]))
                else:
                    units.add(unit_of(inst))
        self.reads[net] = units
        return units

    def allowed(self, net, unit):
        """Reuse rule: the same unit, a leaf, or a net that crosses a unit boundary."""
        root = self.root(net)
        if root in self.sim.leaf or self.tie(root):
            return True
        du = self.driver_unit(net)
        if du == unit:
            return True
        return bool(self.read_units(root) - {du})

    def lookup(self, value, unit, probe=None):
        """A layout net that carries VALUE; PROBE (exact, view, net, invert) settles it where it can."""
        found = []
        for net in self.index.get(value, ()):
            if not self.allowed(net, unit):
                continue
            # prefer the synthesised net over a copy made by a buffer, then the unit's own
            key = (self.root(net) == net, self.driver_unit(net) == unit, net)
            if self.local_first:
                readers = {unit_of(i) for i, _ in self.nl.loads.get(net, ()) if i != "@port"}
                key = (unit in readers or self.driver_unit(net) == unit,) + key
            found.append((key, net))
        for _, net in sorted(found, reverse=True):
            if probe is None:
                return net
            exact, view, other, invert = probe
            d = exact.differ(view, other, self, net, invert)
            if d is False or (d is None and exact.support(view, other) == exact.support(self, net)):
                return net
        return None


# ---------------------------------------------------------------------------
# derivation

class Change:
    def __init__(self, taken=frozenset()):
        self.adds = []          # dicts of the contract, names given at the end
        self.connects = []
        self.removes = []
        self.nets = []
        self.counter = 0
        # names that the layout netlist already holds (an earlier ECO's cells and nets)
        self.taken = taken

    def new_net(self):
        self.counter += 1
        while f"eco_net_{self.counter}" in self.taken:
            self.counter += 1
        return f"eco_net_{self.counter}"


class Deriver:
    def __init__(self, lay, new, scope, args):
        self.L, self.N = lay, new
        self.scope = scope
        self.args = args
        self.mask = lay.sim.mask
        self.change = Change(frozenset(re.findall(r"\beco_\w+", lay.nl.text)))
        self.memo = {}
        self.copied = {}
        self.new_regs = {}
        self.new_icgs = {}
        self.pending = []
        self.notes = []
        self.stats = {"exact": 0, "complement": 0, "copied": 0}
        self.exact = Exact(args.exhaustive)
        self.matches = {}

    def group(self, unit):
        """Scope units that the layout knows; a unit new to the layout reads as the top."""
        return unit if unit in self.L.units else "top"

    def port_buffered(self, net):
        """The input port's net behind the layout's port buffer, where the flow put one: new loads
        on the port net itself would sit behind no buffer and load the outside driver."""
        L = self.L
        for inst, pin in L.nl.loads.get(net, []):
            if inst == "@port" or not (L.inserted(inst) and L.transparent(inst)):
                continue
            out = L.cell(inst).outputs()[0]
            if L.sim.value[L.net(inst, out)] == L.sim.value[net]:
                return L.net(inst, out)
        return net

    # -- net references --------------------------------------------------
    def resolve(self, net):
        """A reference to a net of the patched layout that carries the new netlist's NET."""
        if net in self.memo:
            return self.memo[net]
        N = self.N
        v = N.sim.value[net]
        src = N.nl.driver.get(net)
        if net.startswith("1'b"):
            ref = "tie:" + net[-1]
        elif src is None:
            raise EcoError(f"{N.nl.path}: net {net} is undriven")
        elif src[0] == "@port":
            if net not in self.L.nl.driver:
                raise EcoError(f"input port {net} is not in the layout")
            ref = "net:" + self.port_buffered(net)
        elif N.cell(src[0]).kind == "tie":
            ref = "tie:" + ("1" if v else "0")
        else:
            inst = src[0]
            unit = self.group(unit_of(inst)) if in_scope(inst, self.scope) else None
            hit = self.L.lookup(v, unit, (self.exact, N, net, False)) if v not in (0, self.mask) else None
            kind = N.cell(inst).kind
            if hit:
                self.stats["exact"] += 1
                ref = "net:" + hit
            elif kind == "ff":
                base = base_name(inst)
                if base in self.L.regs:
                    raise EcoError(f"register {base}: its output matches no layout net")
                ref = self.add_register(base)
            elif kind == "icg":
                raise EcoError(f"gated clock {net} is read as data")
            elif kind != "comb" or not in_scope(inst, self.scope):
                inv = self.L.lookup(~v & self.mask, unit, (self.exact, N, net, True)) \
                    if v not in (0, self.mask) else None
                if inv is None:
                    raise EcoError(f"net {net} of {inst} (outside the scope) has no layout counterpart")
                ref = self.add_inverter(inv, net, unit or "top")
            else:
                inv = self.L.lookup(~v & self.mask, unit, (self.exact, N, net, True)) \
                    if v not in (0, self.mask) else None
                if inv and not self.cheap_copy(inst):
                    ref = self.add_inverter(inv, net, unit)
                else:
                    ref = self.copy_gate(inst, net)
        self.memo[net] = ref
        return ref

    def dry_cost(self, net, seen):
        """New cells that resolving NET would take, roughly (a tree count without complements)."""
        if net in seen or net in self.memo or net.startswith("1'b"):
            return 0
        seen.add(net)
        N = self.N
        src = N.nl.driver.get(net)
        if src is None or src[0] == "@port":
            return 0
        inst = src[0]
        kind = N.cell(inst).kind
        if kind in ("tie", "ff"):
            return 0
        v = N.sim.value[net]
        unit = self.group(unit_of(inst)) if in_scope(inst, self.scope) else None
        if v not in (0, self.mask) and self.match(net, v, unit, False):
            return 0
        if kind != "comb" or not in_scope(inst, self.scope):
            return 10 ** 6
        return 1 + sum(self.dry_cost(N.net(inst, p), seen) for p in N.cell(inst).inputs())

    def match(self, net, v, unit, invert):
        key = (net, invert)
        if key not in self.matches:
            self.matches[key] = self.L.lookup(v, unit, (self.exact, self.N, net, invert))
        return self.matches[key]

    def cone(self, net, limit=400):
        """Nets of the new netlist's cone of NET within the scope, nearest first."""
        N, out, seen, todo = self.N, [], {net}, [net]
        while todo and len(out) < limit:
            n = todo.pop(0)
            out.append(n)
            src = N.nl.driver.get(n)
            if src is None or src[0] == "@port" or N.cell(src[0]).kind != "comb" \
                    or not in_scope(src[0], self.scope):
                continue
            for p in N.cell(src[0]).inputs():
                m = N.net(src[0], p)
                if m not in seen and not m.startswith("1'b"):
                    seen.add(m)
                    todo.append(m)
        return out

    def patch(self, linst, lpin, target, en, mask_net):
        """Keeps the layout's cone on LINST/LPIN and adds one gate: old | AND(x) or old & OR(x).

        Returns a reference, or None when copying the new cone is as cheap."""
        L, N, M = self.L, self.N, self.mask
        old = L.net(linst, lpin)
        full = self.dry_cost(target, set())
        if full <= 1:
            return None
        t, o = N.sim.value[target], L.sim.value[old]
        unit = self.group(unit_of(linst))
        pool = []
        for n in self.cone(target)[1:]:
            v = N.sim.value[n]
            if v in (0, M):
                continue
            c = self.dry_cost(n, set())
            pool.append((c, ("new", n, False), v))
            pool.append((c + 1, ("new", n, True), ~v & M))
        best = None
        for kind in ("or", "and"):
            if kind == "or":
                need, forbid = t & ~o & en, ~t & en
            else:
                need, forbid = ~t & o & en, t & en
            if not need:
                continue
            if kind == "or":
                cands = [p for p in pool if p[2] & need == need]
            else:
                cands = [p for p in pool if p[2] & need == 0 and p[2] & forbid]
            cands = sorted(cands, key=lambda p: p[0])[:40]
            combos = []
            for i, a in enumerate(cands):
                combos.append((a,))
                for j in range(i + 1, len(cands)):
                    b = cands[j]
                    combos.append((a, b))
                    for k in range(j + 1, len(cands)):
                        combos.append((a, b, cands[k]))
            for combo in sorted(combos, key=lambda c: (1 + sum(p[0] for p in c), len(c))):
                cost = 1 + sum(p[0] for p in combo)
                if cost >= full or (best and cost >= best[0]):
                    break
                if kind == "or":
                    x = M
                    for p in combo:
                        x &= p[2]
                    if x & forbid:
                        continue
                else:
                    x = 0
                    for p in combo:
                        x |= p[2]
                    if forbid & ~x:
                        continue
                mask = (N, mask_net, False) if mask_net else None
                terms = [(N, p[1][1], p[1][2]) for p in combo]
                if self.exact.patch_differs(kind, (L, old, False), terms, (N, target, False), mask) is not False:
                    continue
                best = (cost, kind, combo)
                break
        if best is None:
            return None
        cost, kind, combo = best
        refs = []
        for _, (_, n, inv), _ in combo:
            ref = self.resolve(n)
            refs.append(self.add_inverter(ref, n, unit) if inv else ref)
        master = self.args.patch_cells[kind][len(refs) - 1]
        cell = self.N.cells[master]
        ins = cell.inputs()
        other = [p for p in ins if p.startswith("B")][0]
        term_pins = [p for p in ins if p != other]
        out = self.change.new_net()
        pins = {cell.outputs()[0]: "new:" + out, other: "net:" + old}
        pins.update(zip(term_pins, refs))
        e = self.add_cell(inst=None, master=master, unit=unit, pins=pins,
                          source=f"patch of {linst}/{lpin}: {kind} with {len(refs)} terms")
        self.change.nets.append({"name": out, "driver": e, "pin": cell.outputs()[0]})
        self.stats["patched"] = self.stats.get("patched", 0) + 1
        return "new:" + out

    def cheap_copy(self, inst):
        """True when a copy of INST needs no further new cells."""
        N = self.N
        for pin in N.cell(inst).inputs():
            n = N.net(inst, pin)
            if n in self.memo or n.startswith("1'b"):
                continue
            src = N.nl.driver.get(n)
            if src and (src[0] == "@port" or N.cell(src[0]).kind == "tie"):
                continue
            v = N.sim.value[n]
            if v in (0, self.mask) or not self.L.lookup(v, self.group(unit_of(inst)), (self.exact, N, n, False)):
                return False
        return True

    def add_cell(self, **entry):
        entry.setdefault("register", False)
        entry.setdefault("clock_domain", None)
        self.change.adds.append(entry)
        return entry

    def add_inverter(self, net_ref, why, unit):
        self.stats["complement"] += 1
        out = self.change.new_net()
        master = self.args.inverter
        src = net_ref if ":" in net_ref else "net:" + net_ref
        e = self.add_cell(inst=None, master=master, unit=unit, pins={"A": src, "Y": "new:" + out},
                          source=f"complement of {net_ref} for {why}")
        self.change.nets.append({"name": out, "driver": e})
        return "new:" + out

    def copy_gate(self, inst, want):
        """A copy of the new netlist's gate INST; returns the reference of its output WANT."""
        N = self.N
        if inst not in self.copied:
            self.stats["copied"] += 1
            cell = N.cell(inst)
            pins = {}
            e = self.add_cell(inst=None, master=N.nl.insts[inst].master, unit=unit_of(inst), pins=pins,
                              source=inst)
            outs = {}
            for pin in cell.outputs():
                n = N.nl.insts[inst].pins.get(pin, [None])[0]
                if n is None:
                    continue
                name = self.change.new_net()
                self.change.nets.append({"name": name, "driver": e, "pin": pin})
                outs[n] = "new:" + name
                pins[pin] = "new:" + name
            self.copied[inst] = outs
            for n, ref in outs.items():
                self.memo.setdefault(n, ref)
            for pin in cell.inputs():
                pins[pin] = self.resolve(N.net(inst, pin))
            e["pins"] = {p: pins[p] for p in N.nl.insts[inst].pins if p in pins}
        return self.copied[inst][want]

    def clock_ref(self, inst):
        """Reference of the clock of a new-netlist register or gate, in the patched layout."""
        root, gates = self.N.clock_of(inst)
        if not gates:
            return "clock:" + root
        g = gates[0]
        if g in self.L.icgs:
            # the gate's output net; the edit stage takes the nearest leaf of the tree below it
            return "gclock:" + self.L.gclk_net(g)
        return self.add_icg(g)

    def add_register(self, base):
        if base in self.new_regs:
            return self.new_regs[base]
        N = self.N
        inst = N.regs[base]
        cell = N.cell(inst)
        pins = {}
        e = self.add_cell(inst=inst, master=N.nl.insts[inst].master, unit=unit_of(inst), register=True,
                          clock_domain=N.clock_of(inst)[0], pins=pins, source=inst)
        ref = None
        for pin in cell.outputs():
            n = N.nl.insts[inst].pins.get(pin, [None])[0]
            if n is None:
                continue
            name = self.change.new_net()
            self.change.nets.append({"name": name, "driver": e, "pin": pin})
            pins[pin] = "new:" + name
            self.memo[n] = "new:" + name
            ref = ref or "new:" + name
        self.new_regs[base] = ref
        self.pending.append((e, inst))
        return ref

    def finish_register(self, e, inst):
        N = self.N
        pins = e["pins"]
        for pin in N.cell(inst).inputs():
            if pin == "CLK":
                pins[pin] = self.clock_ref(inst)
            else:
                pins[pin] = self.resolve(N.net(inst, pin))
        e["pins"] = {p: pins[p] for p in N.nl.insts[inst].pins}

    def add_icg(self, g):
        if g in self.new_icgs:
            return self.new_icgs[g]
        N = self.N
        cell = N.cell(g)
        gclk = self.change.new_net()
        pins = {}
        e = self.add_cell(inst=g, master=N.nl.insts[g].master, unit=unit_of(g), register=False,
                          clock_domain=N.clock_of(g)[0], pins=pins, source=g)
        self.change.nets.append({"name": gclk, "driver": e, "pin": cell.gate["out"]})
        self.new_icgs[g] = "new:" + gclk
        pins[cell.gate["out"]] = "new:" + gclk
        pins[cell.gate["clock"]] = self.clock_ref(g)
        if "test" in cell.gate:
            pins[cell.gate["test"]] = "net:" + self.args.scan_enable
        for pin in cell.inputs():
            if pin not in pins:
                pins[pin] = self.resolve(N.net(g, pin))
        e["pins"] = {p: pins[p] for p in N.nl.insts[g].pins}
        return "new:" + gclk

    # -- registers and gates ---------------------------------------------
    def connect(self, inst, pin, ref, reason):
        was = self.L.net(inst, pin)
        self.change.connects.append({"inst": inst, "pin": pin, "net": ref, "was": was, "reason": reason})

    def run(self):
        L, N, M = self.L, self.N, self.mask
        width = M.bit_length()
        for g in sorted(N.icgs):
            if not in_scope(g, self.scope):
                continue
            if g not in L.icgs:
                self.add_icg(g)
                continue
            if N.clock_of(g)[0] != L.clock_of(g)[0]:
                raise EcoError(f"clock gate {g} changes clock domain")
            pin = N.cell(g).gate["enable"]
            diff = N.own_enable(g) ^ L.own_enable(g)
            if not diff and self.exact.differ(N, N.net(g, pin), L, L.net(g, pin)):
                diff = -1
            if diff:
                ref = None if self.args.no_patch else self.patch(g, pin, N.net(g, pin), M, None)
                self.connect(g, pin, ref or self.resolve(N.net(g, pin)), self.why(diff, width, "enable"))
        for base in sorted(N.regs):
            inst = N.regs[base]
            if not in_scope(inst, self.scope):
                continue
            if base not in L.regs:
                self.add_register(base)
                continue
            linst = L.regs[base]
            root, gates = N.clock_of(inst)
            lroot, lgates = L.clock_of(linst)
            if root != lroot:
                raise EcoError(f"register {base} changes clock domain")
            if gates[:1] != lgates[:1]:
                self.connect(linst, "CLK", self.clock_ref(inst),
                             f"clocked by {gates[0] if gates else root} in the new netlist")
            en = N.enable(inst)
            diff = (N.sim.next_value(inst) ^ L.sim.next_value(linst)) & en
            if not diff and N.cell(inst).inverted == L.cell(linst).inverted:
                mask = N.net(gates[0], N.cell(gates[0]).gate["enable"]) if gates else None
                if self.exact.differ(N, N.net(inst, "D"), L, L.net(linst, "D"), mask=mask):
                    diff = -1
            if diff:
                if N.cell(inst).inverted != L.cell(linst).inverted:
                    raise EcoError(f"register {base}: flip-flops of opposite polarity")
                mask = N.net(gates[0], N.cell(gates[0]).gate["enable"]) if gates else None
                ref = None if self.args.no_patch else self.patch(linst, "D", N.net(inst, "D"), en, mask)
                self.connect(linst, "D", ref or self.resolve(N.net(inst, "D")),
                             self.why(diff, width, "next state") + ("; the release cone stays, one gate added"
                                                                    if ref else ""))
        while self.pending:
            self.finish_register(*self.pending.pop(0))
        for base in sorted(L.regs):
            if in_scope(L.regs[base], self.scope) and base not in N.regs:
                self.notes.append(f"register {base} is not in the new netlist")
        self.name_cells()
        self.sweep()

    @staticmethod
    def why(diff, width, what):
        if diff == -1:
            return f"{what} differs from the new netlist's (found by exhaustive simulation of its leaves)"
        return f"{what} differs from the new netlist's in {bin(diff).count('1')} of {width} random patterns"

    def name_cells(self):
        """Names the new cells; a top-level gate that feeds only one new unit's cells joins that unit."""
        adds = self.change.adds
        outs, driver = {}, {}
        for n in self.change.nets:
            outs.setdefault(id(n["driver"]), []).append(n["name"])
            driver[n["name"]] = n["driver"]
        users = {}
        for e in adds:
            for pin, ref in e["pins"].items():
                if ref.startswith("new:") and driver[ref[4:]] is not e:
                    users.setdefault(ref[4:], []).append(e)
        for e in adds:
            if e["inst"] is None and e["unit"] == "top":
                units = {u["unit"] for name in outs.get(id(e), ()) for u in users.get(name, ())}
                lay_units = {unit_of(c["inst"]) for c in self.change.connects
                             if c["net"] in {"new:" + n for n in outs.get(id(e), ())}}
                if len(units | lay_units) == 1 and (units | lay_units) != {"top"}:
                    e["unit"] = (units | lay_units).pop()
        # consumers come before their inputs in ADDS, so a second pass settles chains
        for _ in range(50):
            changed = False
            for e in adds:
                if e["inst"] is None and e["unit"] == "top":
                    units = {u["unit"] for name in outs.get(id(e), ()) for u in users.get(name, ())}
                    if len(units) == 1 and units != {"top"} and not any(
                            c["net"] in {"new:" + n for n in outs.get(id(e), ())} for c in self.change.connects):
                        e["unit"] = units.pop()
                        changed = True
            if not changed:
                break
        count = {}
        for e in adds:
            if e["inst"] is None:
                count[e["unit"]] = count.get(e["unit"], 0) + 1
                while f"eco_{e['unit']}_{count[e['unit']]}" in self.change.taken:
                    count[e["unit"]] += 1
                e["inst"] = f"eco_{e['unit']}_{count[e['unit']]}"
        for n in self.change.nets:
            n["driver"] = f"{n['driver']['inst']}/{n.get('pin', 'Y')}"
            n.pop("pin", None)

    # -- removal of what no longer drives anything -----------------------
    def sweep(self):
        L = self.L
        nl = L.nl
        loads = {net: set(ls) for net, ls in nl.loads.items()}
        before = {net: len(ls) for net, ls in loads.items()}
        cause = {}
        for c in self.change.connects:
            loads[c["was"]].discard((c["inst"], c["pin"]))
            cause.setdefault(c["was"], f"{c['inst']}/{c['pin']} now reads {c['net']}")
        for e in self.change.adds:
            for pin, ref in e["pins"].items():
                if ref.startswith("net:"):
                    loads.setdefault(ref[4:], set()).add((e["inst"], pin))
        removed = []
        gone = set()
        todo = sorted(cause)
        while todo:
            net = todo.pop(0)
            if loads.get(net) or before.get(net, 0) == 0:
                continue
            src = nl.driver.get(net)
            if src is None or src[0] == "@port" or src[0] in gone:
                continue
            inst = src[0]
            outs = [n for p in L.cell(inst).outputs() for n in nl.insts[inst].pins.get(p, [])]
            if any(loads.get(n) for n in outs):
                continue
            ok = in_scope(inst, self.scope) or (L.inserted(inst) and L.transparent(inst))
            if not ok:
                self.notes.append(f"{inst} drives nothing after the change; it lies outside the scope and stays")
                continue
            gone.add(inst)
            removed.append({"inst": inst, "reason": self.reason(inst, cause[net])})
            for pin, nets in nl.insts[inst].pins.items():
                if L.cell(inst).dirs.get(pin) != "input":
                    continue
                for k, n in enumerate(nets):
                    key = pin if len(nets) == 1 else (pin, k)
                    loads[n].discard((inst, key))
                    cause.setdefault(n, f"{inst} is removed")
                    todo.append(n)
        self.change.removes = removed

    def reason(self, inst, cause):
        kind = self.L.cell(inst).kind
        what = {"ff": "register", "icg": "clock gate"}.get(kind, "buffer" if self.L.transparent(inst) else "gate")
        return f"{what} whose only loads went away: {cause}"


# ---------------------------------------------------------------------------
# the patched netlist, written and checked

def ref_net(ref, nl, extra):
    kind, _, name = ref.partition(":")
    if kind == "net":
        return nl.raw.get(name, name)
    if kind == "new":
        return name
    if kind in ("clock", "gclock"):
        return nl.raw.get(name, name)
    if kind == "tie":
        extra["tie" + name] = True
        return f"eco_tie_{name}"
    raise EcoError(f"bad net reference {ref}")


def stmt_text(master, name, pins, nl):
    raw = nl.raw.get(name, name) if name in nl.raw else (name if name.replace("_", "a").isalnum()
                                                          else "\\" + name + " ")
    parts = []
    for pin, nets in pins.items():
        if len(nets) == 1:
            parts.append(f".{pin}({nets[0]})")
        else:
            parts.append(f".{pin}({{{', '.join(nets)}}})")
    return f" {master} {raw} ({', '.join(parts)});"


def write_netlist(path, L, change, args):
    nl = L.nl
    extra = {}
    edits = {}
    for c in change["connect"]:
        edits.setdefault(c["inst"], {})[c["pin"]] = c["net"]
    removed = {r["inst"] for r in change["remove"]}
    spans = []
    for name in removed:
        spans.append((nl.insts[name].span, ""))
    for name, pins in edits.items():
        inst = nl.insts[name]
        lines = {}
        for pin, nets in inst.pins.items():
            if pin in pins:
                lines[pin] = [ref_net(pins[pin], nl, extra)]
            else:
                lines[pin] = [nl.raw.get(n, n) for n in nets]
        spans.append((inst.span, "\n" + stmt_text(inst.master, name, lines, nl)))
    new_text = []
    for e in change["add"]:
        lines = {pin: [ref_net(ref, nl, extra)] for pin, ref in e["pins"].items()}
        new_text.append(stmt_text(e["master"], e["inst"], lines, nl))
    wires = [f" wire {n['name']};" for n in change["nets"]]
    if extra.get("tie0"):
        wires.append(" wire eco_tie_0;")
        new_text.append(f" {args.tie_lo} eco_tie_lo (.L(eco_tie_0));")
    if extra.get("tie1"):
        wires.append(" wire eco_tie_1;")
        new_text.append(f" {args.tie_hi} eco_tie_hi (.H(eco_tie_1));")
    text = nl.text
    first = min(i.span[0] for i in nl.insts.values())
    spans.append(((first, first), "\n" + "\n".join(wires) + "\n"))
    spans.append(((nl.end_span, nl.end_span), "\n".join(new_text) + "\n"))
    out, pos = [], 0
    for (a, b), repl in sorted(spans, key=lambda s: s[0]):
        out.append(text[pos:a])
        out.append(repl)
        pos = b
    out.append(text[pos:])
    with open(path, "w") as handle:
        handle.write("".join(out))


def compare(lay, new, scope_units):
    """Registers, clock gates, output ports and macro pins that differ, as (name, in scope)."""
    M = lay.sim.mask
    bad = []
    for base, inst in new.regs.items():
        if base not in lay.regs:
            bad.append((f"register {base} is missing", in_scope(inst, scope_units)))
            continue
        li = lay.regs[base]
        en = new.enable(inst)
        if (en ^ lay.enable(li)) & M:
            bad.append((f"register {base}: clock enable", in_scope(inst, scope_units)))
        if (new.sim.next_value(inst) ^ lay.sim.next_value(li)) & en:
            bad.append((f"register {base}: next state", in_scope(inst, scope_units)))
        if new.clock_of(inst)[0] != lay.clock_of(li)[0]:
            bad.append((f"register {base}: clock", in_scope(inst, scope_units)))
    for base in lay.regs:
        if base not in new.regs:
            bad.append((f"register {base} is extra", in_scope(lay.regs[base], scope_units)))
    for bit, kind in new.nl.port_bits().items():
        if kind == "output" and bit in lay.sim.value and lay.sim.value[bit] != new.sim.value[bit]:
            bad.append((f"output {bit}", None))
    for inst in new.nl.insts.values():
        if new.cells[inst.master].kind != "macro":
            continue
        if inst.name not in lay.nl.insts:
            bad.append((f"macro {inst.name} is missing", None))
            continue
        other = lay.nl.insts[inst.name]
        for pin, nets in inst.pins.items():
            if new.cells[inst.master].dirs.get(pin) != "input":
                continue
            for a, b in zip(nets, other.pins[pin]):
                if new.sim.value[a] != lay.sim.value[b]:
                    bad.append((f"macro {inst.name} pin {pin}", in_scope(inst.name, scope_units)))
                    break
    return bad


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--layout", required=True)
    ap.add_argument("--synth-release", required=True)
    ap.add_argument("--synth-new", required=True)
    ap.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    ap.add_argument("--scope", default="u_ring,u_deg,top")
    ap.add_argument("-o", "--output", default="change.json")
    ap.add_argument("--netlist-out")
    ap.add_argument("--report")
    ap.add_argument("--hold", default="scan_en=0", help="inputs held, NAME=0|1,...")
    ap.add_argument("--scan-enable", default="scan_en")
    ap.add_argument("--skip-ports", default="scan_out", help="output ports that the layout rewires to the chains")
    ap.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    ap.add_argument("--tie-lo", default="TIELOx1_ASAP7_75t_R")
    ap.add_argument("--tie-hi", default="TIEHIx1_ASAP7_75t_R")
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--no-patch", action="store_true", help="repair a register by copying its whole new cone")
    ap.add_argument("--exhaustive", type=int, default=27, help="leaves up to which a match is proved by all patterns")
    ap.add_argument("--rounds", type=int, default=6, help="derivations at most, each with the last check's patterns")
    ap.add_argument("--local-first", action="store_true",
                    help="reuse first the nets that the cells of the new gate's own unit read")
    args = ap.parse_args()
    try:
        return run(args)
    except (EcoError, OSError) as error:
        print(f"derive: {error}", file=sys.stderr)
        return 2


def run(args):
    t0 = time.time()
    scope = set(args.scope.split(","))
    hold = {k: int(v) for k, v in (h.split("=") for h in args.hold.split(",") if h)}
    cells = read_liberty(library_files(args.liberty_dir))
    args.patch_cells = {"or": ["OR2x2_ASAP7_75t_R", "AO21x1_ASAP7_75t_R", "AO31x2_ASAP7_75t_R"],
                        "and": ["AND2x2_ASAP7_75t_R", "OA21x2_ASAP7_75t_R", "OA31x2_ASAP7_75t_R"]}
    for name in [args.inverter, args.tie_lo, args.tie_hi] + sum(args.patch_cells.values(), []):
        if name not in cells:
            raise EcoError(f"cell {name} is in no library")
    lay_nl = Netlist(args.layout, cells)
    s0_nl = Netlist(args.synth_release, cells)
    new_nl = Netlist(args.synth_new, cells)
    netlist_out = args.netlist_out or args.output + ".v"
    skip = set(args.skip_ports.split(","))
    parts = [Leaves(args.seed)]
    lines = []
    history = []
    for rnd in range(args.rounds):
        # each round adds the previous round's check patterns to the derivation's
        leaves = Joined(parts)
        lay = Layout(lay_nl, Sim(lay_nl, leaves, hold), set(s0_nl.insts))
        lay.local_first = args.local_first
        if rnd == 0:
            # the release synthesis against its own layout: nothing may need changing
            s0 = View(s0_nl, Sim(s0_nl, leaves, hold))
            null = Deriver(lay, s0, scope, args)
            null.run()
            null_count = (len(null.change.adds), len(null.change.connects), len(null.change.removes))
        new = View(new_nl, Sim(new_nl, leaves, hold))
        d = Deriver(lay, new, scope, args)
        d.run()
        ch = d.change
        change = {
            "base": os.path.abspath(args.layout),
            "synth": os.path.abspath(args.synth_new),
            "add": [{k: e[k] for k in ("inst", "master", "unit", "register", "clock_domain", "pins")}
                    for e in ch.adds],
            "remove": ch.removes,
            "connect": ch.connects,
            "nets": ch.nets,
        }
        write_netlist(netlist_out, lay, change, args)
        # fresh values: the check does not reuse the signatures that the derivation matched on
        fresh = Leaves(args.seed + 1000 + rnd)
        eco_nl = Netlist(netlist_out, cells)
        eco = View(eco_nl, Sim(eco_nl, fresh, hold))
        new2 = View(new_nl, Sim(new_nl, fresh, hold))
        bad_after = [b for b in compare(eco, new2, scope) if not any(b[0].startswith(f"output {p}[") or
                                                                      b[0] == f"output {p}" for p in skip)]
        history.append(f"round {rnd + 1}: {leaves.width} patterns, {len(ch.adds)} cells added, "
                       f"{len(ch.connects)} reconnections; check on {fresh.width} fresh patterns: "
                       f"{len(bad_after)} differences")
        if not bad_after:
            break
        parts.append(fresh)
    verdict = not bad_after
    with open(args.output, "w") as handle:
        json.dump(change, handle, indent=1)
    if not args.netlist_out:
        os.remove(netlist_out)

    # report
    regs = [e for e in ch.adds if e["register"]]
    gates = [e for e in ch.adds if not e["register"] and cells[e["master"]].kind == "icg"]
    comb = [e for e in ch.adds if cells[e["master"]].kind not in ("ff", "icg")]
    reused = {ref[4:] for e in ch.adds for ref in e["pins"].values() if ref.startswith("net:")}
    reused |= {c["net"][4:] for c in ch.connects if c["net"].startswith("net:")}
    by_unit = {}
    for e in comb:
        by_unit[e["unit"]] = by_unit.get(e["unit"], 0) + 1
    invs = sum(1 for e in comb if e["master"] == args.inverter and e.get("source", "").startswith("complement"))
    lines += [
        "ECO derivation",
        f"layout {args.layout}: {len(lay_nl.insts)} cells with pins, {lay_nl.empty} fill and tap cells",
        f"release synthesis {args.synth_release}: {len(s0_nl.insts)} cells",
        f"new synthesis {args.synth_new}: {len(new_nl.insts)} cells",
        f"scope {','.join(sorted(scope))}; held {args.hold}",
        "",
        "Rounds",
        *history,
        "",
        "Null check: release synthesis against its layout",
        f"cells added {null_count[0]}, reconnections {null_count[1]}, removed {null_count[2]} (expected 0, 0, 0)",
        "",
        "Change",
        f"cells added {len(ch.adds)}: {len(regs)} registers, {len(gates)} clock gates, {len(comb)} gates "
        f"({', '.join(f'{u} {n}' for u, n in sorted(by_unit.items()))}; {invs} of them inverters for complements)",
        f"registers and gates repaired by one added gate on their release cone: {d.stats.get('patched', 0)}",
        f"cells removed {len(ch.removes)}",
        f"reconnections {len(ch.connects)}",
        f"new nets {len(ch.nets)}",
        f"layout nets reused {len(reused)}",
        f"signature matches settled on all patterns of their leaves: {d.exact.stats['proved']} equal, "
        f"{d.exact.stats['refuted']} refuted; {d.exact.stats['wide']} over {args.exhaustive} leaves, "
        f"taken on equal leaves and random patterns",
        "",
        "Reconnections",
    ]
    lines += [f"{c['inst']}/{c['pin']}: {c['was']} -> {c['net']} ({c['reason']})" for c in ch.connects]
    lines += ["", "Removed"] + [f"{r['inst']}: {r['reason']}" for r in ch.removes]
    lines += ["", "Notes"] + (d.notes or ["none"])
    if bad_after is not None:
        lines += ["", "Simulation check of the patched netlist against the new netlist (fresh patterns)"]
        lines.append(f"{'PASS' if verdict else 'FAIL'}: {len(bad_after)} registers, gates, outputs or macro pins differ")
        lines += [f"  {what}{' (in scope)' if s else ''}" for what, s in bad_after[:50]]
    lines.append("")
    lines.append(f"time {time.time() - t0:.0f} s")
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    if null_count != (0, 0, 0):
        print("derive: the null check changed the release layout", file=sys.stderr)
        return 1
    return 0 if verdict in (None, True) else 1


if __name__ == "__main__":
    sys.exit(main())
