import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_obstructions = False
config.produce_blockages = True
config.produce_regions = False
config.macro_resolution_mode = 1
config.produce_labels = False
config.produce_lef_labels = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(placed, options, True)

# layer: frame, fill, stipple, in drawing order
colors = {
    "OUTLINE": (0x505050, 0xffffff, 1),
    "MACROS": (0x303030, 0xc0c8d8, 0),
    "CELLS": (0x406080, 0x406080, 0),
    "PLACEMENT_BLK": (0xa08040, 0xf0d890, 5),
    "Metal5": (0x2050b0, 0x5080e0, 0),
    "TopMetal1": (0xc03030, 0xe06060, 0),
    "Metal2.PIN": (0x008000, 0x00c000, 0),
    "Metal3.PIN": (0x008000, 0x00c000, 0),
}
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# instance outlines drawn into the top cell, since the kit cells show only as empty frames
cells_layer = layout.layer(db.LayerInfo(1000, 0, "CELLS"))
macros_layer = layout.layer(db.LayerInfo(1001, 0, "MACROS"))
for instance in top.each_inst():
    box = instance.bbox()
    large = box.width() > 50000 and box.height() > 50000
    top.shapes(macros_layer if large else cells_layer).insert(box)
view.clear_layers()
by_name = {layout.get_info(layer).name: layer for layer in layout.layer_indexes()}
for name, (frame, fill, stipple) in reversed(colors.items()):
    if name not in by_name:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = by_name[name]
    properties.source_cellview = index
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = stipple
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
extent = top.dbbox()
view.save_image(out, 1600, int(1600 * extent.height() / extent.width()) + 40)
print(f"wrote {out}")
