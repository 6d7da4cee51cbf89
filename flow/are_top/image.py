# ============================================================================
# image.py  Layout picture of the placed top, drawn by KLayout
# ============================================================================

import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.add_missing_layers()

# Cell and partition outlines, pins, the keep-out and the M7 straps. M8 and
# M9 would hide the rest.
shown = {"OUTLINE", "PLACEMENT_BLK", "M7.BLK", "M4.PIN", "M5.PIN", "M7"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split("@")[0].split(" ")[0] in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 2400, 1400)
