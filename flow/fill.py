
import pya

# variables of the command line (-rd): input_file, output_file, top, seal_cell
layout = pya.Layout()
layout.read(input_file)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"{input_file} holds no cell {top}")


def um(value):
    return int(round(value / layout.dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# Activ and GatPoly fill goes where no cell stands, inside the seal ring. Cell
# outlines stand in for the cells' own Activ, GatPoly, NWell and contacts, and
# the largest of the kit's fill spacings to those (AFil.i, 1.5 um) is kept to
# every outline. Vias and the metal fill carry no front-end layers.
seal = pya.Region(top_cell.begin_shapes_rec(layer(39, 0)))
if seal.is_empty():
    raise RuntimeError("no seal ring (EdgeSeal 39/0) in the layout")
inside = seal.holes()
outlines = pya.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.endswith("_FILL_CELL") or name == seal_cell:
        continue
    outlines.insert(instance.bbox())
outlines.merge()
free = inside - outlines.sized(um(1.5))

# One tile a 6 x 12.2 um step: a 5 x 7 um Activ block (AFil.a at most 5 um
# wide, AFil.b 1 um apart) and a 5 x 3 um GatPoly bar 1.1 um above it
# (GFil.d) and below the next block. The tile is larger than the kit's own so
# that the free area, all of it outside the rows, lifts Activ from 16 to 35%
# and GatPoly from 8 to 15% of the die.
tile = layout.create_cell("roc_activ_poly_fill")
tile.shapes(layer(1, 22)).insert(pya.Box(0, 0, um(5.0), um(7.0)))
tile.shapes(layer(5, 22)).insert(pya.Box(0, um(8.1), um(5.0), um(11.1)))
step = pya.Box(0, 0, um(6.0), um(12.2))
top_cell.fill_region(free, tile.cell_index(), step, pya.Point(0, 0))

# Metal1 to Metal5: 4 um squares 1 um apart (MFil.a2 at most 5 um wide), then
# 1 um squares in what they leave, each 0.5 um from drawn metal (MFil.c
# 0.42 um), outside the macros and the pad ring. The kit's own metal fill,
# 1 um squares only, left Metal3 to Metal5 under 35%.
kept_out = pya.Region()
for instance in top_cell.each_inst():
    if instance.cell.name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        kept_out.insert(instance.bbox())
kept_out.merge()
kept_out |= pya.Region(top_cell.begin_shapes_rec(layer(26, 0))).sized(um(1.0))
kept_out |= pya.Region(top_cell.begin_shapes_rec(layer(160, 0)))
for number in (8, 10, 30, 50, 67):
    drawn = pya.Region(top_cell.begin_shapes_rec(layer(number, 0)))
    room = inside - kept_out - drawn.sized(um(0.5))
    for size, pitch in ((4.0, 5.0), (1.0, 2.0)):
        square = layout.create_cell(f"roc_metal{number}_fill_{size:.0f}")
        square.shapes(layer(number, 22)).insert(pya.Box(0, 0, um(size), um(size)))
        top_cell.fill_region(room, square.cell_index(), pya.Box(0, 0, um(pitch), um(pitch)), pya.Point(0, 0))
        room -= pya.Region(top_cell.begin_shapes_rec(layer(number, 22))).sized(um(1.0))
    print(f"layer {number}/22: metal fill placed")

layout.write(output_file)
print(f"wrote {output_file}: Activ and GatPoly fill in {free.area() * layout.dbu ** 2 / 1e6:.3f} mm2 of free area")
