#!/usr/bin/env python3
"""Compare the pins of the shrunk layout with lht's, in the chip frame."""

import argparse
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
SUPPLY_USES = {"POWER", "GROUND"}


class DefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.ports = []

    def shapes(self):
        """Layer and rectangle of every shape, placed on the die."""
        placed = []
        for port in self.ports:
            if port["at"] is None:
                raise DefError(f"pin {self.name} has a port that is not placed")
            turn = ORIENTATIONS[port["orient"]]
            px, py = port["at"]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = [x + px for x, _ in corners]
                ys = [y + py for _, y in corners]
                placed.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        if not placed:
            raise DefError(f"pin {self.name} has no shape")
        return sorted(placed)


def read_sections(path):
    """Tokens of the UNITS and DIEAREA statements and of the PINS section."""
    header = []
    section = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if section is not None:
                    section.extend(words)
                    if words[:2] == ["END", "PINS"]:
                        return header, section
                elif words[:1] in (["UNITS"], ["DIEAREA"]):
                    header.extend(words)
                elif words[:1] == ["PINS"]:
                    section = list(words)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    raise DefError(f"{path}: no complete PINS section")


def take_point(tokens, index, where):
    if tokens[index:index + 4:3] != ["(", ")"]:
        raise DefError(f"{where}: expected a point, read {' '.join(tokens[index:index + 4])}")
    try:
        return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4
    except ValueError:
        raise DefError(f"{where}: unreadable point {' '.join(tokens[index:index + 4])}")


