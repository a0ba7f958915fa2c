import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# kit layers (number, datatype): frame, fill, stipple, in drawing order
colors = {
    (50, 0): (0x3070c0, 0x3070c0, 0),
    (67, 0): (0x30a050, 0x30a050, 0),
    (126, 0): (0xc03030, 0xc03030, 0),
}
view.clear_layers()
for (number, datatype), (frame, fill, stipple) in reversed(colors.items()):
    layer = layout.find_layer(number, datatype)
    if layer is None:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = stipple
    view.insert_layer(view.end_layers(), properties)

# macro outlines on top, so the L and the banks read at a glance
outline = layout.layer(db.LayerInfo(1001, 0))
for instance in top.each_inst():
    box = instance.bbox()
    if box.width() > 50000 and box.height() > 50000:
        top.shapes(outline).insert(db.Box(box))
properties = lay.LayerPropertiesNode()
properties.source_layer_index = outline
properties.source_cellview = index
properties.frame_color = 0x202020
properties.fill_color = 0xc0c8d8
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
extent = top.dbbox()
width = int(width) if "width" in globals() else 1200
view.save_image(out, width, int(width * extent.height() / extent.width()) + 30)
print(f"wrote {out}")
