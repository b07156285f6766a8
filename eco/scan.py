"""ECO stage 3, scan: each new scan flop joins the nearest chain of its clock domain.

Chains as flow/scan_stitch.tcl made them: core_clk on chains 0 to 14, ring_clk alone on chain 15.
A new flop goes between the two neighbouring chain flops A and B (A's scan output feeds B's SI) where
it adds the least wire: d(A, new) + d(new, B) - d(A, B). The new flop's SI takes the net that fed B's
SI (with any buffers and inverters of that path), and B's SI takes the new flop's QN. A new
synchroniser's first stage (*.meta) goes in together with its second stage, directly ahead of it, and
no link out of a first stage is broken, so that a first stage feeds only its second stage and no chain
ends on one. The chain ends (scan_in, scan_out) stay as they are.
Settings: ECO_IN (place stage database), ECO_OUT.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_lib as E  # noqa: E402

STAGE = "scan"
src = E.env("ECO_IN")
out = E.env("ECO_OUT")
tech, design, block = E.load(src)
record = E.read_json(os.path.splitext(src)[0] + ".json")

chains = E.trace_chains(block)
before = [len(c) for c in chains]
E.log(STAGE, "chain lengths before: " + " ".join(str(n) for n in before))

META = re.compile(r"^(.*)\.meta(\$.*)?$")
SECOND = re.compile(r"^(.*)\.q(\$.*)?$")

registers = [a for a in record["added"] if a["role"] == "register"]
new_flops = {a["inst"]: block.findInst(a["inst"]) for a in registers}
metas = {}
seconds = {}
for name in new_flops:
    plain = E.unescape(name)
    m = META.match(plain)
    if m:
        metas[m.group(1)] = name
    m = SECOND.match(plain)
    if m:
        seconds[m.group(1)] = name
units = []
paired = set()
for prefix, meta in sorted(metas.items()):
    if prefix not in seconds:
        sys.exit(f"{STAGE}: new synchroniser first stage {meta} has no new second stage")
    units.append([meta, seconds[prefix]])
    paired.update([meta, seconds[prefix]])
for name in sorted(new_flops):
    if name not in paired:
        units.append([name])

# domains: the list's clock domain, which the clock pin must confirm
domain_of = {}
for a in registers:
    traced = E.clock_domain(new_flops[a["inst"]].findITerm("CLK"))
    if traced != a["clock_domain"]:
        sys.exit(f"{STAGE}: {a['inst']} is listed on {a['clock_domain']} and clocked from {traced}")
    domain_of[a["inst"]] = traced


def dist(a, b):
    (ax, ay), (bx, by) = E.centre(a), E.centre(b)
    return abs(ax - bx) + abs(ay - by)


def is_meta(inst):
    return META.match(E.unescape(inst.getName())) is not None


touched = set()
inserted = []
for unit in units:
    flops = [new_flops[n] for n in unit]
    domain = domain_of[unit[0]]
    internal = sum(dist(flops[i], flops[i + 1]) for i in range(len(flops) - 1))
    best = None
    for k in E.CHAINS[domain]:
        chain = chains[k]
        for pos in range(len(chain) - 1):
            a, b = chain[pos], chain[pos + 1]
            if is_meta(a):
                continue
            cost = dist(a, flops[0]) + internal + dist(flops[-1], b) - dist(a, b)
            if best is None or cost < best[0]:
                best = (cost, k, pos)
    if best is None:
        sys.exit(f"{STAGE}: no chain link of {domain} for {unit}")
    cost, k, pos = best
    a, b = chains[k][pos], chains[k][pos + 1]
    si_b = b.findITerm("SI")
    feed = si_b.getNet()
    si_b.disconnect()
    flops[0].findITerm("SI").connect(feed)
    touched.add(feed.getName())
    for i in range(len(flops)):
        qn = flops[i].findITerm("QN")
        net = qn.getNet()
        if net is None:
            net = E.odb_net_create(block, flops[i].getName() + ".scan_qn")
            qn.connect(net)
        nxt = flops[i + 1] if i + 1 < len(flops) else b
        nxt.findITerm("SI").connect(net)
        touched.add(net.getName())
    chains[k][pos + 1:pos + 1] = flops
    inserted.append({"flops": unit, "chain": k, "after": a.getName(), "before": b.getName(),
                     "added_wire_um": round(E.um(block, cost), 2)})
    E.log(STAGE, f"chain {k}: {' '.join(unit)} between {a.getName()} and {b.getName()}, "
                 f"{E.um(block, cost):.2f} um more scan wire")

# the chains traced again from their ports: lengths, ends and domains
after_chains = E.trace_chains(block)
after = [len(c) for c in after_chains]
problems = []
for k, chain in enumerate(after_chains):
    if [i.getName() for i in chain] != [i.getName() for i in chains[k]]:
        problems.append(f"chain {k} traces other than inserted")
    if chain and is_meta(chain[-1]):
        problems.append(f"chain {k} ends on the synchroniser first stage {chain[-1].getName()}")
    for i, inst in enumerate(chain[:-1]):
        if is_meta(inst):
            m = META.match(E.unescape(inst.getName()))
            nxt = SECOND.match(E.unescape(chain[i + 1].getName()))
            if nxt is None or nxt.group(1) != m.group(1):
                problems.append(f"chain {k}: first stage {inst.getName()} is followed by {chain[i + 1].getName()}")
    want = "ring_clk" if k == 15 else "core_clk"
    for inst in chain:
        if inst.getName() in domain_of and domain_of[inst.getName()] != want:
            problems.append(f"chain {k} ({want}) holds {inst.getName()} of {domain_of[inst.getName()]}")
on_chain = {i.getName() for c in after_chains for i in c}
for name in new_flops:
    if name not in on_chain:
        problems.append(f"{name} is on no chain")
if sum(after) != sum(before) + len(new_flops):
    problems.append(f"{sum(after)} flops on chains, {sum(before)} + {len(new_flops)} expected")
for text in problems:
    E.log(STAGE, "problem: " + text)
E.log(STAGE, "chain lengths after: " + " ".join(str(n) for n in after))
E.log(STAGE, f"{len(new_flops)} new flops on chains, {len(touched)} scan nets changed")

record["touched_nets"] = sorted(set(record["touched_nets"]) | touched)
record["scan"] = {"before": before, "after": after, "inserted": inserted, "problems": problems}
E.save(design, out)
E.write_json(out + ".json", record)
E.log(STAGE, f"done in {E.elapsed():.0f} s")
if problems:
    sys.exit(f"{STAGE}: {len(problems)} problems")
