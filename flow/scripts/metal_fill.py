#!/usr/bin/env python3
"""Top up the kit's Metal1 to Metal5 fill where a density window falls short."""
import sys

import klayout.db as db

from fill_layout import FillLayout

chip_gds = FillLayout("metal_fill")
source, target, layout, top, dbu = chip_gds.source, chip_gds.target, chip_gds.layout, chip_gds.top, chip_gds.dbu
step, units, find = chip_gds.step, chip_gds.units, chip_gds.find


def flat(layers):
    region = db.Region()
    for number, datatype in layers:
        if find(number, datatype) is not None:
            region += db.Region(top.begin_shapes_rec(find(number, datatype)))
    return region.merged()


# chip area and density windows as the kit's density deck takes them
chip = db.Box()
for number, datatype in ((189, 0), (39, 4)):
    if chip.empty() and find(number, datatype) is not None:
        chip = top.bbox(find(number, datatype))
if chip.empty():
    chip = top.bbox()
size = units(800.0)
pitch = units(400.0)
columns = [chip.left + pitch * i for i in range(max(1 + (chip.width() - size) // pitch, 1))]
rows = [chip.bottom + pitch * j for j in range(max(1 + (chip.height() - size) // pitch, 1))]
if chip.right > columns[-1] + size:
    columns.append(chip.right - size)
if chip.top > rows[-1] + size:
    rows.append(chip.top - size)
windows = [db.Box(x, y, x + size, y + size) & chip for x in columns for y in rows]

# Fill is planned on 400 um quarters. The deck's extra top row and right column of windows do
# not sit on the quarter grid, so their coverage is estimated from the quarters they overlap.
quarters = [db.Box(x, y, x + pitch, y + pitch) & chip
            for x in range(chip.left, chip.right, pitch) for y in range(chip.bottom, chip.top, pitch)]
overlaps = [[(index, (quarter & box).area() / quarter.area()) for index, quarter in enumerate(quarters)
             if quarter.overlaps(box)] for box in windows]


def window_coverage(areas):
    return [sum(areas[index] * share for index, share in overlap) /
            sum(quarters[index].area() * share for index, share in overlap) for overlap in overlaps]


# MFil.h asks 25% in every window, MFil.k allows 75%, Mn.j and Mn.k ask 35% to 60% overall.
window_target = 0.30
quarter_target = 0.32
global_target = 0.36
window_limit = 0.70
global_limit = 0.58

# Fill stays inside the seal ring and clear of pads and of every no-fill marker.
seal = flat([(39, 0)])
inside = seal.holes() if not seal.is_empty() else db.Region(chip)
trans = flat([(26, 0)])
blocked = flat([(41, 0), (9, 0)]).sized(units(2.0)) + flat([(160, 0)])

# Every square sits in a footprint 0.21 um larger on each side. Footprints lie inside the free
# area, which keeps 0.21 um clear of drawn metal and of the kit's fill, and never overlap one
# another, so each square keeps 0.42 um to all other metal on its layer (MFil.b, MFil.c) while
# fill_region may pick its own origin in every free polygon. TRANS is kept 1.00 um clear (MFil.d).
# Squares of 2.0 um go first and 1.0 um squares (MFil.a1) take what is left.
margin = units(0.21)
grid = units(0.005)
squares = [units(2.0), units(1.0)]
scratch = db.Layout()
scratch.dbu = dbu
scratch_layer = scratch.layer(1, 0)
footprints = []
for side in squares:
    cell = scratch.create_cell(f"square_{side}")
    cell.shapes(scratch_layer).insert(db.Box(margin, margin, margin + side, margin + side))
    footprints.append((cell.cell_index(), side + 2 * margin))


class Collect(db.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        box = tile if isinstance(tile, db.Box) else tile.to_itype(dbu)
        self.values[(box.left, box.bottom)] = value.dup() if isinstance(value, db.Region) else value


def densest(free):
    """Lower-left corners of the squares of the densest fill of one quarter, by square size."""
    holder = scratch.create_cell("holder")
    left = free
    for cell_index, footprint in footprints:
        parts = db.Region()
        polygons = db.Region()
        holder.fill_region(left, cell_index, db.Box(0, 0, footprint, footprint),
                           db.Vector(footprint, 0), db.Vector(0, footprint), None,
                           parts, db.Vector(0, 0), polygons)
        left = parts + polygons
    corners = {side: [] for side in squares}
    for polygon in db.Region(holder.begin_shapes_rec(scratch_layer)).each():
        box = polygon.bbox()
        # an off-grid origin would put the square off the 5 nm grid, and dropping it is safe
        if box.left % grid == 0 and box.bottom % grid == 0:
            corners[box.width()].append((box.bottom, box.left))
    holder.delete()
    return {side: sorted(points) for side, points in corners.items()}


def thinned(points, share):
    """An evenly spread subset of about share of the points."""
    return [point for index, point in enumerate(points)
            if int((index + 1) * share + 1e-9) > int(index * share + 1e-9)]


# Large cells (SRAMs, pads, seal ring) are merged once per cell within their own hierarchy,
# which takes a second where merging the flat SRAM arrays tile by tile takes minutes.
blocks = [index for index in top.each_child_cell()
          if layout.cell(index).bbox().area() * dbu * dbu >= 2500.0]
placements = {index: [] for index in blocks}
for instance in top.each_inst():
    if instance.cell_index in placements:
        placements[instance.cell_index] += list(instance.cell_inst.each_cplx_trans())

names = {8: 1, 10: 2, 30: 3, 50: 4, 67: 5}
summary = []
for number in names:
    # drawn metal and pins, with the large cells merged beforehand
    store = db.DeepShapeStore()
    store.threads = 4
    inputs = {}
    for name, datatype in (("metal", 0), ("pin", 2)):
        index = find(number, datatype)
        if index is None:
            inputs[name] = inputs[f"{name}_blocks"] = db.Region()
            continue
        inputs[name] = top.begin_shapes_rec(index)
        inputs[name].unselect_cells(blocks)
        inputs[f"{name}_blocks"] = db.Region()
        for block in blocks:
            shapes = db.Region()
            shapes.insert(db.Region(layout.cell(block).begin_shapes_rec(index), store).merged())
            for placement in placements[block]:
                inputs[f"{name}_blocks"].insert(shapes.transformed(placement))

    # merged metal area and free area of every quarter
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = 4
    processor.frame = chip.to_dtype(dbu)
    processor.tile_size(pitch * dbu, pitch * dbu)
    processor.tile_origin(chip.left * dbu, chip.bottom * dbu)
    processor.tile_border(1.0, 1.0)

    # The processor keeps no reference to its inputs, so they are held here until it has run.
    inputs["inside"] = inside
    inputs["blocked"] = blocked + trans.sized(units(1.0) - margin)
    for name, datatype in (("filler", 22), ("nofill", 23), ("slit", 24)):
        index = find(number, datatype)
        inputs[name] = top.begin_shapes_rec(index) if index is not None else db.Region()
    for name, shapes in inputs.items():
        processor.input(name, shapes)
    processor.var("margin", margin)
    areas = Collect()
    spaces = Collect()
    processor.output("area", areas)
    processor.output("space", spaces)
    processor.queue("""
        var drawn = (metal + metal_blocks).merged;
        _output(area, (((drawn + filler).merged - slit) & _tile).area);
        var keep = (drawn + pin + pin_blocks + filler).sized(margin) + nofill + slit + blocked;
        _output(space, (_tile & inside) - keep)
    """)
    processor.execute(f"Metal {number} free area")
    keys = [(quarter.left, quarter.bottom) for quarter in quarters]
    metal = [areas.values.get(key, 0.0) for key in keys]
    before = window_coverage(metal)
    step(f"{number}/0: {sum(metal) / chip.area():.2%} overall, lowest window {min(before):.2%}")

    # densest fill of every quarter under a short window
    candidates = sorted({index for window, coverage in enumerate(before) if coverage < window_target
                         for index, _ in overlaps[window]})
    offers = {}

    def offered(index):
        if index not in offers:
            offers[index] = densest(spaces.values.get(keys[index], db.Region()))
        return sum(len(points) * side * side for side, points in offers[index].items())

    # Each quarter keeps enough of its densest fill to reach the quarter target. A window that
    # is still short then takes all of it, and so do the emptiest quarters while the layer as a
    # whole stays below its target.
    shares = {}
    for index in candidates:
        wanted = quarter_target * quarters[index].area() - metal[index]
        shares[index] = min(max(wanted / offered(index), 0.0), 1.0) if offered(index) else 0.0

    def filled():
        return [metal[index] + shares[index] * offered(index) if index in shares else metal[index]
                for index in range(len(quarters))]

    for window, coverage in enumerate(window_coverage(filled())):
        if coverage < window_target:
            for index, _ in overlaps[window]:
                shares[index] = 1.0
    coverage = filled()
    for index in sorted(range(len(quarters)), key=lambda index: coverage[index] / quarters[index].area()):
        if sum(filled()) >= global_target * chip.area():
            break
        shares[index] = 1.0
    after = window_coverage(filled())

    # place the kept squares
    placed = 0
    for side in squares:
        cell = layout.create_cell(f"Met{names[number]}_T{side * dbu:.0f}_FILL_CELL")
        cell.shapes(layout.layer(number, 22)).insert(db.Box(0, 0, side, side))
        for index in sorted(shares):
            for y, x in thinned(offers[index][side], shares[index]):
                top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, y)))
                placed += 1
    overall = sum(filled()) / chip.area()
    step(f"{number}/22: {placed} squares in {sum(1 for share in shares.values() if share > 0)} quarters, {overall:.2%} overall, "
         f"windows {min(after):.2%} to {max(after):.2%}")
    summary.append((number, sum(metal) / chip.area(), overall, min(before), min(after), max(after)))

for number, overall_before, overall_after, low_before, low_after, high_after in summary:
    print(f"metal_fill: {number}/0 overall {overall_before:.2%} -> {overall_after:.2%}, "
          f"lowest window {low_before:.2%} -> {low_after:.2%}, highest {high_after:.2%}")
failed = [number for number, _, overall, _, low, high in summary
          if low < 0.25 or high > window_limit or overall > global_limit]
if failed:
    print(f"metal_fill: density still out of range on {failed}")
    sys.exit(1)

layout.write(target)
step(f"wrote {target}")
