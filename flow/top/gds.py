import os
import sys

import pya

out = os.environ["OUT"]
top = os.environ["TOP"]
tile_lef = os.environ["TILE_LEF"]
tile_gds = os.environ["TILE_GDS"]
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
flavors = ["L", "R", "SL"]

# The kit ships no layout for fakeram7_256x256, so its instances stay empty
# cells, as in every stock ASAP7 block with that memory.
no_layout = {"fakeram7_256x256"}

# The platform's layer map with the LEF files given by absolute path, since
# the technology file names them relative to a folder that is not this one.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in flavors
] + [f"{platform}/lef/fakeram7_256x256.lef", tile_lef]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{out}/8_final.def", options)
top_index = layout.cell(top).cell_index()

# abstracts from the LEF give way to the kit's cell layouts and the tile's GDS;
# the tile's GDS holds kit cells too, which it replaces with equal ones
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in flavors:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavor}_220121a.gds")
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
layout.read(tile_gds, overwrite)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in no_layout:
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed under {top}")
        errors += 1
merged.write(f"{out}/8_final.gds")
print(f"gds: {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
