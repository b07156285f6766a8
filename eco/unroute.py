"""ECO stage 4, route, first part: the nets to reroute, their wires taken away.

Rerouted: every net whose pins changed in the edit and scan stages (or in a repair round), and every
start net in the way of a new cell, found geometrically from the wires: an M1 or V1 shape over the cell's
outline (widened by 36 nm), or an M2 shape or V1 via over one of its signal pins (widened by 72 nm). Their wires are destroyed here, and eco/route.tcl
routes them in the layout tool. Writes ECO_OUT.odb, .def, .json and ECO_OUT.nets (the rerouted nets).
Settings: ECO_IN (scan stage database), ECO_OUT, ECO_ROUND (empty, or fix for a repair round).
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_lib as E  # noqa: E402

STAGE = "unroute"
src = E.env("ECO_IN")
out = E.env("ECO_OUT")
tech, design, block = E.load(src)
record = E.read_json(os.path.splitext(src)[0] + ".json")
odb = E.odb
# ECO_ROUND: the change list's cells and nets (default) or a repair round's ("fix")
suffix = "_" + os.environ["ECO_ROUND"] if os.environ.get("ECO_ROUND") else ""
new_names = {a["inst"] for a in record["added" + suffix]}
new_insts = [block.findInst(n) for n in new_names]
changed = {n for n in record["touched_nets" + suffix] if block.findNet(n) is not None}

# start nets in the way of a new cell: M1 and V1 shapes over its outline (widened by the M1 spacing of
# 18 nm, rounded up), and M2 shapes over its signal pins (widened by one M2 pitch), where they would
# take the pins' access
BODY_MARGIN = 36
PIN_MARGIN = 72
bodies = []
pins = []
for k, inst in enumerate(new_insts):
    b = inst.getBBox()
    bodies.append((b.xMin() - BODY_MARGIN, b.yMin() - BODY_MARGIN, b.xMax() + BODY_MARGIN, b.yMax() + BODY_MARGIN, k))
    for iterm in E.signal_iterms(inst):
        p = iterm.getBBox()
        pins.append((p.xMin() - PIN_MARGIN, p.yMin() - PIN_MARGIN, p.xMax() + PIN_MARGIN, p.yMax() + PIN_MARGIN, k))
boxes = [box[:4] for box in bodies]


def hits(rect, where):
    return [k for (x0, y0, x1, y1, k) in where
            if rect.xMax() > x0 and rect.xMin() < x1 and rect.yMax() > y0 and rect.yMin() < y1]


# nets whose pins lie within REACH of a new cell: only their wires are decoded
REACH = 20000


def near(net):
    for iterm in net.getITerms():
        x, y = E.centre(iterm.getInst())
        for (x0, y0, x1, y1) in boxes:
            if x0 - REACH < x < x1 + REACH and y0 - REACH < y < y1 + REACH:
                return True
    return False


def wire_shapes(wire):
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(shape):
            yield shape.shape


conflicts = {}
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    if not near(net):
        continue
    for s in wire_shapes(wire):
        if s.isVia():
            via = s.getTechVia()
            if via is None or via.getBottomLayer().getName() != "M1":
                continue
            found = hits(s.getBox(), bodies) + hits(s.getBox(), pins)
            layer = "V1"
        else:
            layer = s.getTechLayer().getName()
            if layer == "M1":
                found = hits(s.getBox(), bodies)
            elif layer == "M2":
                found = hits(s.getBox(), pins)
            else:
                continue
        if found:
            conflicts[net.getName()] = [layer] + sorted({new_insts[k].getName() for k in found})
            break
E.log(STAGE, f"{len(changed)} nets with changed pins, {len(conflicts)} start nets in the way of new cells")
for name, cells in sorted(conflicts.items()):
    E.log(STAGE, f"in the way on {cells[0]}: {name} over {' '.join(cells[1:])}")
by_layer = {}
for cells in conflicts.values():
    by_layer[cells[0]] = by_layer.get(cells[0], 0) + 1
E.log(STAGE, "in the way by layer: " + ", ".join(f"{k} {v}" for k, v in sorted(by_layer.items())))

reroute = sorted(changed | set(conflicts))
clock_reroute = [n for n in reroute if block.findNet(n).getSigType() == "CLOCK"]
E.log(STAGE, f"{len(reroute)} nets to reroute, {len(clock_reroute)} of them clock nets: {' '.join(clock_reroute)}")

# the wires of the rerouted nets go; the layout tool routes them (eco/route.tcl)
destroyed = 0
for name in reroute:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
        destroyed += 1
E.log(STAGE, f"wires destroyed on {destroyed} nets")
with open(out + ".nets", "w") as handle:
    handle.write("\n".join(reroute) + "\n")
record["route" + suffix] = {"changed": sorted(changed), "in_the_way": conflicts, "rerouted": reroute}
E.save(design, out)
E.write_json(out + ".json", record)
E.log(STAGE, f"done in {E.elapsed():.0f} s")
