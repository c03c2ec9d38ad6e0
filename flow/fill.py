import time

import pya

# variables of the command line (-rd): input_file, output_file, top, seal_cell, threads
start = time.time()
layout = pya.Layout()
layout.read(input_file)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"{input_file} holds no cell {top}")
dbu = layout.dbu
die = top_cell.bbox()


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def shapes(number, datatype):
    return pya.Region(top_cell.begin_shapes_rec(layer(number, datatype))).merged()


# Rule values of the kit's layout rules (um, or a fraction of the area). The
# deck's own rule table still holds 2.0 um for MFil.a1 and 0.6 um for MFil.b,
# values that the rules have since lowered and that no main rule checks.
rules = {
    "AFil.c": 1.1, "AFil.c1": 0.42, "AFil.d": 1.0, "AFil.e": 1.0, "AFil.i": 1.5,
    "GFil.d": 1.1, "GFil.e": 1.1, "GFil.f": 1.1,
    "MFil.a1": 1.0, "MFil.b": 0.42, "MFil.c": 0.42, "MFil.d": 1.0, "MFil.h": 0.25,
    "M1.j": 0.35, "Mn.j": 0.35, "Seal.b": 4.9, "Pad.d1R": 11.2,
}

# instances by kind
block_prefixes = ("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")
bondpad_prefix = "bondpad"
outlines = {"cell": pya.Region(), "block": pya.Region(), "bondpad": pya.Region()}
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name == seal_cell or name.startswith("VIA_") or name.endswith("_FILL_CELL"):
        continue
    if name.startswith(bondpad_prefix):
        outlines["bondpad"].insert(instance.bbox())
    elif name.startswith(block_prefixes):
        outlines["block"].insert(instance.bbox())
    else:
        outlines["cell"].insert(instance.bbox())
cells, blocks, bondpads = outlines["cell"], outlines["block"], outlines["bondpad"]
trans = shapes(26, 0)

# All fill stays inside the seal ring and keeps the seal ring's own Activ
# spacing (Seal.b) from it. The ring carries Activ, pSD and Cont all round.
seal = shapes(39, 0)
if seal.is_empty():
    raise RuntimeError("no seal ring (EdgeSeal 39/0) in the layout")
inside = seal.holes().sized(-um(rules["Seal.b"] + 0.1))

# Activ and GatPoly fill

# Front-end fill goes only where no cell stands. Every outline is kept at the
# largest of the kit's front-end fill spacings (AFil.i), which covers the
# cells' Activ, GatPoly, Cont, pSD and NWell, and every bond pad at the
# recommended pad to Activ space (Pad.d1R).
front_space = max(rules[name] for name in ("AFil.c", "AFil.c1", "AFil.d", "AFil.i", "GFil.d", "GFil.e"))
front_free = inside - (cells + blocks).sized(um(front_space)) - bondpads.sized(um(rules["Pad.d1R"])) \
    - trans.sized(um(max(rules["AFil.e"], rules["GFil.f"]))) - shapes(1, 23) - shapes(5, 23)

# One tile a 5 x 4.5 um step: a 3.7 x 3.8 um Activ square and two 4.1 x 1.3 um
# GatPoly bars across it, 0.2 um inside its lower and upper edge. The bars end
# 0.2 um beyond the square (GFil.j) and keep 0.8 um to each other and more to
# the next tile's (GFil.c). This tile holds more GatPoly than the kit's, since
# all of this fill lies in the little room outside the rows and has to lift
# the global GatPoly density (GFil.g).
step = um(5.0)
front_step = um(4.5)
activ_square = pya.Box(um(0.65), um(0.35), um(4.35), um(4.15))
poly_bars = [pya.Box(um(0.45), um(0.55), um(4.55), um(1.85)), pya.Box(um(0.45), um(2.65), um(4.55), um(3.95))]
sites = pya.Region()
sites.merged_semantics = False
for x in range(die.left, die.right - step + 1, step):
    for y in range(die.bottom, die.top - front_step + 1, front_step):
        sites.insert(pya.Box(x, y, x + step, y + front_step))
sites = sites.inside(front_free)
activ_fill = top_cell.shapes(layer(1, 22))
poly_fill = top_cell.shapes(layer(5, 22))
for site in sites.each():
    offset = pya.Trans(site.bbox().p1 - pya.Point(0, 0))
    activ_fill.insert(activ_square.transformed(offset))
    for bar in poly_bars:
        poly_fill.insert(bar.transformed(offset))
print(f"Activ and GatPoly: {sites.count()} tiles in {front_free.area() * dbu ** 2 / 1e6:.3f} mm2 outside the cells "
      f"({time.time() - start:.0f} s)")

# Metal1 to Metal5 fill

# Squares of a 5 um grid, 4.5 um wide (MFil.a2), are cut to the room that
# drawn metal leaves (MFil.c) and opened to the minimum width (MFil.a1). A
# piece that keeps a diagonal neck narrower than that is dropped. Each
# 100 um tile then takes pieces until its metal reaches the layer's target, in
# the order of a 4 x 4 dither matrix so that a tile filled in part is filled
# evenly. The target is the density that brings the layer to its global goal,
# and never less than the window floor, so that tiles beside macros and pads
# make up for them. Metal1 fill keeps out of the rows, whose own Metal1 is
# dense. Macros and the pad ring keep their own metal, 1 um clear.
# 10 nm over the rule, for the rounding of sized diagonal edges
metal_space = rules["MFil.c"] + 0.01
metal_gap = 0.5
window_floor = rules["MFil.h"] + 0.1
goals = {number: rules["M1.j" if number == 8 else "Mn.j"] + 0.05 for number in (8, 10, 30, 50, 67)}
block_margin = um(1.0)
tile_size = 100.0
dither = [[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]]
die_area = die.area()
metal_keep_out = ((blocks + bondpads).sized(block_margin) + shapes(160, 0) + trans.sized(um(rules["MFil.d"]))).merged()

