import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# the DEF with its cells as LEF frames, which the kit's GDS then replaces
layout = db.Layout()
layout.read(routed, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in the DEF")
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

out_layout = db.Layout()
out_layout.dbu = layout.dbu
out_top = out_layout.create_cell(top)
out_top.copy_tree(top_cell)

# the SRAM views hold some empty bit-cell frames by design
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in out_layout.each_cell() if cell.is_empty() and not allowed.fullmatch(cell.name)]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout: {', '.join(empty[:10])}")
orphans = [cell.name for cell in out_layout.top_cells() if cell.name != top]
if orphans:
    sys.exit(f"gds: cells outside {top}: {', '.join(orphans[:10])}")
vias = sum(1 for cell in out_layout.each_cell() if cell.name.startswith("VIA_"))
if not vias:
    sys.exit("gds: the stream holds no via, so the DEF's LEF vias were not found")

out_layout.write(out)
print(f"gds: wrote {out} with {out_layout.cells()} cells, {vias} via cells")
