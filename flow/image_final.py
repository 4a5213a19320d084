# Picture of the routed layout, for klayout -zz
import pya

# Routing layers and cell outlines only, in the kit's colours
shown = {8, 10, 30, 50, 67, 126, 189}

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(layer_file)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype in (0, 4)
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(png_file, 960, 600)
print(f"wrote {png_file}")
