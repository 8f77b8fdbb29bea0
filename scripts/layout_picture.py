"""Small PNG of a placed or routed block from its DEF, for the README."""
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

def_path, output, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
# LEF paths count from the DEF's folder.
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
# Supply straps would cover the whole picture.
options.lefdef_config.produce_special_routing = False

# Fill, decap, tap and diode cells cover every free site of a finished block
# and would hide the logic, so they are left out.
hidden = re.compile(r"^\s*- \S+ sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd|diode)_\d+ ")
with open(def_path) as source, tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as shown_def:
    for line in source:
        if not hidden.match(line):
            shown_def.write(line)

layout = db.Layout()
layout.read(shown_def.name, options)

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
