"""Figures of the routed layout from its DEF: outline, utilisation, cells, macros, signal wire length and
vias by layer, the global route's overflow and the SLVT share.

Usage: flow_layout_report.py DEF --floorplan-log LOG --route-log LOG [--lef FILE...]
Utilisation by the plan's definition is the synthesised cell area (scan flops counted) and the macro
area over the core, as the floorplan stage reports it; the routed figure counts the placed cells
(taps, fill and decaps aside) and the macros.
"""
import argparse
import collections
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--floorplan-log", required=True)
parser.add_argument("--route-log", required=True)
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

sizes = {}
for lef in args.lef:
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        sizes[name] = (float(width), float(height))

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
row_x0 = min(int(x) for x, *_ in rows) / units
row_y0 = min(int(y) for _, y, *_ in rows) / units
row_x1 = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows) / units
row_height = sizes["TAPCELL_ASAP7_75t_R"][1]
row_y1 = max(int(y) for _, y, *_ in rows) / units + row_height

# cells
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
cells = collections.Counter()
cell_area = 0.0
macros = collections.Counter()
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M):
    width, height = sizes[master]
    if master.startswith("fakeram"):
        macros[master] += 1
    elif physical.match(master):
        cells[master.split("_")[0].rstrip("x0123456789p")] += 1
    else:
        cells["logic"] += 1
        cell_area += width * height
macro_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in macros.items())

# signal wires and vias by layer, from the routed NETS section
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
length = collections.Counter()
vias = collections.Counter()
for route in re.findall(r"(?:ROUTED|NEW)\s+(.*?)(?=\bNEW\b|;)", nets, re.S):
    tokens = re.sub(r"RECT \( [^)]*\)", " ", route).replace("(", " ( ").replace(")", " ) ").split()
    layer, point, index = tokens[0], None, 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            x, y = tokens[index + 1:index + 3]
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            if point is not None:
                length[layer] += (abs(x - point[0]) + abs(y - point[1])) / units
            point = (x, y)
            index = close + 1
        elif token in ("TAPER", "VIRTUAL", "MASK"):
            index += 2 if token == "MASK" else 1
        elif token in ("STYLE", "SHAPE", "TAPERRULE"):
            index += 2
        else:
            vias[re.sub(r"_[^_]*$", "", token) if token.startswith("VIA") else token] += 1
            index += 1

route_log = open(args.route_log).read()
first_overflow = re.findall(r"GRT-9038\] Overflow of the first routes: (.*)", route_log)
overflow = re.findall(r"Final congestion report:.*?^Total\s+\d+\s+\d+\s+\S+\s+(\d+) /\s+(\d+) /\s+(\d+)", route_log, re.S | re.M)
plan = re.search(r"floorplan: cells ([\d.]+) um2 \(scan flops counted\), macros ([\d.]+) um2", open(args.floorplan_log).read())
vt = subprocess.run([sys.executable, __file__.replace("flow_layout_report", "flow_vt_share"), args.def_file],
                    capture_output=True, text=True)

core_area = (row_x1 - row_x0) * (row_y1 - row_y0)
print(f"die                 {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
print(f"core                {row_x1 - row_x0:.3f} x {row_y1 - row_y0:.3f} um, {core_area:.0f} um2")
if plan:
    print(f"utilisation (plan)  {100 * (float(plan.group(1)) + float(plan.group(2))) / core_area:.1f}% "
          "(synthesised cells with scan flops, and macros, over the core)")
print(f"utilisation routed  {100 * (cell_area + macro_area) / core_area:.1f}% (placed cells and macros over the core)")
print(f"placed cells        {cells['logic']} ({cell_area:.0f} um2); physical: "
      + ", ".join(f"{name} {count}" for name, count in sorted(cells.items()) if name != "logic"))
for name, count in sorted(macros.items()):
    print(f"macros              {count} x {name}, {sizes[name][0]:.2f} x {sizes[name][1]:.2f} um")
print(f"wire length         {sum(length.values()):.0f} um: " + ", ".join(f"{layer} {value:.0f}" for layer, value in sorted(length.items())))
print(f"vias                {sum(vias.values())}: " + ", ".join(f"{name} {count}" for name, count in sorted(vias.items())))
if overflow:
    print(f"overflow            {overflow[-1][2]} (horizontal {overflow[-1][0]}, vertical {overflow[-1][1]}) after the "
          f"global route; first routes: {first_overflow[-1] if first_overflow else 'none'}")
print(f"threshold voltages  {vt.stdout.strip()}")
if vt.returncode or not overflow:
    sys.exit(1)
