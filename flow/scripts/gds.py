# Baselard-PCP GDS stream

import sys

import pya

# KLayout sets design, def_file, tech_file, lef_files, gds_files and out_file from its -rd options.

# Read the DEF with the LEFs named in full
# The platform's .lyt names its LEFs relative to the DEF's folder, and a DEF read from elsewhere
# then loses its vias with only a warning, so the LEF list is set here instead.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
print(f"gds: read {def_file}")

# Empty the LEF abstracts
# Vias stay, since KLayout draws each via of the DEF as a cell of its own.
vias = 0
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_"):
        vias += 1
    else:
        cell.clear()
if vias == 0:
    print("gds: the DEF gave no via cells, so its LEFs were not read")
    sys.exit(1)

# Merge the cell and macro layouts
for gds_file in gds_files.split():
    print(f"gds: merging {gds_file}")
    layout.read(gds_file)

# Copy the design's own tree into a clean layout
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(layout.cell(design))

# Check that every cell has a layout
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(1)

# Write the stream
final.write(out_file)
print(f"gds: wrote {out_file} with {final.cells()} cells and {vias} via types")
