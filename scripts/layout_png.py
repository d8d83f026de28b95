# ============================================================================
# layout_png.py  Small PNG of a GDS for the run records
# ============================================================================
# Run as: klayout -zz -r scripts/layout_png.py -rd gds=IN.gds -rd png=OUT.png
#         [-rd levels=N] [-rd width=PIXELS] [-rd hide=LAYER/DATATYPE,...]

import pya

levels = int(globals().get("levels", "3"))
width = int(globals().get("width", "800"))
hidden = [name for name in globals().get("hide", "").split(",") if name]

view = pya.LayoutView()
view.load_layout(gds, 0)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.max_hier_levels = levels

# A filled outline layer would cover the whole die.
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if f"{properties.source_layer}/{properties.source_datatype}" in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()

box = view.cellview(0).cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"layout_png: {png} {width}x{height} from {gds}")
