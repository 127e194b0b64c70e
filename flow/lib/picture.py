# Draws a DEF with its LEFs into a PNG:
#   klayout -zz -r flow/lib/picture.py -rd def=FILE -rd lefs="FILES" -rd png=FILE -rd width=N -rd height=N
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_labels = False
config.produce_pin_names = False
config.produce_net_names = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
for setting, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-visible", "false"), ("cell-box-visible", "false")):
    view.set_config(setting, value)

# LAYER STYLES
# Signal wires are faint, hardened blocks light blue, SRAMs grey, cells in their M1 blue, and
# the grid's M5 to M7 straps in orange, red and purple. Signal pins on M5 are green.
styles = {
    "M2": (0xc8e6c0, 0, True),
    "M3": (0xd0e4f4, 0, True),
    "M4": (0xe0d4ec, 0, True),
    "M4.PIN": (0xe0d4ec, 0, True),
    "LVTN.OBS": (0xa9c8ea, 0, True),
    "M4.OBS": (0x7b7b7b, 0, True),
    "M1.OBS": (0x4f86c6, 0, True),
    "M1.PIN": (0x4f86c6, 0, True),
    "M5": (0xe08a2c, 0, True),
    "M6": (0xc0392b, 0, True),
    "M6.PIN": (0xc0392b, 0, True),
    "M7": (0x7d3c98, 0, True),
    "M7.PIN": (0x7d3c98, 0, True),
    "M5.PIN": (0x1e8449, 0, True),
    "OUTLINE": (0x000000, 1, False),
}
layout = view.active_cellview().layout()
view.clear_layers()
for name in styles:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        color, dither, fill = styles[name]
        node = pya.LayerPropertiesNode()
        node.source_layer_index = index
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither if fill else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png, int(width), int(height))
