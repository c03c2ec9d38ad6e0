import pya

# variables of the command line (-rd): base_filled, base_unfilled, eco_unfilled, output_file, top
# The change keeps the base's fill. Only metal fill that a new wire of the
# change comes within the fill-to-metal space of is dropped, so the base layers
# and the fill elsewhere stay exactly as signed off.
fill_space = 0.42
fill_datatype = 22
metals = (8, 10, 30, 50, 67)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError(f"{path} holds no cell {top}")
    return layout, cell


base, base_top = read(base_filled)
old, old_top = read(base_unfilled)
eco, eco_top = read(eco_unfilled)
dbu = eco.dbu


def region(layout, cell, number, datatype):
    found = pya.Region(cell.begin_shapes_rec(layout.layer(number, datatype)))
    return found.merged()


# Fill cells of the base, such as the top-metal fill, come over whole. The
# kit's fill places them as arrays, so each instance keeps its array and each
# cell is copied once.
fill_cells = {}
fill_placements = 0
for instance in base_top.each_inst():
    name = instance.cell.name
    if not name.endswith("_FILL_CELL"):
        continue
    if name not in fill_cells:
        target = eco.create_cell(name)
        target.copy_tree(instance.cell)
        fill_cells[name] = target.cell_index()
    array = instance.cell_inst.dup()
    array.cell_index = fill_cells[name]
    eco_top.insert(array)
    fill_placements += array.size()

# fill shapes of the base's top cell, less those beside new metal
dropped_total = 0
for info in base.layer_infos():
    if info.datatype != fill_datatype:
        continue
    fill = pya.Region(base_top.shapes(base.layer(info.layer, info.datatype)))
    fill.merged_semantics = False
    kept = fill
    dropped = 0
    if info.layer in metals:
        added = region(eco, eco_top, info.layer, 0) - region(old, old_top, info.layer, 0)
        room = added.sized(int(round(fill_space / dbu)))
        kept = fill.not_interacting(room)
        dropped = fill.count() - kept.count()
    eco_top.shapes(eco.layer(info.layer, info.datatype)).insert(kept)
    dropped_total += dropped
    print(f"{info.layer}/{info.datatype}: {fill.count()} fill shapes, {dropped} dropped beside new metal")

# Dates are left out of the records, so that the same inputs give the same bytes.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
eco.write(output_file, options)
print(f"fill cells {len(fill_cells)} placed {fill_placements} times, fill shapes dropped {dropped_total}, "
      f"wrote {output_file}")