# The grid is laid four times, shifted by half a step, each in the room that
# the earlier ones leave. A strip of room between two wires that one grid line
# cuts below the minimum width is taken whole by a shifted grid. Squares of a
# shifted grid that cross a tile's edge are left out, because the tiles are
# filled apart and a square cut at the edge would meet its other half.
inset = um(metal_gap / 2)
tile_width = um(tile_size)
grids = []
for shift_x, shift_y in ((0, 0), (step // 2, step // 2), (step // 2, 0), (0, step // 2)):
    grid = pya.Region()
    grid.merged_semantics = False
    for x in range(die.left + shift_x, die.right - step + 1, step):
        if (x - die.left) // tile_width != (x + step - 1 - die.left) // tile_width:
            continue
        for y in range(die.bottom + shift_y, die.top - step + 1, step):
            if (y - die.bottom) // tile_width != (y + step - 1 - die.bottom) // tile_width:
                continue
            grid.insert(pya.Box(x + inset, y + inset, x + step - inset, y + step - inset))
    grids.append(grid & inside)

steps = ["var room = _tile - keep_out - obstacles.sized(space)"]
for index in range(len(grids)):
    if index:
        steps.append("room = room - found.sized(separation)")
    steps.append(f"{'' if index else 'var '}found = (room & grid{index}).sized(-half_width).sized(half_width)")
    steps.append("found = found - found.interacting(found.width_check(width).polygons)")
    steps.append("found = found - found.interacting(found.space_check(gap).polygons)")
    steps.append("all = all + found" if index else "var all = found")
steps += ["_output(pieces, all)", "_output(areas, (metal & _tile).area)"]
script = "; ".join(steps)


class TileResults(pya.TileOutputReceiver):
    def __init__(self):
        self.found = {}

    def put(self, column, row, box, value, unit, clip):
        self.found[(column, row)] = (box, value if isinstance(value, (int, float)) else value.dup())


def layer_iterator(number, datatypes):
    return pya.RecursiveShapeIterator(layout, top_cell, [layer(number, datatype) for datatype in datatypes])


for number, goal in goals.items():
    obstacles = [info.datatype for info in layout.layer_infos() if info.layer == number and info.datatype not in (22, 24)]
    pieces = TileResults()
    areas = TileResults()
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = int(threads)
    processor.frame = die.to_dtype(dbu)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_size(tile_size, tile_size)
    processor.tile_border(2.0, 2.0)
    processor.input("metal", layer_iterator(number, [0]))
    processor.input("obstacles", layer_iterator(number, obstacles))
    # The processor keeps no reference to a region input, so the region is
    # held in a variable until the processor has run.
    keep_out = (metal_keep_out + cells).merged() if number == 8 else metal_keep_out
    processor.input("keep_out", keep_out)
    for index, grid in enumerate(grids):
        processor.input(f"grid{index}", grid)
    processor.output("pieces", pieces)
    processor.output("areas", areas)
    processor.var("space", um(metal_space))
    processor.var("width", um(rules["MFil.a1"]))
    processor.var("half_width", um(rules["MFil.a1"] / 2))
    processor.var("gap", um(rules["MFil.b"]))
    processor.var("separation", um(metal_gap))
    processor.queue(script)
    processor.execute(f"Metal fill {number}")

    tiles = []
    for key in sorted(areas.found):
        box, drawn = areas.found[key]
        found = pieces.found[key][1] if key in pieces.found else pya.Region()
        ranked = []
        for polygon in found.each():
            center = polygon.bbox().center()
            column = (center.x - die.left) // step
            row = (center.y - die.bottom) // step
            ranked.append((dither[row % 4][column % 4], row, column, polygon))
        ranked.sort(key=lambda entry: entry[:3])
        tiles.append(((box & die).area(), drawn, found.area(), ranked))
    drawn_total = sum(entry[1] for entry in tiles)

    def filled(density):
        return sum(min(room, max(0.0, density * area - drawn)) for area, drawn, room, _ in tiles)

    target, high = window_floor, 1.0
    if drawn_total + filled(target) < goal * die_area:
        for _ in range(30):
            middle = (target + high) / 2
            if drawn_total + filled(middle) < goal * die_area:
                target = middle
            else:
                high = middle
        target = high
    fill = top_cell.shapes(layer(number, 22))
    fill_total = 0
    for area, drawn, room, ranked in tiles:
        need = target * area - drawn
        for *_, polygon in ranked:
            if need <= 0:
                break
            fill.insert(polygon)
            need -= polygon.area()
            fill_total += polygon.area()
    print(f"Metal {number}/22: target {100 * target:.1f}% a tile, {fill_total * dbu ** 2 / 1e6:.3f} mm2 fill, "
          f"{100 * (drawn_total + fill_total) / die_area:.1f}% of the die with drawn metal "
          f"({time.time() - start:.0f} s)")

# Dates are left out of the records, so that the same inputs give the same bytes.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output_file, options)
print(f"wrote {output_file} in {time.time() - start:.0f} s")
