"""Floorplan: outline, rows, tracks and SRAM macros. Runs in OpenROAD's Python; settings come from make."""
import math
import os
import re
import sys

from openroad import Design, Tech

env = os.environ
platform = env["FLOW_HOME"] + "/platforms/asap7"
netlist = env["FLOW_NETLIST"]
out_def = env["FLOW_OUT"]
core_width = float(env["FLOW_CORE_WIDTH"])
core_height = float(env["FLOW_CORE_HEIGHT"])
max_utilisation = float(env["FLOW_MAX_UTILISATION"])
halo_x = float(env["FLOW_MACRO_HALO_X"])
halo_y = float(env["FLOW_MACRO_HALO_Y"])
core_margin = float(env["FLOW_CORE_MARGIN"])

tech = Tech()
tech.readLef(platform + "/lef/asap7_tech_1x_201209.lef")
for vt in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for macro in ("fakeram7_64x256", "fakeram7_256x256"):
    tech.readLef(f"{platform}/lef/{macro}.lef")
design = Design(tech)
design.readVerilog(netlist)
design.link("tfec_slice")
block = design.getBlock()
db = tech.getDB()


def um(dbu):
    return dbu / block.getDbUnitsPerMicron()


def master_area(master):
    return um(master.getWidth()) * um(master.getHeight())


# areas: plain flops count as the scan flops that replace them after the floorplan
masters = {m.getName(): m for lib in db.getLibs() for m in lib.getMasters()}
cell_area = 0.0
macro_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += master_area(master)
        macros.append(inst)
        continue
    name = master.getName()
    scan = re.sub(r"^DFF([HL])QNx(\d)", r"SDF\1x\2", name)
    cell_area += master_area(masters.get(scan, master))

# outline: the core is fixed; it must be a whole number of rows and sites, and the cells must fit it
site = db.findMaster("TAPCELL_ASAP7_75t_R").getSite()
site_width = um(site.getWidth())
row_height = um(site.getHeight())
rows = round(core_height / row_height)
sites = round(core_width / site_width)
if abs(rows * row_height - core_height) > 1e-6 or abs(sites * site_width - core_width) > 1e-6:
    sys.exit(f"floorplan: core {core_width} x {core_height} um is not {site_width} um sites by {row_height} um rows")
width = sites * site_width
height = rows * row_height
utilisation = (cell_area + macro_area) / (width * height)
print(f"floorplan: cells {cell_area:.1f} um2 (scan flops counted), macros {macro_area:.1f} um2")
print(f"floorplan: core {width:.3f} x {height:.3f} um = {width * height:.0f} um2, "
      f"utilisation {utilisation * 100:.1f}%")
if utilisation > max_utilisation:
    sys.exit(f"floorplan: the cells do not fit the fixed core: utilisation {utilisation * 100:.1f}% "
             f"over {max_utilisation * 100:.0f}%")

margin_x = round(core_margin / site_width) * site_width
margin_y = round(core_margin / row_height) * row_height
die = (0, 0, width + 2 * margin_x, height + 2 * margin_y)
core = (margin_x, margin_y, margin_x + width, margin_y + height)
design.evalTclString(
    "initialize_floorplan -site asap7sc7p5t"
    f" -die_area {{{die[0]} {die[1]} {die[2]:.3f} {die[3]:.3f}}}"
    f" -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}")
design.evalTclString(f"source {platform}/openRoad/make_tracks.tcl")

# macros by role: the unit that holds them and their index inside it (u_dram3 or g_macro[3].u_dram alike)
role = {}
for inst in macros:
    unit, _, inner = inst.getName().partition(".")
    index = re.search(r"\d+", inner)
    key = {"u_ibuf": "u_ibuf_ram", "u_dintl": "u_dram", "u_obuf": "u_obuf_ram"}.get(unit)
    if key is None:
        sys.exit(f"floorplan: macro {inst.getName()} belongs to no known unit")
    if key != "u_ibuf_ram":
        key += index.group(0) if index else "0"
    role[key] = inst
expected = {"u_ibuf_ram", "u_obuf_ram0", "u_obuf_ram1"} | {f"u_dram{i}" for i in range(6)}
if set(role) != expected:
    sys.exit(f"floorplan: macros found {sorted(role)}, expected {sorted(expected)}")


def size(inst):
    master = inst.getMaster()
    return um(master.getWidth()), um(master.getHeight())


def place(inst, x, y, orient):
    # x, y: lower left of the placed outline; the pins sit on the left edge in R0 and on the right in MY
    # snapped down onto the site and row grid, which keeps a macro flush with a north or east edge inside
    x = math.floor(x / site_width + 1e-6) * site_width
    y = math.floor(y / row_height + 1e-6) * row_height
    design.evalTclString(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
    return x, y


# south row: three facing pairs (group A macro with pins east | channel | group B macro with pins west).
# Pairs hold the same row index of both groups, so each channel carries one write-data branch and
# the pair's first read-mux level. The pairs stand flush with the west and east edges and are spaced
# evenly. Rows end a halo short of a macro, and a row piece under 14 um gets no tap, so a channel or
# gap needs 14 um plus two halos; a gap that narrow is closed and the pairs stand back to back.
least = 14.0 + 2 * halo_x
sram_w, sram_h = size(role["u_dram0"])
free = width - 6 * sram_w
channel = max(least, free / 5)
gap = (free - 3 * channel) / 2
if gap < least:
    # back to back, the macros' obstructions on M1 to M4 still need the layers' spacing (0.072 um at most);
    # four sites leave it after the snap to the site grid
    gap = 4 * site_width
    channel = (free - 2 * gap) / 3
if channel < least:
    sys.exit(f"floorplan: core too narrow for the south row ({channel:.1f} um channels)")
x = core[0]
for pair in range(3):
    place(role[f"u_dram{pair}"], x, core[1], "MY")
    place(role[f"u_dram{pair + 3}"], x + sram_w + channel, core[1], "R0")
    x += 2 * sram_w + channel + gap
print(f"floorplan: south row channels {channel:.2f} um, gaps between pairs {gap:.2f} um")

# north edge: the inner buffer at the north-west with pins east onto the inner logic; the outer
# buffer pair at the north-east, facing, with its control in the channel between them
buf_w, buf_h = size(role["u_ibuf_ram"])
top = core[3] - buf_h
place(role["u_ibuf_ram"], core[0], top, "MY")
place(role["u_obuf_ram1"], core[2] - buf_w, top, "R0")
place(role["u_obuf_ram0"], core[2] - 2 * buf_w - channel, top, "MY")
band = top - (core[1] + sram_h)
print(f"floorplan: band between the south row and the north macros {band:.2f} um")
if band < 14.0 + 2 * halo_y:
    sys.exit("floorplan: the north macros overlap the south row's rows")

for inst in macros:
    inst.setPlacementStatus("FIRM")
design.writeDef(out_def)
