"""Shared helpers of the ECO stages (release 1.2 on the routed release 1.1 database).

The stages run in OpenROAD's Python (openroad -python). The layout tool of the release flow writes a
database of a newer schema than OpenROAD reads, so the first stage reads the release's final DEF,
which that flow writes from the same database (flow/common.tcl, write_stage); later stages pass
OpenROAD databases.
"""
import json
import math
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
LEFS = ([f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"]
        + [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        + [f"{PLATFORM}/lef/{macro}.lef" for macro in ("fakeram7_64x256", "fakeram7_256x256")])
DOMAINS = ("core_clk", "ring_clk")
# scan chains: core_clk on 0 to 14, ring_clk alone on 15 (flow/scan_stitch.tcl)
CHAINS = {"core_clk": list(range(15)), "ring_clk": [15]}

_start = time.time()


def log(stage, text):
    print(f"{stage}: {text}", flush=True)


def elapsed():
    return time.time() - _start


def env(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f"eco: environment variable {name} is not set")
    return value


def load(path):
    """Reads a stage database (.odb) or, for the release, its DEF with the kit's LEFs."""
    tech = Tech()
    if path.endswith(".def"):
        for lef in LEFS:
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(path)
    else:
        design = Design(tech)
        design.readDb(path)
    threads = os.environ.get("FLOW_THREADS", "4")
    design.evalTclString(f"set_thread_count {threads}")
    return tech, design, design.getBlock()


def save(design, out):
    """Writes OUT.odb and OUT.def (as flow/common.tcl's write_stage)."""
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    design.writeDb(out + ".odb")
    design.evalTclString(f"write_def {{{out}.def}}")


def tcl(design, command):
    return design.evalTclString(command)


# names: the database keeps the DEF's escapes (u_ring.addr\[0\]$_DFF_P_); change lists may give the
# netlist's plain form (u_ring.addr[0]$_DFF_P_)
def escape(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def find_inst(block, name):
    for candidate in (name, escape(name), unescape(name)):
        inst = block.findInst(candidate)
        if inst is not None:
            return inst
    return None


def find_net(block, name):
    for candidate in (name, escape(name), unescape(name)):
        net = block.findNet(candidate)
        if net is not None:
            return net
    return None


def um(block, dbu):
    return dbu / block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def is_fill(inst):
    return inst.getMaster().getType() == "CORE_SPACER"


def is_tap(inst):
    return inst.getMaster().getType() == "CORE_WELLTAP"


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


# clock leaves of a domain: the nets driven by the tree's leaf buffers (clkbuf_leaf_*) whose clock comes
# from the domain's port through buffers and inverters only (no clock gate on the way). The tree has
# two kinds: leaves that feed clock gates, an early tap whose gates drive trees of their own, and leaves
# that feed registers. KIND "gate" or "register" keeps the leaves that feed such sinks (all leaves if
# none does), so that a new clock gate and a new register arrive as the release's do.
def clock_leaves(block, domain, kind=None):
    leaves = {"gate": [], "register": [], "all": []}
    for inst in block.getInsts():
        if not inst.getName().startswith("clkbuf_leaf_"):
            continue
        outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
        inputs = [i for i in inst.getITerms() if i.isInputSignal()]
        if len(outputs) != 1 or len(inputs) != 1 or outputs[0].getNet() is None:
            continue
        if ungated_port(inputs[0].getNet()) != domain:
            continue
        net = outputs[0].getNet()
        leaves["all"].append(net)
        sinks = {i.getInst().getMaster().getName()[:3] for i in net.getITerms() if i.isInputSignal()}
        if "ICG" in sinks:
            leaves["gate"].append(net)
        if sinks & {"SDF", "DFF"}:
            leaves["register"].append(net)
    if not leaves["all"]:
        sys.exit(f"eco: no clock leaf nets of {domain}")
    return leaves.get(kind) or leaves["all"]


def ungated_port(net):
    """The clock port that reaches NET through buffers and inverters only, else None."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drv = driver(net)
        if drv is None or not is_repeater(drv.getInst().getMaster().getName()):
            return None
        inputs = [i for i in drv.getInst().getITerms() if i.isInputSignal()]
        net = inputs[0].getNet()
    return None


def net_points(net, skip=None):
    points = []
    for iterm in net.getITerms():
        if skip is not None and iterm.getInst().getName() == skip:
            continue
        if iterm.getInst().isPlaced():
            points.append(centre(iterm.getInst()))
    return points


def nearest_net(nets, point, skip=None):
    """The net with a pin (driver or load) nearest to POINT."""
    best, best_d = None, None
    for net in nets:
        for (x, y) in net_points(net, skip):
            dist = abs(x - point[0]) + abs(y - point[1])
            if best_d is None or dist < best_d:
                best, best_d = net, dist
    return best, best_d


def scan_enable_nets(block):
    """scan_en and the nets of its buffer tree with the same polarity that reach SE pins (scan flops
    and clock gates): a new SE pin joins the nearest of them."""
    port = block.findNet("scan_en")
    if port is None:
        sys.exit("eco: no scan_en net")
    result = []
    stack = [(port, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        feeds_se = False
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SE":
                feeds_se = True
            elif pin == "A" and is_repeater(master):
                out = [o for o in iterm.getInst().getITerms() if o.isOutputSignal()]
                if out and out[0].getNet() is not None:
                    stack.append((out[0].getNet(), inversions + (1 if "INV" in master else 0)))
        if feeds_se and inversions % 2 == 0:
            result.append(net)
    return result


# scan chains: from scan_in[k] through buffers and inverters to the next SI pin
def _next_si(net, depth=0):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDF") and pin == "SI":
            found.append(iterm)
        elif pin == "A" and is_repeater(master) and depth < 20:
            out = [o for o in inst.getITerms() if o.isOutputSignal()]
            if out and out[0].getNet() is not None:
                found += _next_si(out[0].getNet(), depth + 1)
    return found


def trace_chains(block, count=16):
    """Flops of each chain in order from scan_in[k]; checks that each chain reaches scan_out[k]."""
    chains = []
    for k in range(count):
        bterm = block.findBTerm(f"scan_in[{k}]")
        net = bterm.getNet()
        flops = []
        while True:
            nxt = _next_si(net)
            if not nxt:
                break
            if len(nxt) != 1:
                sys.exit(f"eco: chain {k} forks after {len(flops)} flops: "
                         f"{[i.getInst().getName() for i in nxt]}")
            inst = nxt[0].getInst()
            if any(inst.getName() == f.getName() for f in flops[-3:]):
                sys.exit(f"eco: chain {k} loops at {inst.getName()}")
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
        # the end: the last QN reaches scan_out[k] through buffers and inverters
        out = block.findBTerm(f"scan_out[{k}]")
        if not _reaches_bterm(net, out.getName()):
            sys.exit(f"eco: chain {k} ends at {flops[-1].getName() if flops else 'scan_in'} "
                     f"without reaching {out.getName()}")
        chains.append(flops)
    return chains


def _reaches_bterm(net, name, depth=0):
    if any(b.getName() == name for b in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "A" \
                and is_repeater(iterm.getInst().getMaster().getName()) and depth < 20:
            out = [o for o in iterm.getInst().getITerms() if o.isOutputSignal()]
            if out and out[0].getNet() is not None and _reaches_bterm(out[0].getNet(), name, depth + 1):
                return True
    return False


def clock_domain(iterm):
    """The clock port behind a clock pin, through clock gates, buffers and inverters."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drv = driver(net)
        if drv is None:
            return None
        inst = drv.getInst()
        nxt = None
        for other in inst.getITerms():
            if other.isInputSignal() and other.getMTerm().getName() in ("CLK", "A"):
                nxt = other
        if nxt is None:
            return None
        net = nxt.getNet()
    return None


def read_json(path):
    with open(path) as handle:
        return json.load(handle)


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle, indent=1, sort_keys=True)
        handle.write("\n")


def odb_net_create(block, name):
    net = odb.dbNet_create(block, name)
    if net is None:
        sys.exit(f"eco: net {name} cannot be created")
    net.setSigType("SIGNAL")
    return net


def odb_inst_create(block, master, name):
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        sys.exit(f"eco: cell {name} cannot be created")
    return inst


def is_repeater(master_name):
    """Buffers, inverters (CKINVDC among them) and hold cells: one input A, one output."""
    return re.search(r"BUF|INV|^HB\d", master_name) is not None
