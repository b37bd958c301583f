# GDS of the final layout: the DEF's wiring with the cells' and SRAMs' own layouts.
# Run as: klayout -zz -r flow/gds.py -rd def=FINAL.def -rd gds=FINAL.gds

import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Cell views from the kit replace the LEF outlines by name, and cells that the design does not
# place are dropped again.
sources = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
sources += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros]
library = pya.LoadLayoutOptions()
library.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for source in sources:
    layout.read(source, library)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# KLayout exits with 0 after an exception here, so the Makefile checks that the GDS was written.
placed = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in placed if layout.cell(name).is_empty())
if missing:
    raise SystemExit("cells without layout: " + " ".join(missing[:20]))

layout.write(globals()["gds"])
print("wrote", globals()["gds"], "top", top.name)
