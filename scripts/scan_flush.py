"""Traces the scan chains of a stitched tfec_slice netlist and flushes them in simulation.

Usage: scan_flush.py NETLIST.v [--chains N] [--out DIR] [--seed N] [--break MODE[:CHAIN[:POS]]]
                     [--no-sim]

Trace: each chain is followed back from scan_out[i] through buffers and inverters to the QN pin of
a scan flop, then from that flop's SI pin to the flop before it, until scan_in[i]. A chain that
meets any other driver, a loop, another chain's port or no driver cannot be traced and fails.
Each flop's clock is followed back through buffers, inverters and clock gates to its clock port.
A chain fails if its flops have more than one clock, or if it ends on a synchroniser's first
stage: a flop named meta inside an instance of tfec_sync2 or an instance named u_sync*.
The netlist fails if any sequential cell is not a scan flop or any scan flop is on no chain.

Flush: Icarus Verilog runs tests/scan/scan_flush_tb.sv on the netlist in shift mode with the
kit's cell models and the SRAM models of sim/. Each chain takes a walking 1 (a single 1 and 16
zeros) and then a random pattern longer than the longest chain. scan_out[i] is checked on every
cycle from the chain's length on, against scan_in[i] delayed by the length and inverted once for
each flop and inverter on the chain (SDFH and SDFL have only QN).

Run-time copies of the kit's cell models go to DIR/cells: one copy for each threshold voltage
(the kit's models name only the RVT cells), with 50 ps on each flop's output, so that a flop
behind more clock buffers than its predecessor does not take that flop's new value in the same
edge of a zero-delay simulation.

The netlist is copied to DIR/netlist.v and that copy is simulated; DIR/chains.txt lists each
chain's flops from the scan_in end.

--break writes DIR/broken.v, a copy of the netlist with one chain broken, and checks that copy:
  cut   the SI pin of flop POS of chain CHAIN is left open
  swap  flop POS of chain CHAIN and flop POS of the next chain exchange their SI nets
  se    the SE pin of flop POS of chain CHAIN is tied to 0 (only the simulation sees this)
POS counts from the scan_in end and defaults to the middle of the chain.

Exit status: 0 when every chain passes, 1 on any failure, 2 when the check cannot run.
"""
import argparse
import collections
import fnmatch
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                          "platforms/asap7/verilog/stdcell")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d$")
CLOCK_GATE = re.compile(r"^ICGx\w+$")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ICG)")
CLOCK_TO_Q_NS = "0.05"
WALK_ZEROS = 16
RANDOM_EXTRA = 64


class CheckError(Exception):
    """The check cannot run."""


class TraceError(Exception):
    """A chain cannot be traced."""


def base(cell):
    return VT_SUFFIX.sub("", cell)


# netlist ------------------------------------------------------------------------------------------

TOKEN = re.compile(r"(//[^\n]*|/\*.*?\*/)|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)", re.S)


