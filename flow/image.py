# Picture of a placed DEF, for klayout -zz
import os

import pya

lefs = [os.environ["TECH_LEF"], os.environ["STDCELL_LEF"]]
with open(os.path.join(os.environ["BUILD"], "setup", "memories.txt")) as listing:
    lefs += [line.split()[1] for line in listing if line.strip() and not line.startswith("#")]

# Cell outlines, pins and blockages, without the power grid
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (235/0)"
lefdef.produce_special_routing = False
lefdef.produce_routing = False
lefdef.produce_lef_pins = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_file, options, False)
view.max_hier()
colours = {"OUTLINE": 0x3070c0, "PLACEMENT_BLK": 0xd04040}
# Spare clusters, when a listing is given, as boxes 20 um larger all round
if "spares_file" in globals():
    layout = view.cellview(0).layout()
    marker = layout.layer(250, 0, "SPARES")
    top = layout.top_cell()
    with open(spares_file) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            x_min, y_min, x_max, y_max = (float(value) for value in line.split()[3:7])
            box = pya.DBox(x_min - 20, y_min - 20, x_max + 20, y_max + 20)
            top.shapes(marker).insert(box)
    view.add_missing_layers()
    colours["SPARES"] = 0xe0a000

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0].split(".")[0]
    properties.visible = name in colours
    colour = colours.get(name, 0x808080)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "OUTLINE" else 2
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.save_image(png_file, 960, 600)
print(f"wrote {png_file}")
