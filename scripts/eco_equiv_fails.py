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
    """RTL register and bit of a point such as _13309_[4]:data."""
    found = re.fullmatch(r"(_\d+_)\[(\d+)\](:\w+)?", point)
    if not found or found.group(1) not in names:
        raise CheckError(f"unreadable point {point}")
    return f"{names[found.group(1)]}[{found.group(2)}]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the proof")
    parser.add_argument("reference", help="reference netlist of the proof")
    parser.add_argument("--allow", nargs="+", action="extend", required=True,
                        help="registers that may differ or lack a partner, with [*] for every bit")
    parser.add_argument("--exact", action="store_true",
                        help="each allowed register must also differ or lack a partner")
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
        print(f"frozen proof: {register} {kind}{'' if allowed else ', which the change does not allow'}")
        failures += not allowed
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
