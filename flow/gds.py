# GDS merge

import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
top_name = os.environ["TOP"]
def_file = os.environ["DEF"]
output = os.environ["OUTPUT"]
print(f"gds: {def_file} to {output}")

# Read the routed DEF with the kit's layer map. The technology file names its
# LEF by a path from the DEF's folder, so a DEF read from elsewhere would lose
# its vias: name every LEF by its full path instead.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_folder = os.path.join(platform, "lef")
lefs = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(lef_folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(lef_folder, "fakeram_256x128.lef")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Empty the cells that the LEF views made, keeping the vias, and take the
# cells' layouts from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# Keep the design's own tree alone
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# Every cell has a layout but the SRAM, which has no GDS and stays a black box
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != "fakeram_256x128":
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

merged.write(output)
print(f"gds: {merged.cells()} cells written")
