# Stream a routed DEF to GDS with the kit's cell layouts, run by klayout -zz -r
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# Absolute LEF paths, because klayout resolves the technology's own LEF paths from the DEF's folder.
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# LEF abstracts give way to the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
if empty:
    print("[ERROR] cells without layout: " + " ".join(empty))
    sys.exit(1)

result.write(gds_file)
print("[INFO] wrote " + gds_file)
