"""ECO stage 2, place: the new cells at the centroid of the cells they connect to, legalised into free sites.

Every start cell is LOCKED around detailed_placement and given back its own status after, so that no
start cell moves; the stage stops if one did. Fill gives way only where a new cell lands: the fill in a
window round each target is lifted (the window grows until the lifted fill's area is three times the
area of the new cells aimed into it), the new cells are legalised into the free sites, and every lifted
fill cell that no new cell overlaps goes back in its own place under its own name. The remaining gaps
are filled in the final stage. Taps stay. Settings: ECO_IN (edit stage database), ECO_OUT, ECO_ROUND (empty, or fix for a repair round's cells).
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_lib as E  # noqa: E402
from eco_placement import estimate_positions  # noqa: E402

STAGE = "place"
src = E.env("ECO_IN")
out = E.env("ECO_OUT")
tech, design, block = E.load(src)
record = E.read_json(os.path.splitext(src)[0] + ".json")
db = tech.getDB()
# ECO_ROUND names the cells to place: the change list's (default) or a repair round's ("fix")
suffix = "_" + os.environ["ECO_ROUND"] if os.environ.get("ECO_ROUND") else ""
new_names = [a["inst"] for a in record["added" + suffix]]
new_insts = [block.findInst(n) for n in new_names]
if any(i is None for i in new_insts):
    sys.exit(f"{STAGE}: new cells missing from {src}")
new_set = set(new_names)
row_h = block.getRows()[0].getSite().getHeight()
site_w = block.getRows()[0].getSite().getWidth()
core = block.getCoreArea()

# targets: centroids of the change list's cells; a repair round's cells (delay cells and buffers that
# the repair put by their endpoint or net, resized cells) keep the place they were given
if suffix:
    targets = {i.getName(): E.centre(i) for i in new_insts}
else:
    targets = estimate_positions(block, new_insts)

# start cells: places, orientations and statuses before
start = {}
fills = []
for inst in block.getInsts():
    if inst.getName() in new_set:
        continue
    start[inst.getName()] = (tuple(inst.getLocation()), inst.getOrient(), inst.getPlacementStatus())
    if E.is_fill(inst):
        fills.append(inst)


def area(inst):
    m = inst.getMaster()
    return m.getWidth() * m.getHeight()


# fill windows round the targets
class Grid:
    """Fill cells binned by row and by 5 um columns, for window queries."""

    def __init__(self, cells):
        self.bins = {}
        for inst in cells:
            box = inst.getBBox()
            key = (box.yMin() // row_h, box.xMin() // 5000)
            self.bins.setdefault(key, []).append(inst)

    def query(self, x0, y0, x1, y1):
        found = []
        for row in range(int(y0 // row_h), int(y1 // row_h) + 1):
            for col in range(int(x0 // 5000) - 1, int(x1 // 5000) + 1):
                for inst in self.bins.get((row, col), []):
                    box = inst.getBBox()
                    if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
                        found.append(inst)
        return found


grid = Grid(fills)
lifted = {}
for inst in new_insts:
    x, y = targets[inst.getName()]
    half_w, half_h = 3000, 2 * row_h
    while True:
        box = (x - half_w, y - half_h, x + half_w, y + half_h)
        aimed = sum(area(i) for i in new_insts
                    if box[0] <= targets[i.getName()][0] <= box[2] and box[1] <= targets[i.getName()][1] <= box[3])
        found = grid.query(*box)
        if sum(area(f) for f in found) >= 3 * aimed or half_w > 40000:
            break
        half_w *= 1.5
        half_h += row_h
    for f in found:
        lifted[f.getName()] = f
lifted_data = []
for name, inst in lifted.items():
    lifted_data.append((name, inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                        inst.getPlacementStatus()))
    E.odb.dbInst_destroy(inst)
E.log(STAGE, f"{len(lifted_data)} fill cells lifted round {len(new_insts)} targets")

# lock every start cell, place the new ones at their targets, legalise
for inst in block.getInsts():
    if inst.getName() in new_set:
        continue
    inst.setPlacementStatus("LOCKED")
for inst in new_insts:
    x, y = targets[inst.getName()]
    m = inst.getMaster()
    lx = int(max(core.xMin(), min(core.xMax() - m.getWidth(), x - m.getWidth() / 2)))
    ly = int(max(core.yMin(), min(core.yMax() - m.getHeight(), y - m.getHeight() / 2)))
    inst.setLocation(lx, ly)
    inst.setPlacementStatus("PLACED")
E.tcl(design, "detailed_placement")
E.tcl(design, "check_placement -verbose")

moves = []
for inst in new_insts:
    cx, cy = E.centre(inst)
    tx, ty = targets[inst.getName()]
    moves.append((abs(cx - tx) + abs(cy - ty), inst.getName()))

# lifted fill back where no new cell overlaps it
new_boxes = [i.getBBox() for i in new_insts]
restored = 0
given_way = []
for name, master_name, (lx, ly), orient, status in lifted_data:
    m = db.findMaster(master_name)
    x1, y1 = lx + m.getWidth(), ly + m.getHeight()
    if any(b.xMax() > lx and b.xMin() < x1 and b.yMax() > ly and b.yMin() < y1 for b in new_boxes):
        given_way.append(name)
        continue
    inst = E.odb_inst_create(block, m, name)
    inst.setOrient(orient)
    inst.setLocation(lx, ly)
    inst.setPlacementStatus(status)
    inst.setSourceType("DIST")
    restored += 1

# statuses back, and the proof that no start cell moved
moved = []
for inst in block.getInsts():
    name = inst.getName()
    if name in new_set:
        continue
    if name not in start:
        sys.exit(f"{STAGE}: unexpected cell {name}")
    loc, orient, status = start[name]
    if tuple(inst.getLocation()) != loc or inst.getOrient() != orient:
        moved.append(name)
    inst.setPlacementStatus(status)
missing = [n for n in start if block.findInst(n) is None and n not in set(given_way)]
E.tcl(design, "check_placement -verbose")

um = lambda v: E.um(block, v)  # noqa: E731
moves.sort(reverse=True)
E.log(STAGE, f"{len(new_insts)} new cells placed, area {um(um(sum(area(i) for i in new_insts))):.2f} um2; "
             f"distance from target: mean {um(sum(m for m, _ in moves) / len(moves)):.2f} um, "
             f"largest {um(moves[0][0]):.2f} um ({moves[0][1]})")
E.log(STAGE, f"start cells moved: {len(moved)}; start cells missing: {len(missing)}")
E.log(STAGE, f"fill removed: {len(given_way)} (of {len(lifted_data)} lifted, {restored} put back)")
record["place" + suffix] = {
    "targets": {k: [round(v[0]), round(v[1])] for k, v in targets.items()},
    "placed": {i.getName(): list(i.getLocation()) for i in new_insts},
    "fill_removed": given_way,
    "start_moved": moved,
    "start_missing": missing,
}
E.save(design, out)
E.write_json(out + ".json", record)
E.log(STAGE, f"done in {E.elapsed():.0f} s")
if moved or missing:
    sys.exit(f"{STAGE}: {len(moved)} start cells moved, {len(missing)} missing")
