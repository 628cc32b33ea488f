# ----------------------------------------------------------------------------
# layout_image.py -- placed partition picture from its DEF
# ----------------------------------------------------------------------------

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")

# Cell outlines, M4 pins, placement blockages and the reserved M6 bands
shown = ("OUTLINE", "M4.PIN", "M6.BLK", "PLACEMENT_BLK")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    label = properties.source
    properties.visible = any(key in label for key in shown)
    if label.startswith("OUTLINE"):
        properties.dither_pattern = 1
        properties.frame_color = 0x909090
    if label.startswith("M6.BLK"):
        properties.fill_color = 0x80c0ff
        properties.frame_color = 0x4080c0
        properties.dither_pattern = 5
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1300, 1000)
