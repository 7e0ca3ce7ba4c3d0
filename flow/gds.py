"""Stream the final DEF to GDS with the kit's layer map, cells kept as instances."""
import os
import re
import sys

import klayout.db as db

design = "atp"
build = os.environ.get("BUILD", "build/atp")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The macros are the kit's abstract views and have no layout, so their cells stay empty.
allow_empty = re.compile(r"fake(ram|regfile)_.*")

lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_128x64.lef",
    "fakeregfile_64x64.lef",
)]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]

# LEF paths are given in full, because the technology file's own paths count from the DEF's folder and
# a DEF read from elsewhere would lose its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(design)

# Cells read from the DEF carry only their LEF abstract: empty them, keep the vias, and take each
# cell's layout from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.name != design:
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout, kept as an empty cell")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1

stream.write(os.path.join(build, "final.gds"))
instances = sum(1 for _ in stream.cell(design).each_inst())
print(f"gds: {len(list(stream.each_cell()))} cells, {instances} instances in {design}, {errors} errors")
sys.exit(1 if errors else 0)
