
import pya

# variables of the command line (-rd), lists separated by spaces
routed_def = def_file
lef_files = lefs.split()
cell_layouts = gds.split()

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = map_file
config.dbu = 0.001
# The cells keep their names and get their drawn layouts from the kit's GDS,
# in place of the LEF views.
config.macro_resolution_mode = 2
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(routed_def, options)
top_cell = layout.top_cell()
if top_cell.name != top:
    raise RuntimeError(f"the DEF holds {top_cell.name}, not {top}")

# the kit's layouts, which replace the empty cells of the same names
wanted = {layout.cell(index).name for index in top_cell.called_cells()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_layouts:
    layout.read(path, merge)

# seal ring at the origin, which is the die's corner
seal_layout = pya.Layout()
seal_layout.read(seal)
seal_top = seal_layout.top_cell()
seal_cell = layout.create_cell(seal_top.name)
seal_cell.copy_tree(seal_top)
top_cell.insert(pya.CellInstArray(seal_cell.cell_index(), pya.Trans()))

# every cell that the design places has a drawn layout
empty = sorted(name for name in wanted if layout.cell(name) is None or layout.cell(name).is_empty())
if empty:
    raise RuntimeError(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

# Cells of the kit's files that the design does not use. A library's own top
# cell can hold cells that the design places too, so only what no other cell
# uses is pruned.
for index in list(layout.each_top_cell()):
    if index != top_cell.cell_index():
        layout.prune_cell(index, -1)

placed = {layout.cell(index).name for index in top_cell.called_cells()}
missing = sorted(wanted - placed)
if missing:
    raise RuntimeError(f"{len(missing)} placed cells were lost in the merge, such as {', '.join(missing[:5])}")

# Dates are left out of the records, so that the same inputs give the same bytes.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"wrote {out}: {len(wanted)} cells placed in {top}, seal ring {seal_top.name}")