class Instance:
    __slots__ = ("cell", "name", "pins", "spans")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    """A flat structural Verilog netlist: one module of cell instances and assigns."""

    def __init__(self, path, directions):
        self.path = path
        self.text = open(path).read()
        self.directions = directions
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.drivers = {}
        self.problems = collections.defaultdict(list)
        self._parse()
        self._connect()

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            if match.group(1):
                continue
            if match.group(2) is not None:
                yield ("id", match.group(2), match.start(), match.end())
            elif match.group(3) is not None:
                yield ("id", match.group(3), match.start(), match.end())
            elif match.group(4) is not None:
                yield ("num", match.group(4), match.start(), match.end())
            else:
                yield ("op", match.group(5), match.start(), match.end())

    def _parse(self):
        tokens = list(self._tokens())
        self.tokens = tokens
        modules = [i for i, t in enumerate(tokens) if t[0] == "id" and t[1] == "module"]
        if len(modules) != 1:
            raise CheckError(f"{self.path}: {len(modules)} modules; a flat netlist of one is needed")
        i = modules[0] + 2
        while tokens[i][1] != ";":
            i += 1
        i += 1
        while i < len(tokens):
            kind, value = tokens[i][0], tokens[i][1]
            if kind == "id" and value == "endmodule":
                break
            if kind == "id" and value in ("input", "output", "inout", "wire"):
                i = self._declaration(tokens, i)
            elif kind == "id" and value == "assign":
                i = self._assign(tokens, i)
            elif kind == "id":
                i = self._instance(tokens, i)
            else:
                raise CheckError(f"{self.path}: cannot parse at offset {tokens[i][2]}")
        self.module = tokens[modules[0] + 1][1]

    def _declaration(self, tokens, i):
        direction = tokens[i][1]
        i += 1
        msb = lsb = None
        if tokens[i][1] == "[":
            msb, lsb = int(tokens[i + 1][1]), int(tokens[i + 3][1])
            i += 5
        while True:
            name = tokens[i][1]
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if direction != "wire":
                self.ports[name] = direction
            i += 1
            if tokens[i][1] == ";":
                return i + 1
            i += 1

    def _expression(self, tokens, i):
        """Bits of an expression from the most significant, and the index after it."""
        kind, value = tokens[i][0], tokens[i][1]
        if value == "{":
            bits = []
            i += 1
            while tokens[i][1] != "}":
                more, i = self._expression(tokens, i)
                bits += more
                if tokens[i][1] == ",":
                    i += 1
            return bits, i + 1
        if kind == "num":
            return [("const", value)], i + 1
        if kind != "id":
            raise CheckError(f"{self.path}: cannot parse an expression at offset {tokens[i][2]}")
        if tokens[i + 1][1] == "[":
            first = int(tokens[i + 2][1])
            if tokens[i + 3][1] == ":":
                last = int(tokens[i + 4][1])
                step = -1 if first > last else 1
                return [f"{value}[{b}]" for b in range(first, last + step, step)], i + 6
            return [f"{value}[{first}]"], i + 4
        if value in self.widths:
            msb, lsb = self.widths[value]
            step = -1 if msb > lsb else 1
            return [f"{value}[{b}]" for b in range(msb, lsb + step, step)], i + 1
        return [value], i + 1

    def _assign(self, tokens, i):
        left, i = self._expression(tokens, i + 1)
        if tokens[i][1] != "=":
            raise CheckError(f"{self.path}: cannot parse an assign at offset {tokens[i][2]}")
        right, i = self._expression(tokens, i + 1)
        if len(left) != len(right):
            raise CheckError(f"{self.path}: assign of unequal widths at offset {tokens[i][2]}")
        for net, source in zip(left, right):
            self._drive(net, ("const", source[1]) if isinstance(source, tuple) else ("alias", source))
        return i + 1

    def _instance(self, tokens, i):
        cell = tokens[i][1]
        i += 1
        if tokens[i][1] == "#":
            raise CheckError(f"{self.path}: parameterised instance of {cell}")
        inst = Instance(cell, tokens[i][1])
        i += 2
        while tokens[i][1] != ")":
            if tokens[i][1] != ".":
                raise CheckError(f"{self.path}: positional connections on {inst.name}")
            pin = tokens[i + 1][1]
            i += 3
            start = tokens[i][2]
            if tokens[i][1] == ")":
                bits = []
            else:
                bits, i = self._expression(tokens, i)
            inst.spans[pin] = (start, tokens[i][2])
            inst.pins[pin] = bits
            i += 1
            if tokens[i][1] == ",":
                i += 1
        self.instances.append(inst)
        return i + 2

    def _drive(self, net, driver):
        if net in self.drivers:
            self.problems[net].append("more than one driver")
        self.drivers[net] = driver

    def _connect(self):
        for name, direction in self.ports.items():
            if direction == "input":
                for bit in self.port_bits(name):
                    self._drive(bit, ("port", bit))
        unknown = set()
        for inst in self.instances:
            directions = self.directions.get(base(inst.cell))
            if directions is None:
                unknown.add(inst.cell)
                continue
            for pin, bits in inst.pins.items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, str):
                            self._drive(bit, ("inst", inst, pin, index))
        if unknown:
            raise CheckError(f"no model for cells {sorted(unknown)[:8]}")

    def port_bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            return [f"{name}[{b}]" for b in range(min(msb, lsb), max(msb, lsb) + 1)]
        return [name]

    def pin_net(self, inst, pin):
        bits = inst.pins.get(pin)
        if not bits:
            raise TraceError(f"{inst.name}.{pin} is not connected")
        if len(bits) != 1 or not isinstance(bits[0], str):
            raise TraceError(f"{inst.name}.{pin} is tied to {bits[0][1]}")
        return bits[0]


