import re
import sys

import pya

# the kit's technology, with the LEF files and layer map given by full path,
# because the technology's own paths count from the DEF's folder and a missed
# LEF costs the vias with no more than a warning
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    sys.exit(f"{def_file} has no cell {top}")
top_index = layout.cell(top).cell_index()

# cells from the DEF hold LEF abstracts: empty them, keep the vias, and fill
# them from the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# the SRAM layouts carry a few empty cells of their own
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
errors = []
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

for index in final.layer_indexes():
    info = final.get_info(index)
    if info.layer == 134 and not final.cell(top).bbox_per_layer(index).empty():
        errors.append(f"the layout has shapes on TopMetal2 ({info.layer}/{info.datatype})")

for error in errors:
    print(f"error: {error}")
if errors:
    sys.exit(1)

final.write(out_file)
print(f"wrote {out_file}")
