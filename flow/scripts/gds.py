#!/usr/bin/env python3
"""Stream the routed chip from its DEF, then add the seal ring and fill."""
import os
import re
import subprocess
import sys

import klayout.db as db

definition, output, top = sys.argv[1:4]
platform = os.environ["PLATFORM_DIR"]
sram = os.environ["SRAM_DIR"]
macros = ("256x64", "256x32", "512x64", "512x32")

# layer map and LEF views by absolute path, so that vias come out wherever the DEF lies
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")
] + [os.path.join(sram, "lef", f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in macros]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(definition, options)
top_index = layout.cell(top).cell_index()

# The LEF abstracts give way to the kit's layouts. Vias that the DEF's own rules made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layouts = [os.path.join(platform, "gds", name)
           for name in ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
layouts += [os.path.join(sram, "gds", f"RM_IHPSG13_1P_{size}_c2_bm_bist.gds") for size in macros]
for path in layouts:
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

# Every cell must have come with a layout. The SRAMs' bit-cell kit has a few empty ones.
empty = [cell.name for cell in streamed.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_")]
orphans = [cell.name for cell in streamed.each_cell()
           if cell.name != top and cell.parent_cells() == 0]
for name in empty:
    print(f"gds: no layout for cell {name}")
for name in orphans:
    print(f"gds: orphan cell {name}")

if empty or orphans:
    sys.exit(1)
bare = output.replace(".gds", "_streamed.gds")
streamed.write(bare)
print(f"gds: {bare}, {streamed.cells()} cells")

# seal ring over the whole die, then fill
with open(definition) as handle:
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", handle.read())
units = 1000.0
x0, y0, x1, y1 = (int(value) / units for value in die.groups())
scripts = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "scripts")
environment = dict(os.environ, PDK="ihp-sg13g2",
                   KLAYOUT_PATH=os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout"))
sealed = output.replace(".gds", "_sealed.gds")
# The kit's script documents width as the x size but hands it to the seal ring cell's w, which
# that cell draws upright, so the two are passed crossed. Passed as documented, the ring of run
# r09 stood turned through the core and the metal fill followed it.
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "sealring.py"),
                "-rd", f"width={y1 - y0}", "-rd", f"height={x1 - x0}",
                "-rd", f"offset_x={x0}", "-rd", f"offset_y={y0}",
                "-rd", f"input={bare}", "-rd", f"output={sealed}"],
               env=environment, check=True)

# The kit's Activ and GatPoly fill does not finish on a die of this size, so the kit's filler
# fills only the metals, and activ_fill.py adds Activ and GatPoly in tiles. The kit's metal fill
# leaves the standard-cell rows and the routing channels short of the 25% that MFil.h asks of
# every 800 um window, so metal_fill.py tops it up there.
metal_filled = output.replace(".gds", "_metal_fill.gds")
options = [item for flag in os.environ.get("GDS_FILL_SKIP", "").split() for item in ("-rd", flag)]
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(scripts, "filler.py"),
                "-rd", f"output_file={metal_filled}", *options, sealed],
               env=environment, check=True)
here = os.path.dirname(os.path.abspath(__file__))
topped = output.replace(".gds", "_metal_topped.gds")
subprocess.run([sys.executable, os.path.join(here, "metal_fill.py"), metal_filled, topped, top], check=True)
subprocess.run([sys.executable, os.path.join(here, "activ_fill.py"), topped, output, top], check=True)
print(f"gds: {output}")