def cell_directions(sram_models):
    """Pin directions of every kit cell (by its RVT name without the suffix) and SRAM model."""
    directions = {}
    files = sorted(glob.glob(os.path.join(KIT_MODELS, "*.v")))
    if not files:
        raise CheckError(f"no cell models in {KIT_MODELS}")
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text,
                                 re.S | re.M):
            pins = {}
            for decl in re.finditer(r"^\s*(input|output)\s+([^;]*);", match.group(3), re.M):
                for pin in re.sub(r"\[[^\]]*\]", "", decl.group(2)).split(","):
                    pins[pin.strip()] = decl.group(1)
            directions[base(match.group(1))] = pins
    for path in sram_models:
        text = open(path).read()
        name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
        directions[name] = {m.group(2): m.group(1) for m in
                            re.finditer(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text)}
    return directions


# trace --------------------------------------------------------------------------------------------

def back(netlist, net):
    """Follows a net back through buffers and inverters: (kind, object, inversions)."""
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"loop of buffers at {net}")
        seen.add(net)
        if net in netlist.problems:
            raise TraceError(f"{net}: {netlist.problems[net][0]}")
        driver = netlist.drivers.get(net)
        if driver is None:
            raise TraceError(f"{net} has no driver")
        if driver[0] == "alias":
            net = driver[1]
            continue
        if driver[0] == "const":
            raise TraceError(f"{net} is tied to {driver[1]}")
        if driver[0] == "port":
            return "port", driver[1], inversions
        inst, pin = driver[1], driver[2]
        cell = base(inst.cell)
        if BUFFER.match(cell) and pin == "Y":
            net = netlist.pin_net(inst, "A")
        elif INVERTER.match(cell) and pin == "Y":
            inversions += 1
            net = netlist.pin_net(inst, "A")
        elif SCAN_FLOP.match(cell) and pin == "QN":
            return "flop", inst, inversions
        else:
            raise TraceError(f"{net} is driven by {inst.cell} {inst.name}.{pin}")


def clock_of(netlist, inst, memo):
    """The clock port behind a flop's CLK pin, through buffers, inverters and clock gates, with
    the active edge where it is not the rising edge."""
    try:
        start = netlist.pin_net(inst, "CLK")
    except TraceError as error:
        return f"none ({error})"
    net = start
    path = []
    inversions = 0
    while net not in memo:
        if net in (seen for seen, _ in path):
            memo[net] = (f"none (loop at {net})", 0)
            break
        path.append((net, inversions))
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "const" or net in netlist.problems:
            memo[net] = (f"none ({net})", 0)
            break
        if driver[0] == "alias":
            net = driver[1]
            continue
        if driver[0] == "port":
            memo[net] = (driver[1], 0)
            break
        source, pin = driver[1], driver[2]
        cell = base(source.cell)
        try:
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
                inversions += 1 if INVERTER.match(cell) else 0
                net = netlist.pin_net(source, "A")
            elif CLOCK_GATE.match(cell) and pin == "GCLK":
                net = netlist.pin_net(source, "CLK")
            else:
                memo[net] = (f"none ({source.cell} {source.name})", 0)
                break
        except TraceError as error:
            memo[net] = (f"none ({error})", 0)
            break
    port, tail = memo[net]
    for seen, count in path:
        memo[seen] = (port, tail + inversions - count)
    port, count = memo[start]
    falling = base(inst.cell)[3] == "L"
    if count % 2:
        falling = not falling
    return f"{port} (falling)" if falling else port


