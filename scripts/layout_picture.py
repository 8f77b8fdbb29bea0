"""Small PNG of a placed or routed block from its DEF, for the README."""
import sys

import klayout.db as db
import klayout.lay as lay

def_path, output, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
# Supply straps would cover the whole picture.
options.lefdef_config.produce_special_routing = False

layout = db.Layout()
layout.read(def_path, options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()

# Cells by their local interconnect, macros by their obstruction, nothing else.
shown = {(3, 3): "#4060b0", (11, 3): "#d09040", (14, 0): "#000000"}    # li1 and met4 obstructions, outline
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name = (properties.source_layer, properties.source_datatype)
    properties.visible = name in shown
    if name in shown:
        properties.dither_pattern = 1 if name == (14, 0) else 0
        properties.fill_color = int(shown[name][1:], 16)
        properties.frame_color = int(shown[name][1:], 16)
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
view.save_image(output, 960, 480)
