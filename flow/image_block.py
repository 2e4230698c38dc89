# ============================================================================
# image_block.py  Picture of the routed top with its partitions inside
# ============================================================================

import pya

lef_list = lefs.split()


def def_options():
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_list
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = True
    lefdef.produce_special_routing = False
    lefdef.macro_resolution_mode = 1
    return options


# The partition's routed cells and signal wires are read into the same
# layout after the top, where they join the cell of its abstract.
# Supply straps are left out at both levels, because they would cover all.
view = pya.LayoutView()
view.load_layout(top_def, def_options(), True)
layout = view.active_cellview().layout()
layout.read(part_def, def_options())

styles = {
    "M3": (0xd5d8dc, 0),
    "M4": (0x85c1e9, 0),
    "M5": (0x58d68d, 0),
    "M6": (0xf0b27a, 0),
    "M7": (0x7d3c98, 0),
}
view.clear_layers()
indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for name in reversed(list(styles)):
    if name not in indexes:
        continue
    index = indexes[name]
    color, dither = styles[name]
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