def sync_first_stage(name, sync_instances):
    """A flop named meta directly inside a tfec_sync2 instance or an instance named u_sync*."""
    parts = name.split(".")
    for outer, inner in zip(parts, parts[1:]):
        if re.match(r"meta($|\$|\[)", inner) and (outer in sync_instances or
                                                 fnmatch.fnmatch(outer, "u_sync*")):
            return True
    return False


def tfec_sync2_instances():
    names = set()
    for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")):
        names.update(re.findall(r"^\s*tfec_sync2\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(",
                                open(path).read(), re.M | re.S))
    return names


def trace(netlist, chains):
    """Per chain: dict of flops (scan_in end first), inversions, clocks, failures."""
    sync_instances = tfec_sync2_instances()
    on_chain = {}
    memo = {}
    results = []
    for chain in range(chains):
        result = {"chain": chain, "flops": [], "inversions": 0, "clocks": [], "fail": []}
        results.append(result)
        try:
            if f"scan_out[{chain}]" not in netlist.port_bits("scan_out") or \
                    f"scan_in[{chain}]" not in netlist.port_bits("scan_in"):
                raise TraceError(f"no port scan_in[{chain}] or scan_out[{chain}]")
            kind, obj, inversions = back(netlist, f"scan_out[{chain}]")
            flops = []
            while kind == "flop":
                if obj.name in on_chain:
                    raise TraceError(f"{obj.name} already on chain {on_chain[obj.name]}")
                on_chain[obj.name] = chain
                flops.append(obj)
                kind, obj, more = back(netlist, netlist.pin_net(obj, "SI"))
                inversions += more
            if obj != f"scan_in[{chain}]":
                raise TraceError(f"chain starts at port {obj}, not scan_in[{chain}]")
            if not flops:
                raise TraceError("no flop between scan_in and scan_out")
        except TraceError as error:
            result["fail"].append(f"cannot trace: {error}")
            result["traced"] = False
            continue
        flops.reverse()
        result["traced"] = True
        result["flops"] = flops
        result["inversions"] = inversions + len(flops)
        clocks = collections.Counter(clock_of(netlist, flop, memo) for flop in flops)
        result["clocks"] = sorted(clocks)
        if len(clocks) != 1 or not all(c in ("core_clk", "ring_clk") for c in clocks):
            result["fail"].append("clocks " + ", ".join(f"{c} x{n}" for c, n in clocks.items()))
        if sync_first_stage(flops[-1].name, sync_instances):
            result["fail"].append(f"ends on synchroniser first stage {flops[-1].name}")
        result["last"] = flops[-1].name
    scan = [inst for inst in netlist.instances if SCAN_FLOP.match(base(inst.cell))]
    plain = [inst for inst in netlist.instances
             if PLAIN_SEQUENTIAL.match(base(inst.cell)) and not SCAN_FLOP.match(base(inst.cell))
             and not CLOCK_GATE.match(base(inst.cell))]
    off = [inst.name for inst in scan if inst.name not in on_chain]
    firsts = [inst for inst in scan if sync_first_stage(inst.name, sync_instances)]
    return results, {"scan": len(scan), "plain": [i.name for i in plain], "off": off,
                     "first_stages": len(firsts)}


# break --------------------------------------------------------------------------------------------

