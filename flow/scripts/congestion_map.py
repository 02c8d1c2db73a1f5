#!/usr/bin/env python3
"""Congestion map of the global routes: the fullest routing layer of each gcell, as a PNG.

Reads the table of congestion_dump.tcl. The gcell grid holds each layer's raw track capacity and
a usage that counts the layer adjustment of global routing (GRT_LAYER_ADJUSTMENTS, given on the
command line as NAME SHARE pairs) and blockages along with the wires. The share of the routable
tracks that the wires take is therefore (usage - adjustment x capacity) / ((1 - adjustment) x
capacity). A layer that reads full is a blockage (a macro, a pad or the power ring) unless the
router reported overflow, and is left out; a gcell with every layer blocked is drawn grey. The
others are coloured by their fullest layer: white at 0, through yellow at 50% to red at 100%
and black above. Macros are outlined in dark grey. Prints the share of gcells in each band.
"""
import sys

from png_file import write_png

table, picture = sys.argv[1:3]
pairs = sys.argv[3:]
adjustment = {pairs[k]: float(pairs[k + 1]) for k in range(0, len(pairs), 2)}
xs = ys = None
macros = []
cells = {}
with open(table) as handle:
    for line in handle:
        if line.startswith("# x "):
            xs = [int(v) for v in line[4:].split(",")]
        elif line.startswith("# y "):
            ys = [int(v) for v in line[4:].split(",")]
        elif line.startswith("# die "):
            parts = line.split()
            die_x, die_y = int(parts[2]), int(parts[3])
        elif line.startswith("# layers "):
            layer_names = line.split()[2:]
            shares = [adjustment.get(name, 0.0) for name in layer_names]
        elif line.startswith("# macro "):
            macros.append([int(v) for v in line.split()[2:6]])
        elif not line.startswith("#"):
            values = [float(v) for v in line.split()]
            i, j = int(values[0]), int(values[1])
            ratios = []
            for index, k in enumerate(range(2, len(values), 2)):
                usage, capacity = values[k], values[k + 1]
                free = (1 - shares[index]) * capacity
                if free <= 0:
                    continue
                ratio = max(0.0, usage - shares[index] * capacity) / free
                if ratio < 1.0:
                    ratios.append(ratio)
            cells[(i, j)] = max(ratios) if ratios else None
if xs is None or ys is None or not cells:
    sys.exit(f"congestion map: FAIL, no gcells in {table}")

scale = 4  # pixels a gcell
width, height = len(xs) * scale, len(ys) * scale
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def colour(ratio):
    if ratio is None:
        return (200, 200, 200)
    if ratio > 1.0:
        return (0, 0, 0)
    if ratio < 0.5:
        t = ratio / 0.5
        return (255, 255, int(255 * (1 - t)))
    t = (ratio - 0.5) / 0.5
    return (255, int(255 * (1 - t)), 0)


bands = {"under 50%": 0, "50 to 80%": 0, "80 to 100%": 0, "blocked": 0}
for (i, j), ratio in cells.items():
    if ratio is None:
        band = "blocked"
    else:
        band = "under 50%" if ratio < 0.5 else "50 to 80%" if ratio < 0.8 else "80 to 100%"
    bands[band] += 1
    rgb = colour(ratio)
    for dy in range(scale):
        row = pixels[height - 1 - (j * scale + dy)]
        for dx in range(scale):
            row[i * scale + dx] = rgb
for x0, y0, x1, y1 in macros:
    px0, px1 = int(x0 / die_x * width), min(width - 1, int(x1 / die_x * width))
    py0, py1 = int(y0 / die_y * height), min(height - 1, int(y1 / die_y * height))
    for px in range(px0, px1 + 1):
        pixels[height - 1 - py0][px] = pixels[height - 1 - py1][px] = (110, 110, 110)
    for py in range(py0, py1 + 1):
        pixels[height - 1 - py][px0] = pixels[height - 1 - py][px1] = (110, 110, 110)

write_png(picture, pixels)
total = len(cells)
print(f"congestion map: {picture}, {len(xs)} x {len(ys)} gcells; fullest layer of a gcell: "
      + ", ".join(f"{name} {count / total:.1%}" for name, count in bands.items()))
