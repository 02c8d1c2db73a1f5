#!/usr/bin/env python3
"""Add Activ and GatPoly fill to a sealed, metal-filled chip GDS."""
import klayout.db as db

from fill_layout import FillLayout

chip_gds = FillLayout("activ_fill")
source, target, layout, top, dbu = chip_gds.source, chip_gds.target, chip_gds.layout, chip_gds.top, chip_gds.dbu
step, units, find = chip_gds.step, chip_gds.units, chip_gds.find


# chip area as the density deck takes it
chip = db.Region()
for number, datatype in ((189, 0), (39, 4)):
    if chip.is_empty() and find(number, datatype) is not None:
        chip = db.Region(top.begin_shapes_rec(find(number, datatype)))
if chip.is_empty():
    chip = db.Region(top.bbox())
chip_area = chip.area() * dbu * dbu

# The deck merges Activ over the full hierarchy. A deep region does that in about half a minute,
# where a flat merge of the SRAM bit cells takes far longer.
store = db.DeepShapeStore()
store.threads = 4


def area(layers):
    total = None
    for number, datatype in layers:
        if find(number, datatype) is not None:
            region = db.Region(top.begin_shapes_rec(find(number, datatype)), store)
            total = region if total is None else total + region
    return 0.0 if total is None else total.area() * dbu * dbu


activ_area = area([(1, 0), (1, 20), (1, 22)])
poly_area = area([(5, 0), (5, 22)])
step(f"before: Activ {activ_area / chip_area:.2%}, GatPoly {poly_area / chip_area:.2%} "
     f"of {chip_area:.0f} um2")

# Fill tile, 5.0 x 5.0 um: a 3.4 um Activ square crossed by a 2.0 um GatPoly bar, as in the kit's
# own fill. The bar overhangs the square by 0.3 um (GFil.j 0.18 um). Neighbouring tiles keep
# 1.6 um between Activ fill (AFil.b) and 1.0 um between GatPoly fill (GFil.c).
tile = db.Box(0, 0, units(5.0), units(5.0))
activ_shape = db.Box(units(0.8), units(0.8), units(4.2), units(4.2))
poly_shape = db.Box(units(0.5), units(1.5), units(4.5), units(3.5))
inset = 0.5

# Keep-out distances of the fill, less the tile inset because it is the tile box that must fit.
# Activ fill needs 0.42 um to Activ and 1.1 um to GatPoly and Cont (AFil.c1, AFil.c). GatPoly fill
# needs 1.1 um to Activ, GatPoly, Cont, pSD, nSD:block and SalBlock (GFil.d), so both get 1.1 um.
# NWell, nBuLay and TRANS are kept 1.1 um clear (AFil.d, AFil.e, GFil.e, GFil.f), PWell:block
# 1.5 um (AFil.i), EdgeSeal 4.9 um (Seal.b). Fill never goes inside a well or PWell:block, and
# the other device layers (bipolar windows, BasPoly, EmPoly, ThickGateOx) get 1.1 um as well.
spacings = {
    (1, 0): 1.1,
    (1, 20): 1.1,
    (1, 22): 1.1,
    (1, 23): 0.0,
    (3, 0): 1.1,
    (5, 0): 1.1,
    (5, 22): 1.1,
    (5, 23): 0.0,
    (6, 0): 1.1,
    (7, 21): 1.1,
    (13, 0): 1.1,
    (14, 0): 1.1,
    (26, 0): 1.1,
    (28, 0): 1.1,
    (31, 0): 1.1,
    (32, 0): 1.1,
    (33, 0): 1.1,
    (39, 0): 4.9,
    (44, 0): 1.1,
    (46, 21): 1.5,
    (55, 0): 1.1,
}
spacings = {find(*key): value for key, value in spacings.items() if find(*key) is not None}
halo = units(max(spacings.values()) + 1.0)


def keepout(shapes, layer):
    distance = units(max(spacings[layer] - inset, 0.0))
    return shapes.sized(distance) if distance else shapes


# Outline of every placed cell, from the kit's boundary layer where the cell has one. The VIA_
# cells of the router and the *_FILL_CELL cells of the metal fill carry no devices and are no
# obstacle. The seal ring counts by its shapes only, as it spans the whole die.
boundaries = [index for index in (find(189, 0), find(189, 4)) if index is not None]
edge_seal = find(39, 0)
scratch = db.Layout()
scratch.dbu = dbu
scratch_top = scratch.create_cell("keepout")
scratch_layer = scratch.layer(1, 0)
mapping = {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    outline = db.Box()
    for boundary in boundaries:
        outline += cell.bbox(boundary)
    if outline.empty():
        outline = cell.bbox()
    if cell.name.startswith("VIA_") or cell.name.endswith("FILL_CELL"):
        outline = db.Box()
    if edge_seal is not None and not cell.bbox(edge_seal).empty():
        outline = db.Box()

    # device shapes near the outline edge, or all of them for a cell without outline
    blocked = db.Region() if outline.empty() else db.Region(outline)
    border = db.Region(cell.bbox()) - db.Region(outline.enlarged(-halo, -halo))
    for layer in spacings:
        if not cell.bbox(layer).empty():
            shapes = db.Region(db.RecursiveShapeIterator(layout, cell, layer, border, True))
            blocked += keepout(shapes, layer)
    if not blocked.is_empty():
        copy = scratch.create_cell(cell.name)
        copy.shapes(scratch_layer).insert(blocked.merged())
        mapping[index] = copy.cell_index()
step(f"{len(mapping)} cell types block fill")

for instance in top.each_inst():
    if instance.cell_index in mapping:
        array = instance.cell_inst.dup()
        array.cell_index = mapping[instance.cell_index]
        scratch_top.insert(array)
blocked = db.Region(scratch_top.begin_shapes_rec(scratch_layer))
for layer in spacings:
    blocked += keepout(db.Region(top.shapes(layer)), layer)
step("keep-out built")

# inside the seal ring and the die
die = db.Region()
for boundary in boundaries:
    die += db.Region(top.shapes(boundary))
if die.is_empty():
    die = db.Region(top.bbox())
free = die.merged()
if edge_seal is not None:
    inside = db.Region(top.begin_shapes_rec(edge_seal)).merged().holes()
    if not inside.is_empty():
        free &= inside
free -= blocked
step(f"fill area {free.area() * dbu * dbu:.0f} um2")

# tiles on the kit's filler datatypes, on the 5 nm grid
fill_cell = layout.create_cell("ActGatP_FILL_CELL")
fill_cell.shapes(layout.layer(1, 22)).insert(activ_shape)
fill_cell.shapes(layout.layer(5, 22)).insert(poly_shape)
grid = units(0.005)
corner = free.bbox().p1
origin = db.Point(corner.x - corner.x % grid, corner.y - corner.y % grid)
top.fill_region(free, fill_cell.cell_index(), tile, origin)
tiles = sum(parent.inst().size() for parent in fill_cell.each_parent_inst())
step(f"{tiles} fill tiles placed")

# Fill keeps clear of every Activ and GatPoly shape, so the areas simply add up.
activ_after = activ_area + tiles * activ_shape.area() * dbu * dbu
poly_after = poly_area + tiles * poly_shape.area() * dbu * dbu
print(f"activ_fill: Activ density {activ_area / chip_area:.2%} -> {activ_after / chip_area:.2%} "
      "(AFil.g 35% to AFil.g1 55%)")
print(f"activ_fill: GatPoly density {poly_area / chip_area:.2%} -> {poly_after / chip_area:.2%} "
      "(GFil.g 15%)")

layout.write(target)
step(f"wrote {target}")
