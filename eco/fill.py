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


# fill cells of the base, such as the top-metal fill, come over whole
fill_cells = 0
for instance in base_top.each_inst():
    if not instance.cell.name.endswith("_FILL_CELL"):
        continue
    target = eco.create_cell(instance.cell.name)
    target.copy_tree(instance.cell)
    eco_top.insert(pya.CellInstArray(target.cell_index(), instance.trans))
    fill_cells += 1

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

eco.write(output_file)
print(f"fill cells {fill_cells}, fill shapes dropped {dropped_total}, wrote {output_file}")