def write_broken(netlist, results, spec, path):
    parts = spec.split(":")
    mode = parts[0]
    chain = int(parts[1]) if len(parts) > 1 else 0
    if mode not in ("cut", "swap", "se") or not results[chain]["traced"]:
        raise CheckError(f"--break {spec}: unknown mode or chain {chain} not traced")
    flops = results[chain]["flops"]
    pos = int(parts[2]) if len(parts) > 2 else len(flops) // 2
    target = flops[pos]
    edits = []
    if mode == "cut":
        edits.append((target.spans["SI"], ""))
        what = f"SI of {target.name} (chain {chain}, flop {pos}) left open"
    elif mode == "se":
        edits.append((target.spans["SE"], "1'b0"))
        what = f"SE of {target.name} (chain {chain}, flop {pos}) tied to 0"
    else:
        other_chain = (chain + 1) % len(results)
        other = results[other_chain]["flops"][pos]
        text_a = netlist.text[slice(*target.spans["SI"])]
        text_b = netlist.text[slice(*other.spans["SI"])]
        edits += [(target.spans["SI"], text_b), (other.spans["SI"], text_a)]
        what = (f"SI nets of {target.name} (chain {chain}) and {other.name} (chain {other_chain}),"
                f" flop {pos}, exchanged")
    text = netlist.text
    for (start, end), new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    return what


# simulation ---------------------------------------------------------------------------------------

def cell_copies(out):
    """Run-time copies of the kit's models for each threshold voltage, with a flop delay."""
    folder = os.path.join(out, "cells")
    os.makedirs(folder, exist_ok=True)
    files = []
    for vt in ("R", "L", "SL"):
        for path in sorted(glob.glob(os.path.join(KIT_MODELS, "*.v"))):
            text = open(path).read()
            if os.path.basename(path) == "dff.v":
                continue
            if "_SEQ_" in path:
                text, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLOCK_TO_Q_NS}) (\2, ",
                                      text, flags=re.M)
                if count < 8:
                    raise CheckError(f"{path}: flop outputs not found for the delay")
            if vt != "R":
                text = re.sub(r"^(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{vt}", text,
                              flags=re.M)
            copy = os.path.join(folder, f"{vt}_{os.path.basename(path)}")
            with open(copy, "w") as handle:
                handle.write(text)
            files.append(copy)
    return files


def vectors(results, chains, seed, out):
    """Writes stim.mem and expect.mem; returns the cycle count."""
    rng = random.Random(seed)
    longest = max([len(r["flops"]) for r in results if r["traced"]] or [1])
    length = 1 + WALK_ZEROS + longest + RANDOM_EXTRA
    cycles = length + longest + 2
    stim = [[0] * chains for _ in range(cycles)]
    expect = [["x"] * chains for _ in range(cycles)]
    for result in results:
        chain = result["chain"]
        sequence = [1] + [0] * WALK_ZEROS + [rng.getrandbits(1) for _ in range(longest + RANDOM_EXTRA)]
        sequence += [0] * (cycles - len(sequence))
        for u in range(cycles):
            stim[u][chain] = sequence[u]
        if not result["traced"]:
            continue
        size = len(result["flops"])
        parity = result["inversions"] % 2
        for u in range(size, cycles):
            expect[u][chain] = str(sequence[u - size] ^ parity)
    with open(os.path.join(out, "stim.mem"), "w") as handle:
        for row in stim:
            handle.write("".join(str(b) for b in reversed(row)) + "\n")
    with open(os.path.join(out, "expect.mem"), "w") as handle:
        for row in expect:
            handle.write("".join(reversed(row)) + "\n")
    return cycles


