"""ECO stage 1, edit: the change list applied to the release database.

Removes the listed cells (only these), creates the new cells (registers as their scan twins, as
flow/scan_swap.tcl maps them: DFFHQNx<d> to SDFHx<d>, DFFLQNx<d> to SDFLx<d>, same threshold voltage),
creates the new nets, connects the pins and makes the listed reconnections. Clock pins on a clock
reference take the clock leaf net of their domain nearest to the cell's estimated place (the centroid
of the cells it connects to), and clock pins on a gated-clock reference (gclock:NET, a clock gate of
the layout) the leaf net of that gate's tree nearest to it; SE pins of new scan flops and clock gates take the nearest net of the
scan_en tree of the same polarity; each tied pin gets a tie cell of its own. SI pins are left for the
scan stage. A clock gate takes a leaf that feeds clock gates and a register one that feeds registers,
as in the release's tree (eco_lib.clock_leaves).
Settings: ECO_IN (release DEF), ECO_CHANGE (change list), ECO_OUT (path without suffix).
Writes ECO_OUT.odb, ECO_OUT.def and ECO_OUT.json (the record that the later stages read).
"""
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_lib as E  # noqa: E402
from eco_placement import estimate_positions  # noqa: E402

STAGE = "edit"
change_path = E.env("ECO_CHANGE")
out = E.env("ECO_OUT")
tech, design, block = E.load(E.env("ECO_IN"))
db = tech.getDB()
change = E.read_json(change_path)
errors = []


def fail(text):
    errors.append(text)


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no master {name}")
    return found


def scan_twin(name):
    match = re.fullmatch(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)", name)
    if match:
        return f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"
    if re.fullmatch(r"SDF[HL]x\d_ASAP7_75t_\w+", name):
        return name
    fail(f"register master {name} has no scan twin")
    return name


start_insts = sum(1 for _ in block.getInsts())
touched = set()          # nets whose pins change: their wires are rebuilt in the route stage

# --- checks of the list against the release database --------------------------------------------
adds = change.get("add", [])
removes = change.get("remove", [])
connects = change.get("connect", [])
new_nets = change.get("nets", [])
for entry in removes:
    if E.find_inst(block, entry["inst"]) is None:
        fail(f"remove: no cell {entry['inst']}")
for entry in connects:
    inst = E.find_inst(block, entry["inst"])
    if inst is None:
        fail(f"connect: no cell {entry['inst']}")
        continue
    iterm = inst.findITerm(entry["pin"])
    if iterm is None:
        fail(f"connect: {entry['inst']} has no pin {entry['pin']}")
        continue
    now = iterm.getNet()
    if entry.get("was") and (now is None or E.unescape(now.getName()) != E.unescape(entry["was"])):
        fail(f"connect: {entry['inst']}/{entry['pin']} is on {now.getName() if now else 'no net'}, "
             f"the list says {entry['was']}")
names = Counter(E.escape(entry["inst"]) for entry in adds)
for name, count in names.items():
    if count > 1:
        fail(f"add: {name} listed {count} times")
    if block.findInst(name) is not None and name not in {E.escape(r["inst"]) for r in removes}:
        fail(f"add: {name} exists in the release")
for entry in adds:
    if entry.get("register"):
        entry["_master"] = scan_twin(entry["master"])
    else:
        entry["_master"] = entry["master"]
    master(entry["_master"])
    if entry.get("register") and entry.get("clock_domain") not in E.DOMAINS:
        fail(f"add: register {entry['inst']} has clock domain {entry.get('clock_domain')}")
declared = {E.escape(n["name"]) for n in new_nets}
for entry in adds + connects:
    pins = entry["pins"].values() if "pins" in entry else [entry["net"]]
    for ref in pins:
        kind, _, value = ref.partition(":")
        if kind not in ("net", "new", "clock", "gclock", "tie"):
            fail(f"{entry['inst']}: net reference {ref} is of no known kind")
        elif kind in ("net", "gclock") and E.find_net(block, value) is None:
            fail(f"{entry['inst']}: no release net {value}")
        elif kind == "new" and E.escape(value) not in declared:
            fail(f"{entry['inst']}: new net {value} is not in the list's nets")
        elif kind == "clock" and value not in E.DOMAINS:
            fail(f"{entry['inst']}: clock {value} is not core_clk or ring_clk")
        elif kind == "tie" and value not in ("0", "1"):
            fail(f"{entry['inst']}: tie {value} is not 0 or 1")
if errors:
    for text in errors:
        E.log(STAGE, "error: " + text)
    sys.exit(f"{STAGE}: {len(errors)} errors in {change_path}")

