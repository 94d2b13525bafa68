#!/usr/bin/env python3
"""Pin faults the comparison must catch: an east pin moved, two south pins swapped."""

import re
import sys

EAST_PIN = "scan_in[0]"
EAST_STEP = 480
SOUTH_PINS = ("mp_tag[0]", "mp_tag[1]")

PLACEMENT = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")


def pin_placements(path):
    """Line numbers and points of the placements of every pin, by name."""
    found = {}
    name = None
    in_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle):
            words = line.split()
            if words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[:1] == ["-"]:
                name = words[1]
            elif in_pins and PLACEMENT.match(line):
                match = PLACEMENT.match(line)
                found.setdefault(name, []).append((number, int(match.group(2)), int(match.group(3))))
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: compare_pins_bad.py LAYOUT.def DAMAGED.def")
        return 1
    source, target = sys.argv[1:]
    placements = pin_placements(source)
    for name in (EAST_PIN, *SOUTH_PINS):
        if len(placements.get(name, [])) != 1:
            print(f"pins case: {source} has no single placement of {name}")
            return 1

    edits = {}
    number, x, y = placements[EAST_PIN][0]
    edits[number] = (x, y + EAST_STEP)
    print(f"pins case: moving {EAST_PIN} up by {EAST_STEP / 1000:.3f} um")
    first, second = (placements[name][0] for name in SOUTH_PINS)
    edits[first[0]] = second[1:]
    edits[second[0]] = first[1:]
    print(f"pins case: swapping {SOUTH_PINS[0]} and {SOUTH_PINS[1]}")

    with open(source) as reading, open(target, "w") as writing:
        for number, line in enumerate(reading):
            if number in edits:
                match = PLACEMENT.match(line)
                x, y = edits[number]
                line = f"{match.group(1)}{x} {y}{match.group(4)}\n"
            writing.write(line)
    print(f"pins case: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
