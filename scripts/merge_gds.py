#!/usr/bin/env python3
# GDS merge of the routed layout

import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF with the kit's cell layouts into one GDS file.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--platform", required=True, help="folder of the ASAP7 platform")
parser.add_argument("--out", required=True, help="GDS file to write")
parser.add_argument("--allow-empty", default="fakeram_256x64",
                    help="comma-separated cells that may have no layout of their own")
arguments = parser.parse_args()

# Take the layer map and reader settings from the platform's technology
technology = db.Technology()
technology.load(os.path.join(arguments.platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Read every LEF by absolute path, since the technology's paths count from the DEF's folder
lef_folder = os.path.join(arguments.platform, "lef")
lefdef.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_folder, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "SL", "R")
] + [os.path.join(lef_folder, "fakeram_256x64.lef")]

# Take each cell's drawn layout from the kit's GDS files
gds_files = sorted(glob.glob(os.path.join(arguments.platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
lefdef.macro_layout_files = gds_files
lefdef.macro_resolution_mode = 0
print(f"gds: reading {arguments.def_file} with {len(gds_files)} cell libraries")

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# Check that every placed cell has a layout, except the SRAM, which the kit ships as an abstract only
allowed = set(arguments.allow_empty.split(","))
missing = set()
masters = {}
for instance in top.each_inst():
    name = instance.cell.name
    masters[name] = masters.get(name, 0) + 1
for name in masters:
    cell = layout.cell(name)
    has_shapes = any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes())
    if not has_shapes and cell.child_cells() == 0:
        missing.add(name)
print(f"gds: {sum(masters.values())} instances of {len(masters)} cells in {top.name}")
for name in sorted(missing - allowed):
    print(f"gds: error: cell {name} has no layout")
for name in sorted(missing & allowed):
    print(f"gds: cell {name} has no layout and stays an abstract")
if missing - allowed:
    sys.exit(1)

# Write the merged layout
layout.write(arguments.out)
print(f"gds: wrote {arguments.out}")