# --- removals ------------------------------------------------------------------------------------
removed = []
for entry in removes:
    inst = E.find_inst(block, entry["inst"])
    for iterm in E.signal_iterms(inst):
        if iterm.getNet() is not None:
            touched.add(iterm.getNet().getName())
    removed.append({"inst": inst.getName(), "master": inst.getMaster().getName(),
                    "location": list(inst.getLocation())})
    E.odb.dbInst_destroy(inst)
E.log(STAGE, f"{len(removed)} cells removed")

# --- new nets and cells --------------------------------------------------------------------------
nets = {}
for entry in new_nets:
    name = E.escape(entry["name"])
    net = block.findNet(name)
    if net is not None:
        sys.exit(f"{STAGE}: new net {name} exists in the release")
    nets[name] = E.odb_net_create(block, name)
added = []
new_insts = {}
for entry in adds:
    name = E.escape(entry["inst"])
    inst = E.odb_inst_create(block, db.findMaster(entry["_master"]), name)
    new_insts[name] = inst
    role = "register" if entry.get("register") else (
        "clock_gate" if entry["_master"].startswith("ICG") else "logic")
    added.append({"inst": name, "master": entry["_master"], "listed_master": entry["master"],
                  "role": role, "unit": entry.get("unit"), "clock_domain": entry.get("clock_domain"),
                  "register": bool(entry.get("register"))})

# data pins first (net: and new:), so that the estimated places can anchor the clock and tie choices
for entry in adds:
    inst = new_insts[E.escape(entry["inst"])]
    for pin, ref in entry["pins"].items():
        kind, _, value = ref.partition(":")
        iterm = inst.findITerm(pin)
        if iterm is None:
            sys.exit(f"{STAGE}: {entry['inst']} ({entry['_master']}) has no pin {pin}")
        if kind == "net":
            net = E.find_net(block, value)
        elif kind == "new":
            net = nets[E.escape(value)]
        else:
            continue
        iterm.connect(net)
        touched.add(net.getName())
for entry in connects:
    inst = E.find_inst(block, entry["inst"])
    kind, _, value = entry["net"].partition(":")
    if kind not in ("net", "new"):
        continue
    iterm = inst.findITerm(entry["pin"])
    if iterm.getNet() is not None:
        touched.add(iterm.getNet().getName())
        iterm.disconnect()
    net = E.find_net(block, value) if kind == "net" else nets[E.escape(value)]
    iterm.connect(net)
    touched.add(net.getName())

# estimated places of the new cells: centroids over data nets, iterated over links between new cells
positions = estimate_positions(block, list(new_insts.values()))

# clocks, scan enables and ties
leaves = {(domain, kind): E.clock_leaves(block, domain, kind)
          for domain in E.DOMAINS for kind in ("gate", "register")}
se_nets = E.scan_enable_nets(block)
ties = []
clock_choice = {}


def tie_cell(value, point, for_name):
    tie_master = db.findMaster("TIEHIx1_ASAP7_75t_R" if value == "1" else "TIELOx1_ASAP7_75t_R")
    name = f"eco_tie_{len(ties)}"
    inst = E.odb_inst_create(block, tie_master, name)
    net = E.odb_net_create(block, f"eco_tie_{len(ties)}_net")
    inst.findITerm("H" if value == "1" else "L").connect(net)
    ties.append(name)
    positions[name] = point
    added.append({"inst": name, "master": tie_master.getName(), "listed_master": None, "role": "tie",
                  "unit": None, "clock_domain": None, "register": False, "for": for_name})
    return net


def gated_leaves(root):
    """The leaf nets of the clock tree that the layout built below a clock gate's output net ROOT: the
    nets reached from ROOT through repeaters that feed a register; ROOT itself when it has none."""
    leaves, todo, seen = [], [root], set()
    while todo:
        net = todo.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        sinks = [i for i in net.getITerms() if i.isInputSignal()]
        if any(i.getInst().getMaster().getName()[:3] in ("SDF", "DFF") for i in sinks):
            leaves.append(net)
        for iterm in sinks:
            inst = iterm.getInst()
            if E.is_repeater(inst.getMaster().getName()):
                todo += [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None]
    return leaves or [root]


def resolve(ref, inst_name, point, sink="register"):
    kind, _, value = ref.partition(":")
    if kind == "clock":
        net, dist = E.nearest_net(leaves[(value, sink)], point)
        clock_choice[inst_name] = {"net": net.getName(), "distance_um": round(E.um(block, dist), 2)}
        return net
    if kind == "gclock":
        # a register behind a clock gate of the layout joins the nearest leaf of that gate's tree
        net, dist = E.nearest_net(gated_leaves(E.find_net(block, value)), point)
        clock_choice[inst_name] = {"net": net.getName(), "distance_um": round(E.um(block, dist), 2)}
        return net
    if kind == "tie":
        return tie_cell(value, point, inst_name)
    return None


