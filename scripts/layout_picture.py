# Layout picture from a DEF

import pya

width = 800

# Read the DEF with its LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths.split(",")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
print(f"reading {def_path}")

# Draw each standard cell as a box
# The LEF reader gives outlines only to macros, so the placed cells get boxes of their own.
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
cells = layout.layer(pya.LayerInfo(236, 0, "CELLS"))
for instance in top.each_inst():
    if not instance.cell.name.startswith("sky130_sram"):
        top.shapes(cells).insert(instance.bbox())
print(f"{top.child_instances()} instances")

# Show it in a view of its own
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.max_hier()

# Show the cells, SRAM obstructions and blockages
# Dither pattern 0 is solid and 1 hollow.
styles = {
    "CELLS": (0x3080d0, 0),
    "OUTLINE": (0x2060b0, 1),
    "met4.OBS": (0x909090, 0),
    "PLACEMENT_BLK": (0xd08000, 1),
}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    properties = node.dup()
    properties.visible = name in styles
    if name in styles:
        color, dither = styles[name]
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = dither
    view.set_layer_properties(iterator, properties)
    iterator.next()

# Write the picture
box = top.dbbox()
height = int(round(width * box.height() / box.width()))
view.zoom_box(box)
view.commit_config()
view.save_image(out_path, width, height)
print(f"wrote {out_path}, {width} x {height} px")
