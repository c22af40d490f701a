import os
import sys

import klayout.db as db

definition, gds, top = sys.argv[1:4]
platform = os.environ["PLATFORM"]
macros = os.environ["MACROS"].split()

# LEF paths are given in full, since the technology's own are relative to
# the DEF's folder and a DEF read from elsewhere would lose its vias.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + [
    f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")
] + [f"{platform}/lef/{macro}.lef" for macro in macros]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top_index = layout.cell(top).cell_index()

# cell abstracts give way to the library's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# The SRAM models have an abstract only, so their cells stay empty.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name not in macros:
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
merged.write(gds)
print(f"gds: {merged.cells()} cells written to {gds}, {errors} errors")
sys.exit(1 if errors else 0)
