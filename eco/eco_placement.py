"""Target places of new cells: the centroid of the cells that they connect to (drivers and loads).

Each data net of a new cell gives one point: the centroid of its other pins, or on a net of more than
FANOUT_LIMIT other pins the driver (for a load) or the loads' centroid (for the driver). Clock nets,
the scan_en tree, SE and SI pins and tie nets (for the tied cell) give none; a clock gate's GCLK net
does, so that the gate sits by its registers. Links between new cells are solved by iteration.
"""
import eco_lib as E

FANOUT_LIMIT = 12
SKIP_PINS = ("SE", "SI")


def _is_clock_net(net):
    name = net.getName()
    return net.getSigType() == "CLOCK" or name.startswith("clknet_")


def _is_tie_net(net):
    drv = E.driver(net)
    return drv is not None and drv.getInst().getMaster().getName().startswith("TIE")


def _pin_point(iterm, estimates):
    inst = iterm.getInst()
    name = inst.getName()
    if name in estimates:
        return estimates[name]
    if inst.isPlaced():
        return E.centre(inst)
    return None


def _bterm_point(bterm):
    box = bterm.getBBox()
    if box.xMax() <= box.xMin():
        return None
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def _net_point(net, me, estimates, i_drive):
    others = [i for i in net.getITerms() if i.getInst().getName() != me]
    if len(others) > FANOUT_LIMIT:
        if i_drive:
            others = [i for i in others if i.isInputSignal()]
        else:
            others = [i for i in others if i.isOutputSignal()]
    points = [p for p in (_pin_point(i, estimates) for i in others) if p is not None]
    points += [p for p in (_bterm_point(b) for b in net.getBTerms()) if p is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def anchor_nets(inst):
    """(net, drives) pairs of a new cell that pull on its place."""
    result = []
    master = inst.getMaster().getName()
    for iterm in E.signal_iterms(inst):
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if net is None or pin in SKIP_PINS:
            continue
        drives = iterm.isOutputSignal()
        if _is_clock_net(net):
            continue
        if pin == "CLK" and not master.startswith("ICG"):
            continue                      # registers follow their data, the gate follows them
        if not drives and _is_tie_net(net):
            continue
        result.append((net, drives))
    return result


def estimate_positions(block, insts, rounds=200):
    names = [inst.getName() for inst in insts]
    anchors = {inst.getName(): anchor_nets(inst) for inst in insts}
    estimates = {}
    # start: fixed points only
    for inst in insts:
        pts = [p for p in (_net_point(n, inst.getName(), {}, d) for n, d in anchors[inst.getName()])
               if p is not None]
        if pts:
            estimates[inst.getName()] = (sum(p[0] for p in pts) / len(pts), sum(p[1] for p in pts) / len(pts))
    if not estimates:
        raise SystemExit("eco: no new cell connects to a placed cell")
    mean = (sum(p[0] for p in estimates.values()) / len(estimates),
            sum(p[1] for p in estimates.values()) / len(estimates))
    for name in names:
        estimates.setdefault(name, mean)
    for _ in range(rounds):
        moved = 0.0
        for inst in insts:
            name = inst.getName()
            pts = [p for p in (_net_point(n, name, estimates, d) for n, d in anchors[name]) if p is not None]
            if not pts:
                continue
            new = (sum(p[0] for p in pts) / len(pts), sum(p[1] for p in pts) / len(pts))
            moved = max(moved, abs(new[0] - estimates[name][0]) + abs(new[1] - estimates[name][1]))
            estimates[name] = new
        if moved < 1:
            break
    return estimates
