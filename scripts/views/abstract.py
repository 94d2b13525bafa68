#!/usr/bin/env python3
# Abstract clean-up

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

OBSTRUCTED = [f"M{index}" for index in range(1, 8)]


def rect(words):
    return tuple(float(word) for word in words[1:5])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, hole):
    if not overlaps(box, hole):
        return [box]
    x0, y0, x1, y1 = box
    pieces = [
        (x0, y0, x1, hole[1]),
        (x0, hole[3], x1, y1),
        (x0, max(y0, hole[1]), hole[0], min(y1, hole[3])),
        (hole[2], max(y0, hole[1]), x1, min(y1, hole[3])),
    ]
    return [p for p in pieces if p[2] - p[0] > 1e-6 and p[3] - p[1] > 1e-6]


# Read the routing pitch of each layer
pitch = {}
layer = None
for line in open(args.tech_lef):
    words = line.split()
    if len(words) == 2 and words[0] == "LAYER":
        layer = words[1]
    elif layer and words[:1] == ["PITCH"] and layer not in pitch:
        pitch[layer] = float(words[1])

# Split the abstract into the lines before OBS, the obstructions and the rest
lines = open(args.lef).read().splitlines()
start = next(i for i, line in enumerate(lines) if line.strip() == "OBS")
end = next(i for i in range(start + 1, len(lines)) if lines[i].strip() == "END")
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", "\n".join(lines[:start]))
die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

# Collect the signal pin shapes by layer
pins = {}
supply_layers = set()
pin_name = use = None
for line in lines[:start]:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin_name, use = words[1], None
    elif words[:1] == ["USE"]:
        use = words[1]
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"]:
        if use in ("POWER", "GROUND"):
            supply_layers.add(layer)
        else:
            pins.setdefault(layer, []).append(rect(words))

# Keep obstructions on M1 to M7 only, clipped to the die
obstructions = {}
dropped = {}
for line in lines[start + 1:end]:
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"]:
        if layer not in OBSTRUCTED:
            dropped[layer] = dropped.get(layer, 0) + 1
            continue
        box = rect(words)
        box = (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
        if box[2] > box[0] and box[3] > box[1]:
            obstructions.setdefault(layer, []).append(box)

# Open each signal pin, one track wide on every side, so that the top's
# router reaches it from outside. The abstract otherwise covers the pin with
# the bloated shape of its own wire.
carved = 0
for layer, shapes in pins.items():
    margin = pitch.get(layer, 0.0)
    for pin in shapes:
        hole = (pin[0] - margin, pin[1] - margin, pin[2] + margin, pin[3] + margin)
        kept = []
        for box in obstructions.get(layer, []):
            pieces = subtract(box, hole)
            carved += pieces != [box]
            kept.extend(pieces)
        obstructions[layer] = kept

body = ["  OBS"]
for layer in OBSTRUCTED:
    if obstructions.get(layer):
        body.append(f"    LAYER {layer} ;")
        body.extend(f"     RECT  {b[0]:.4f} {b[1]:.4f} {b[2]:.4f} {b[3]:.4f} ;" for b in obstructions[layer])
body.append("  END")
with open(args.out, "w") as out:
    out.write("\n".join(lines[:start] + body + lines[end + 1:]) + "\n")

print(f"abstract: supply pins on {' '.join(sorted(supply_layers))}")
print(f"abstract: dropped obstructions on {' '.join(f'{k} ({v})' for k, v in sorted(dropped.items()))}")
print(f"abstract: {sum(len(v) for v in obstructions.values())} obstructions on M1 to M7, {carved} cut around signal pins")
if supply_layers != {"M8", "M9"}:
    sys.exit(f"abstract: supply pins expected on M8 and M9, found {sorted(supply_layers)}")
