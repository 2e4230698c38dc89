# ============================================================================
# image.py  Layout picture of a placed DEF with KLayout
# ============================================================================

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_special_routing = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()

# Layer styles: cell outlines, macro blockages, supply straps and pins
colors = {
    "OUTLINE": 0x7f8c8d,
    "REGIONS": 0xe67e22,
    "M4.OBS": 0x2c3e50,
    "M5": 0x27ae60,
    "M6": 0xc0392b,
    "M4.PIN": 0x2980b9,
    "M5.PIN": 0x8e44ad,
    "M6.PIN": 0xd35400,
}
view.clear_layers()
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name not in colors:
        continue
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.frame_color = colors[name]
    node.fill_color = colors[name]
    if name == "OUTLINE" or name == "REGIONS":
        node.dither_pattern = 1
    elif name.endswith(".OBS"):
        node.dither_pattern = 5
    else:
        node.dither_pattern = 0
    node.name = name
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 1100)
