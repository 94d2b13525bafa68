#!/usr/bin/env python3
"""Compare the spare group and cells of a metal ECO patch list with an expectation.

The patch list is the eco_patch.tsv that the metal revision's netlist script
writes: a line "# group<TAB>name", then a line "gate<TAB>gate<TAB>kind<TAB>cell"
for each patch gate. The expectation holds a line "group<TAB>name" and the
same gate lines; lines starting with # are comments. Prints "spares: PASS"
and exits with 0 when the group and every gate's kind and cell agree, in
order, and prints each difference and "spares: FAIL" and exits with 1
otherwise.
"""

import sys


def expected_entries(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line and not line.startswith("#"):
                entries.append(tuple(line.split("\t")))
    return entries


def patch_entries(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "# group":
                entries.append(("group",) + tuple(fields[1:]))
            elif fields[0] == "gate":
                entries.append(tuple(fields))
    return entries


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_spares.py EXPECTED ECO_PATCH_TSV")
    expected_path, patch_path = sys.argv[1:]
    try:
        found = patch_entries(patch_path)
    except OSError as error:
        print(f"spares: no patch list: {error}")
        print("spares: FAIL")
        return 1
    expected = expected_entries(expected_path)
    differences = 0
    for index in range(max(len(expected), len(found))):
        want = expected[index] if index < len(expected) else None
        have = found[index] if index < len(found) else None
        if want != have:
            differences += 1
            print("spares: expected {}, found {}".format(
                " ".join(want) if want else "nothing", " ".join(have) if have else "nothing"))
    group = next((entry[1] for entry in found if entry[0] == "group"), "no group")
    cells = sum(1 for entry in found if entry[0] == "gate")
    if differences:
        print(f"spares: FAIL, {differences} of {len(expected)} lines differ from {expected_path} "
              f"(found group {group}, {cells} cells)")
        return 1
    print(f"spares: PASS, group {group} and its {cells} cells as in {expected_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
