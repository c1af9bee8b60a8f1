# ---------------------------------------------------------------------------
# tile_gds.py : tile GDS from the final DEF and kit cells
# ---------------------------------------------------------------------------
import os
import sys

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
build = os.environ["BUILD_DIR"]

# Reader settings
# The LEF paths are absolute. The platform's own entries count from the
# DEF's folder, and a miss there only warns while every via is lost.
technology = pya.Technology()
technology.load(os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = kit + "/libs.tech/klayout/tech/sg13g2.map"
options.lefdef_config.lef_files = [
    kit + "/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]
options.lefdef_config.read_lef_with_def = False

# Wiring from the DEF
layout = pya.Layout()
layout.read(build + "/final.def", options)
top = layout.cell("jet_tile")

# Cell views from the kit
# The cells read from LEF hold only pins and obstructions. They are emptied,
# and the kit's GDS fills them by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(kit + "/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell("jet_tile").copy_tree(top)
empty = [cell.name for cell in output.each_cell() if cell.is_empty()]
if empty:
    print("tile_gds: no layout for " + " ".join(empty))
    sys.exit(1)
output.write(build + "/final.gds")
print("tile_gds: %d cells written to %s/final.gds" % (output.cells(), build))
