"""Counts the cells of a synthesised netlist by unit and sets them against the plan's cell budget.

Usage: flow_unit_cells.py NETLIST.v
"""
import collections
import re
import sys

budget = {"u_front": 600, "u_isyn": 3500, "u_ikes": 2500, "u_ichien": 15000, "u_ibuf": 1800,
          "u_dintl": 4000, "u_osyn": 1800, "u_oera": 800, "u_okes": 11000, "u_ochien": 5500,
          "u_obuf": 1500, "u_out": 800, "u_regs u_ring": 2000}
cells = collections.Counter()
flops = collections.Counter()
for line in open(sys.argv[1]):
    match = re.match(r"\s*(\w+)\s+\\?(\S+)\s+\($", line)
    if not match or match.group(1) in ("module", "input", "output", "wire"):
        continue
    cell, name = match.groups()
    if cell.startswith("fakeram7_"):
        continue
    unit = name.split(".")[0] if name.startswith("u_") else "top"
    if unit in ("u_regs", "u_ring"):
        unit = "u_regs u_ring"
    if unit not in budget:
        unit = "top"
    cells[unit] += 1
    if cell.startswith(("DFF", "SDF")):
        flops[unit] += 1

print(f"{'unit':<16}{'cells':>8}{'flops':>8}{'budget':>8}{'ratio':>8}")
for unit in list(budget) + ["top"]:
    plan = budget.get(unit)
    ratio = f"{cells[unit] / plan:.2f}" if plan else "-"
    mark = "  over by more than 20%" if plan and cells[unit] > 1.2 * plan else ""
    print(f"{unit:<16}{cells[unit]:>8}{flops[unit]:>8}{plan or '-':>8}{ratio:>8}{mark}")
total = sum(cells.values())
print(f"{'total':<16}{total:>8}{sum(flops.values()):>8}{sum(budget.values()) + 3000:>8}{total / (sum(budget.values()) + 3000):>8.2f}")
print("budget total includes 3,000 cells of clock gates, scan and repair buffers, which come after synthesis")