for entry in adds:
    name = E.escape(entry["inst"])
    inst = new_insts[name]
    point = positions[name]
    sink = "gate" if inst.getMaster().getName().startswith("ICG") else "register"
    for pin, ref in entry["pins"].items():
        net = resolve(ref, name, point, sink)
        if net is not None:
            inst.findITerm(pin).connect(net)
            touched.add(net.getName())
    master_name = inst.getMaster().getName()
    se = inst.findITerm("SE")
    if se is not None and (entry.get("register") or master_name.startswith("ICG")):
        listed = entry["pins"].get("SE")
        if listed is None or listed in ("net:scan_en",):
            if se.getNet() is not None:
                se.disconnect()
            net, _ = E.nearest_net(se_nets, point)
            se.connect(net)
            touched.add(net.getName())
for entry in connects:
    kind = entry["net"].partition(":")[0]
    if kind in ("net", "new"):
        continue
    inst = E.find_inst(block, entry["inst"])
    iterm = inst.findITerm(entry["pin"])
    if iterm.getNet() is not None:
        touched.add(iterm.getNet().getName())
        iterm.disconnect()
    net = resolve(entry["net"], inst.getName(), E.centre(inst))
    iterm.connect(net)
    touched.add(net.getName())

# --- checks of the result ------------------------------------------------------------------------
problems = []
warnings = []
for entry in new_nets:
    net = nets[E.escape(entry["name"])]
    drivers = [i for i in net.getITerms() if i.isOutputSignal()]
    want_inst, _, want_pin = entry["driver"].rpartition("/")
    if len(drivers) != 1 or E.unescape(drivers[0].getInst().getName()) != E.unescape(want_inst) \
            or drivers[0].getMTerm().getName() != want_pin:
        problems.append(f"new net {net.getName()}: drivers "
                        f"{[d.getInst().getName() + '/' + d.getMTerm().getName() for d in drivers]}, "
                        f"listed {entry['driver']}")
destroyed_nets = []
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    iterms = list(net.getITerms())
    bterms = list(net.getBTerms())
    if not iterms and not bterms:
        destroyed_nets.append(name)
        E.odb.dbNet_destroy(net)
        continue
    drivers = [i for i in iterms if i.isOutputSignal()] + [b for b in bterms if b.getIoType() == "INPUT"]
    loads = [i for i in iterms if i.isInputSignal()] + [b for b in bterms if b.getIoType() == "OUTPUT"]
    if len(drivers) != 1:
        problems.append(f"net {name}: {len(drivers)} drivers")
    if not loads:
        warnings.append(f"net {name}: no load left")
for inst in new_insts.values():
    for iterm in E.signal_iterms(inst):
        pin = iterm.getMTerm().getName()
        if iterm.getNet() is None and iterm.isInputSignal() and pin != "SI":
            problems.append(f"{inst.getName()}/{pin}: input left open")
touched -= set(destroyed_nets)
for text in problems:
    E.log(STAGE, "problem: " + text)
for text in warnings:
    E.log(STAGE, "warning: " + text)

roles = Counter(a["role"] for a in added)
E.log(STAGE, f"{len(added)} cells added ({', '.join(f'{n} {r}' for r, n in sorted(roles.items()))}), "
             f"{len(removed)} removed, {len(connects)} reconnected pins, {len(nets)} new nets, "
             f"{len(touched)} nets with changed pins, {len(destroyed_nets)} nets left empty and removed")
for name, choice in sorted(clock_choice.items()):
    E.log(STAGE, f"clock leaf of {name}: {choice['net']} ({choice['distance_um']} um)")
record = {
    "change": os.path.abspath(change_path),
    "start_insts": start_insts,
    "added": added,
    "removed": removed,
    "connected": [{k: v for k, v in c.items() if k != "reason"} for c in connects],
    "new_nets": sorted(nets),
    "touched_nets": sorted(touched),
    "clock_choice": clock_choice,
    "estimated_positions": {k: [round(v[0]), round(v[1])] for k, v in positions.items()},
    "problems": problems,
    "warnings": warnings,
}
E.save(design, out)
E.write_json(out + ".json", record)
E.log(STAGE, f"done in {E.elapsed():.0f} s")
if problems:
    sys.exit(f"{STAGE}: {len(problems)} problems in the edited netlist")
