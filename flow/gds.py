"""Streams the final DEF to GDS with KLayout: the platform's layer map, each standard cell an instance of
the kit's layout. The kit has no layout for the fakeram macros, so they stay empty cells (black boxes).
Run as: klayout -zz -r flow/gds.py -rd in_def=DEF -rd out_gds=GDS -rd platform=DIR -rd top=NAME"""
import glob
import re
import sys

import pya

tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options

# LEF paths in the technology file count from the DEF's folder, which would lose the vias: name them here
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram7_64x256", "fakeram7_256x256")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# cells drawn from their LEF abstracts are emptied and take the kit's layout; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")):
    if re.search(r"_(R|L|SL)_220121a", path):
        layout.read(path)

out = pya.Layout()
out.dbu = layout.dbu
out.create_cell(top).copy_tree(layout.cell(top))
empty = sorted(cell.name for cell in out.each_cell() if cell.is_empty())
missing = [name for name in empty if not name.startswith("fakeram7_")]
orphans = [cell.name for cell in out.each_cell() if cell.name != top and cell.parent_cells() == 0]
print(f"gds: {out.cells()} cells, black boxes {[name for name in empty if name.startswith('fakeram7_')]}")
if missing or orphans:
    print(f"gds: cells without layout {missing}, orphan cells {orphans}")
    sys.exit(1)
out.write(out_gds)
print(f"gds: wrote {out_gds}")