def parse_pin(tokens, where):
    """One statement of the PINS section, from '-' to ';' exclusive."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{where}: a pin must start with '- NAME', read {' '.join(tokens[:3])}")
    pin = Pin(tokens[1])
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{where}, pin {pin.name}: unparsed '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("NET", "DIRECTION"):
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "USE":
            pin.use = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "at": None, "orient": "N"}
            pin.ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "at": None, "orient": "N"}
                pin.ports.append(port)
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = take_point(tokens, index, f"{where}, pin {pin.name}")
            high, index = take_point(tokens, index, f"{where}, pin {pin.name}")
            port["shapes"].append((layer, (low[0], low[1], high[0], high[1])))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise DefError(f"{where}, pin {pin.name}: placed before any shape")
            port["at"], index = take_point(tokens, index, f"{where}, pin {pin.name}")
            orient = tokens[index] if index < len(tokens) else ""
            if orient not in ORIENTATIONS:
                raise DefError(f"{where}, pin {pin.name}: unknown orientation '{orient}'")
            port["orient"] = orient
            index += 1
        else:
            raise DefError(f"{where}, pin {pin.name}: unparsed keyword '+ {keyword}'")
    return pin


def read_def(path):
    header, section = read_sections(path)
    units = None
    die = None
    index = 0
    while index < len(header):
        if header[index:index + 3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(header[index + 3])
            index += 5
        elif header[index] == "DIEAREA":
            end = header.index(";", index)
            points = header[index + 1:end]
            if len(points) != 8:
                raise DefError(f"{path}: the die must be a rectangle, read DIEAREA {' '.join(points)}")
            low, _ = take_point(points, 0, f"{path} DIEAREA")
            high, _ = take_point(points, 4, f"{path} DIEAREA")
            die = (low[0], low[1], high[0], high[1])
            index = end + 1
        else:
            raise DefError(f"{path}: unparsed '{' '.join(header[index:index + 4])}'")
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")

    if len(section) < 3 or section[2] != ";":
        raise DefError(f"{path}: unparsed PINS header '{' '.join(section[:3])}'")
    expected = int(section[1])
    pins = {}
    statement = []
    for token in section[3:-2]:
        if token == ";":
            pin = parse_pin(statement, path)
            if pin.name in pins:
                raise DefError(f"{path}: pin {pin.name} is listed twice")
            pins[pin.name] = pin
            statement = []
        else:
            statement.append(token)
    if statement:
        raise DefError(f"{path}: unterminated pin '{' '.join(statement[:2])}'")
    if len(pins) != expected:
        raise DefError(f"{path}: PINS announces {expected} pins, {len(pins)} read")
    return units, die, pins


def edge_of(pin, die):
    shapes = pin.shapes()
    x0 = min(box[0] for _, box in shapes)
    y0 = min(box[1] for _, box in shapes)
    x1 = max(box[2] for _, box in shapes)
    y1 = max(box[3] for _, box in shapes)
    edges = [edge for edge, touches in (("west", x0 == die[0]), ("south", y0 == die[1]),
                                        ("east", x1 == die[2]), ("north", y1 == die[3])) if touches]
    if len(edges) != 1:
        raise DefError(f"pin {pin.name} at ({x0} {y0}) ({x1} {y1}) lies on "
                       f"{'no edge' if not edges else ' and '.join(edges)}")
    return edges[0]


def shift(shapes, dx, dy):
    return [(layer, (x0 + dx, y0 + dy, x1 + dx, y1 + dy)) for layer, (x0, y0, x1, y1) in shapes]


def describe(shapes, units):
    return "; ".join(f"{layer} ({x0 / units:.3f} {y0 / units:.3f}) ({x1 / units:.3f} {y1 / units:.3f})"
                     for layer, (x0, y0, x1, y1) in shapes)


def compare(reference_path, shrunk_path):
    units, reference_die, reference = read_def(reference_path)
    shrunk_units, shrunk_die, shrunk = read_def(shrunk_path)
    if shrunk_units != units:
        raise DefError(f"the layouts have {units} and {shrunk_units} units a micron")
    if (shrunk_die[0], shrunk_die[2]) != (reference_die[0], reference_die[2]):
        raise DefError("the shrunk die does not span lht's width")

    # The strip comes off the south edge, so the north edges meet in the chip frame
    shrunk_height = shrunk_die[3] - shrunk_die[1]
    strip = (reference_die[3] - reference_die[1]) - shrunk_height
    dy = reference_die[3] - shrunk_die[3]
    print(f"pins: lht {reference_path}, {(reference_die[3] - reference_die[1]) / units:.3f} um tall")
    print(f"pins: shrunk {shrunk_path}, {shrunk_height / units:.3f} um tall, "
          f"origin {strip / units:.3f} um above lht's")

    failures = 0
    for name in sorted(set(reference) - set(shrunk)):
        print(f"pins: FAIL {name} is missing from the shrunk layout")
        failures += 1
    for name in sorted(set(shrunk) - set(reference)):
        print(f"pins: FAIL {name} is not a pin of lht")
        failures += 1

    south = {"lht": [], "shrunk": []}
    followed = 0
    compared = 0
    for name in sorted(set(reference) & set(shrunk)):
        old = reference[name]
        new = shrunk[name]
        if old.use in SUPPLY_USES or new.use in SUPPLY_USES:
            old_layers = sorted({layer for layer, _ in old.shapes()})
            new_layers = sorted({layer for layer, _ in new.shapes()})
            if old.use != new.use or old_layers != new_layers:
                print(f"pins: FAIL supply pin {name} is {old.use} on {old_layers} in lht, "
                      f"{new.use} on {new_layers} in the shrunk layout")
                failures += 1
            else:
                print(f"pins: supply pin {name} on {', '.join(new_layers)}, its straps follow the new grid")
            continue

        compared += 1
        old_edge = edge_of(old, reference_die)
        new_edge = edge_of(new, shrunk_die)
        old_shapes = old.shapes()
        if old_edge != new_edge:
            print(f"pins: MOVED {name} from the {old_edge} edge to the {new_edge} edge")
            failures += 1
            continue
        if old_edge == "south":
            # Judge a south pin on its own edge: x, layer and shape, relative to the edge
            new_shapes = shift(new.shapes(), 0, reference_die[1] - shrunk_die[1])
            south["lht"].append((old_shapes[0][1][0], name))
            south["shrunk"].append((new_shapes[0][1][0], name))
            if new_shapes != old_shapes:
                print(f"pins: MOVED {name} on the south edge: {describe(old_shapes, units)} "
                      f"-> {describe(new_shapes, units)}")
                failures += 1
            elif dy != 0:
                print(f"pins: south {name} at x {old_shapes[0][1][0] / units:.3f} um, "
                      f"up {strip / units:.3f} um with the edge")
                followed += 1
        else:
            new_shapes = shift(new.shapes(), 0, dy)
            if new_shapes != old_shapes:
                print(f"pins: MOVED {name} on the {old_edge} edge: {describe(old_shapes, units)} "
                      f"-> {describe(new_shapes, units)}")
                failures += 1

    old_order = [name for _, name in sorted(south["lht"])]
    new_order = [name for _, name in sorted(south["shrunk"])]
    for position, (old_name, new_name) in enumerate(zip(old_order, new_order)):
        if old_name != new_name:
            print(f"pins: FAIL south order differs from position {position}: {old_name} in lht, "
                  f"{new_name} in the shrunk layout")
            failures += 1
            break

    print(f"pins: {compared} signal pins compared, {len(old_order)} on the south edge, "
          f"{followed} of them moved with it")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lht", help="DEF of lht's layout")
    parser.add_argument("shrunk", help="DEF of lht_shrink's layout")
    arguments = parser.parse_args()
    try:
        failures = compare(arguments.lht, arguments.shrunk)
    except (DefError, IndexError, ValueError) as error:
        print(f"pins: FAIL {error}")
        return 1
    if failures:
        print(f"pins: FAIL, {failures} problems")
        return 1
    print("pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
