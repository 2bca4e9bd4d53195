# Final layout stream
#
# Run as: klayout -zz -r scripts/def_to_gds.py -rd def_file=FILE -rd top=NAME -rd lefs="A B"
#         -rd gds="A B" -rd layer_map=FILE -rd out=FILE

import sys

import pya


def cell_names(path):
    """Return the names of the cells in a stream file."""
    layout = pya.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


# Read the routed layout with the abstracts of its cells
options = pya.LoadLayoutOptions()
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"def_to_gds: read {layout.cells()} cells")

# Empty the abstracts that the kit's drawn cells replace
drawn = set()
for path in gds.split():
    drawn |= cell_names(path)
replaced = 0
for cell in layout.each_cell():
    if cell.name in drawn and cell.name != top:
        cell.clear()
        replaced += 1
print(f"def_to_gds: {replaced} abstracts replaced by drawn cells")

# Merge the drawn cells
for path in gds.split():
    layout.read(path)
    print(f"def_to_gds: merged {path}")

# Keep only the tree below the top cell
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Check that no placed cell was left without a drawing
# The SRAM stream holds a few empty cells of its own below the macro, which are no concern here.
top_cell = result.cell(top)
empty = [result.cell(index).name for index in top_cell.each_child_cell() if result.cell(index).is_empty()]
if empty:
    print(f"def_to_gds: {len(empty)} cells have no drawing, such as {empty[:5]}")
    sys.exit(1)
orphans = [cell.name for cell in result.top_cells() if cell.name != top]
if orphans:
    print(f"def_to_gds: cells outside the top cell: {orphans[:5]}")
    sys.exit(1)

result.write(out)
print(f"def_to_gds: written {out} with {result.cells()} cells")
