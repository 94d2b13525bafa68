#!/usr/bin/env python3
# Layout read back

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

# Read the pin names of the abstract
pins = {line.split()[1] for line in open(args.lef) if line.startswith("  PIN ")}

layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: {layout.cells()} cells, top cells {' '.join(tops)}")
if tops != [args.top]:
    sys.exit(f"gds: FAIL: expected the single top cell {args.top}")

# Count the pin labels of the top cell
labels = []
top = layout.cell(args.top)
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.append(shape.text_string)
names = set(labels)
print(f"gds: {len(labels)} labels in {args.top}, {len(names)} names, {len(pins)} pins in the abstract")
if names != pins:
    missing = sorted(pins - names)[:5]
    extra = sorted(names - pins)[:5]
    sys.exit(f"gds: FAIL: labels and pins differ, missing {missing}, extra {extra}")
print("gds: pass")
