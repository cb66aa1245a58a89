import os
import sys

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# the LEF files are named in full, since the technology file counts them from the DEF's folder
technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = platform + "/sg13g2.map"
config.read_lef_with_def = False
config.lef_files = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] + [
    kit + "/sg13g2_sram/lef/" + macro + ".lef" for macro in macros
]
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
masters = set()
for instance in layout.cell(top).each_inst():
    masters.add(instance.cell.name)

# the LEF abstracts give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(kit + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
for macro in macros:
    layout.read(kit + "/sg13g2_sram/gds/" + macro + ".gds")

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in final.each_cell():
    if cell.name in masters and cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(gds_file)
print(f"wrote {gds_file}: {len(masters)} masters, {final.cells()} cells")
