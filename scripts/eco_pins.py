#!/usr/bin/env python3
"""Compare every pin of an ECO layout with its start layout's."""

import argparse
import sys

from compare_pins import DefError, read_def


def compare(start_path, eco_path):
    units, start_die, start = read_def(start_path)
    eco_units, eco_die, eco = read_def(eco_path)
    print(f"pins: start {start_path}, {len(start)} pins")
    print(f"pins: ECO {eco_path}, {len(eco)} pins")
    if (eco_units, eco_die) != (units, start_die):
        raise DefError(f"the die differs: {start_die} at {units} units a micron in the start layout, "
                       f"{eco_die} at {eco_units} in the ECO layout")

    failures = 0
    for name in sorted(set(start) - set(eco)):
        print(f"pins: FAIL {name} is missing from the ECO layout")
        failures += 1
    for name in sorted(set(eco) - set(start)):
        print(f"pins: FAIL {name} is not a pin of the start layout")
        failures += 1
    supply = 0
    for name in sorted(set(start) & set(eco)):
        old = start[name]
        new = eco[name]
        if old.use != new.use:
            print(f"pins: DIFFERS {name} is {old.use} in the start layout and {new.use} in the ECO layout")
            failures += 1
        elif old.shapes() != new.shapes():
            print(f"pins: DIFFERS {name}: {len(old.shapes())} shapes from "
                  f"{old.shapes()[0][1]} -> {len(new.shapes())} shapes from {new.shapes()[0][1]}")
            failures += 1
        elif old.use in ("POWER", "GROUND"):
            supply += 1
    print(f"pins: {len(set(start) & set(eco))} pins compared, {supply} of them supply pins")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    arguments = parser.parse_args()
    try:
        failures = compare(arguments.start, arguments.eco)
    except (DefError, IndexError, ValueError) as error:
        print(f"pins: FAIL {error}")
        return 1
    if failures:
        print(f"pins: FAIL, {failures} pins differ")
        return 1
    print("pins: PASS, every pin equals the start layout's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