def simulate(netlist_path, chains, cycles, out, sram_models):
    bench = os.path.join(ROOT, "tests", "scan", "scan_flush_tb.sv")
    binary = os.path.join(out, "scan_flush.vvp")
    files = cell_copies(out) + sram_models + [os.path.abspath(netlist_path), bench]
    compile_log = os.path.join(out, "iverilog.log")
    command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", binary,
               f"-Pscan_flush_tb.CHAINS={chains}", f"-Pscan_flush_tb.CYCLES={cycles}"] + files
    with open(compile_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            raise CheckError(f"iverilog failed; see {compile_log}")
    sim_log = os.path.join(out, "vvp.log")
    command = ["vvp", "-n", binary, f"+stim={os.path.join(out, 'stim.mem')}",
               f"+expect={os.path.join(out, 'expect.mem')}"]
    with open(sim_log, "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    text = open(sim_log).read()
    if code or f"scan_flush_tb: done {cycles} cycles" not in text:
        raise CheckError(f"simulation did not finish; see {sim_log}")
    flush = {}
    for match in re.finditer(r"scan_flush_tb: chain (\d+) checked (\d+) mismatches (\d+) first (-?\d+)",
                             text):
        flush[int(match.group(1))] = tuple(int(g) for g in match.group(2, 3, 4))
    return flush


# main ---------------------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break", dest="break_spec", metavar="MODE[:CHAIN[:POS]]")
    parser.add_argument("--no-sim", action="store_true", help="trace only; the run then fails")
    args = parser.parse_args()
    start = time.time()
    try:
        os.makedirs(args.out, exist_ok=True)
        srams = sorted(glob.glob(os.path.join(ROOT, "sim", "fakeram7_*.sv")))
        directions = cell_directions(srams)
        if not os.path.isfile(args.netlist):
            raise CheckError(f"no netlist {args.netlist}")
        netlist = Netlist(args.netlist, directions)
        results, totals = trace(netlist, args.chains)
        if args.break_spec:
            path = os.path.join(args.out, "broken.v")
            print("scan_flush: broken copy:", write_broken(netlist, results, args.break_spec, path))
            netlist = Netlist(path, directions)
            results, totals = trace(netlist, args.chains)
        else:
            # the simulation reads the text that was traced, should the netlist be rewritten meanwhile
            path = os.path.join(args.out, "netlist.v")
            with open(path, "w") as handle:
                handle.write(netlist.text)
        with open(os.path.join(args.out, "chains.txt"), "w") as handle:
            for result in results:
                for position, flop in enumerate(result["flops"]):
                    handle.write(f"{result['chain']} {position} {flop.cell} {flop.name}\n")
        print(f"scan_flush: {args.netlist}: {totals['scan']} scan flops, {totals['first_stages']}"
              f" synchroniser first stages, traced in {time.time() - start:.0f} s")
        flush = None
        if not args.no_sim:
            cycles = vectors(results, args.chains, args.seed, args.out)
            sim_start = time.time()
            flush = simulate(path, args.chains, cycles, args.out, srams)
            print(f"scan_flush: {cycles} shift cycles simulated in {time.time() - sim_start:.0f} s")
    except CheckError as error:
        print(f"scan_flush: cannot run: {error}")
        print("scan_flush: FAIL")
        return 2
    failed = False
    for result in results:
        chain = result["chain"]
        fails = list(result["fail"])
        if flush is None:
            fails.append("not simulated")
        elif result["traced"] and not result["fail"]:
            checked, mismatches, first = flush.get(chain, (0, 0, -1))
            if checked == 0:
                fails.append("flush: no cycle checked")
            elif mismatches:
                fails.append(f"flush: {mismatches} of {checked} cycles wrong, first at cycle {first}")
        flush_text = f"flush {flush[chain][0]} cycles" if flush and chain in flush and \
            result["traced"] and not result["fail"] else "flush -"
        verdict = "FAIL" if fails else "PASS"
        failed |= bool(fails)
        polarity = "-" if not result["traced"] else "inverting" if result["inversions"] % 2 else "true"
        print(f"chain {chain:2d}  {'/'.join(result['clocks']) or '-':9s}  {len(result['flops']):5d} flops"
              f"  {polarity:9s}  {flush_text:18s}  {verdict}"
              + (f"  ({'; '.join(fails)})" if fails else ""))
    if totals["off"]:
        failed = True
        print(f"scan flops on no chain: {len(totals['off'])}, such as {totals['off'][:3]}  FAIL")
    if totals["plain"]:
        failed = True
        print(f"sequential cells without scan: {len(totals['plain'])}, such as {totals['plain'][:3]}"
              "  FAIL")
    on_chains = sum(len(r["flops"]) for r in results)
    print(f"scan_flush: {on_chains} of {totals['scan']} scan flops on {args.chains} chains,"
          f" {time.time() - start:.0f} s: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
