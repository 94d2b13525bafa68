#!/usr/bin/env python3
"""Failing proof of the frozen netlist against the changed RTL."""

import argparse
import json
import re
import sys


class CheckError(Exception):
    pass


def register_names(reference):
    """RTL register of each register cell of the reference netlist."""
    with open(reference) as handle:
        text = handle.read()
    names = {}
    for cell, body in re.findall(r"\)\s*(_\d+_)\s*\((.*?)\);", text, re.S):
        output = re.search(r"\.Q\(\s*(\\\S+\s|[A-Za-z_][\w.$]*)\s*\)", body)
        if output:
            names[cell] = output.group(1).strip().lstrip("\\")
    if not names:
        raise CheckError(f"{reference}: no register cells read")
    return names


def register_of(point, names):
    """RTL register and bit of a point such as _13309_[4]:data, or an output port."""
    found = re.fullmatch(r"(_\d+_)\[(\d+)\](:\w+)?", point)
    if found and found.group(1) in names:
        return f"{names[found.group(1)]}[{found.group(2)}]"
    if re.fullmatch(r"[A-Za-z]\w*(\[\d+\])?", point):
        return point
    raise CheckError(f"unreadable point {point}")


OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}


def changed_points(netlist, patch):
    """Registers and output ports of an ECO netlist whose fan-in cone the patch changes.

    A cone runs back from a register's input pins, or an output port's net,
    through the cells with a Y output to registers, macros and ports. The
    ECO netlist is the start netlist with the connections that the patch
    list makes, so every other point keeps the start's own cone. Returns a
    dict from each point's name (RTL register with its bit, or port) to the
    made pins in its cone.
    """
    with open(netlist) as handle:
        text = handle.read()
    cells = {}
    drivers = {}
    for cell_type, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        if cell_type in ("module", "input", "output", "wire", "inout"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body))
        name = name.lstrip("\\")
        cells[name] = (cell_type, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    outputs = [name.strip().lstrip("\\") for name in re.findall(r"\n\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);", text)]
    made = set()
    with open(patch) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "make":
                made.add((fields[1], fields[2]))
    if not cells or not made:
        raise CheckError(f"{netlist} or {patch} gives no cells or no made pins")

    def cone(pins):
        found = []
        seen = set()
        queue = list(pins)
        while queue:
            name, pin = queue.pop()
            if (name, pin) in made:
                found.append(f"{name}/{pin}")
            driver = drivers.get(cells[name][1][pin])
            if driver is None or driver in seen or "Y" not in cells[driver][1]:
                continue
            seen.add(driver)
            queue += [(driver, other) for other in cells[driver][1] if other not in OUTPUT_PINS]
        return found

    changed = {}
    for name, (cell_type, pins) in cells.items():
        register = re.fullmatch(r"(.*?)(\[\d+\])?\$\w+", name)
        if "Y" in pins or not register or not ({"Q", "QN"} & set(pins)):
            continue
        found = cone([(name, pin) for pin in pins if pin not in OUTPUT_PINS and pin != "CLK"])
        if found:
            changed[register.group(1) + (register.group(2) or "[0]")] = found
    for port in outputs:
        driver = drivers.get(port)
        if driver is not None:
            found = cone([(driver, pin) for pin in cells[driver][1] if pin not in OUTPUT_PINS])
            if found:
                changed[port] = found
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the proof")
    parser.add_argument("reference", help="reference netlist of the proof")
    parser.add_argument("--allow", nargs="+", action="extend", required=True,
                        help="registers that may differ or lack a partner, with [*] for every bit")
    parser.add_argument("--exact", action="store_true",
                        help="each allowed register must also differ or lack a partner")
    parser.add_argument("--cones", nargs=2, metavar=("NETLIST", "PATCH"),
                        help="an ECO netlist proved equal to the RTL and its patch list: every register and output "
                             "whose cone there holds a pin that the patch connects must be allowed, and the proof "
                             "may leave the others undecided, since they keep the start's cones")
    arguments = parser.parse_args()
    patterns = [re.compile(re.escape(name).replace(r"\*", r"\d+")) for name in arguments.allow]

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        names = register_names(arguments.reference)
        if report.get("exit_code") != 1 or report.get("verdict") != "NOT-EQUIVALENT":
            raise CheckError(f"the proof ended {report.get('verdict')} (exit {report.get('exit_code')}), "
                             "not with a difference")
        diagnosis = report.get("diagnosis")
        if not isinstance(diagnosis, dict):
            raise CheckError("the report has no diagnosis")
        points = [("differs", entry["golden"]) for entry in diagnosis.get("failing", [])]
        points += [("has no partner", entry["register"]) for entry in diagnosis.get("unmatched", [])
                   if entry.get("design") == "golden"]
        points += [("is not decided", entry["point"]) for entry in diagnosis.get("open", [])]
        undecided = diagnosis.get("undecided")
        if not arguments.cones and undecided != len(diagnosis.get("open", [])):
            raise CheckError(f"the proof left {undecided} points undecided and names {len(diagnosis.get('open', []))}")
        changed = changed_points(*arguments.cones) if arguments.cones else None
        for entry in diagnosis.get("unmatched", []):
            if entry.get("design") != "golden":
                raise CheckError(f"register {entry.get('register')} of the netlist has no partner in the RTL")
        if not points:
            raise CheckError("the diagnosis names no register")
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"frozen proof: FAIL {error}")
        return 1

    failures = 0
    reached = []
    for kind, point in points:
        try:
            register = register_of(point, names)
        except CheckError as error:
            print(f"frozen proof: FAIL {error}")
            failures += 1
            continue
        reached.append(register)
        allowed = any(pattern.fullmatch(register) for pattern in patterns)
        if not allowed and kind == "is not decided" and changed is not None and register not in changed:
            print(f"frozen proof: {register} {kind}, and keeps the start's cone")
            continue
        print(f"frozen proof: {register} {kind}{'' if allowed else ', which the change does not allow'}")
        failures += not allowed
    if changed is not None:
        for register, pins in sorted(changed.items()):
            if not any(pattern.fullmatch(register) for pattern in patterns):
                print(f"frozen proof: the patch changes the cone of {register}, which the change does not allow "
                      f"({', '.join(pins[:4])})")
                failures += 1
        print(f"frozen proof: the patch changes the cones of {len(changed)} registers and outputs, "
              f"the proof left {undecided} points undecided")
    if arguments.exact:
        for name, pattern in zip(arguments.allow, patterns):
            if not any(pattern.fullmatch(register) for register in reached):
                print(f"frozen proof: {name} does not differ, which the change needs")
                failures += 1
    if failures:
        print(f"frozen proof: FAIL, {failures} points outside the changed registers or changed registers that agree")
        return 1
    print(f"frozen proof: PASS, the frozen netlist fails only on the changed registers ({len(points)} points)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
