#!/usr/bin/env python3
"""Grow the routing blockages of a recheck round that repeat an earlier round's.

A recheck round (scripts/route_recheck.tcl) writes a blockage over each marker, 10 nm larger all round,
for the router of the changed nets (scripts/route_changed.tcl). That router does not judge end-of-line
and corner rules against the held wires, so a net routed again can keep clear of the small blockage
only and come back to the same place. Here each blockage of the round that overlaps a blockage of an
earlier round on the same layer gets a second one, GROW nm larger all round, appended to the round's
file, so that this round's routing and every later one keep further off.

    grow_blockages.py RESULTS_DIR STEM GROW_NM [EARLIER_FILE ...]

Blockage lines are 'LAYER X1 Y1 X2 Y2' in database units of 1 nm. Exits non-zero on a line that does
not parse or a file that is missing.
"""
import os
import sys

DBU_PER_NM = 1


def read_boxes(path):
    """The blockages of one file as (layer, x1, y1, x2, y2)."""
    boxes = []
    with open(path, encoding="ascii") as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"FAIL {path}:{number}: unparsed blockage line: {line.strip()}")
            try:
                boxes.append((fields[0], *(int(value) for value in fields[1:])))
            except ValueError:
                sys.exit(f"FAIL {path}:{number}: unparsed blockage line: {line.strip()}")
    return boxes


def overlaps(first, second):
    """Whether two boxes on one layer overlap or touch."""
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    results, stem, grow_nm = argv[1], argv[2], int(argv[3])
    grow = grow_nm * DBU_PER_NM
    earlier = []
    for name in argv[4:]:
        earlier.extend(read_boxes(os.path.join(results, name)))
    path = os.path.join(results, f"{stem}_blockages.txt")
    current = read_boxes(path)
    grown = []
    for box in current:
        if any(overlaps(box, other) for other in earlier):
            layer, x1, y1, x2, y2 = box
            grown.append((layer, x1 - grow, y1 - grow, x2 + grow, y2 + grow))
    grown = sorted(set(grown))
    with open(path, "a", encoding="ascii") as file:
        for layer, x1, y1, x2, y2 in grown:
            file.write(f"{layer} {x1} {y1} {x2} {y2}\n")
    print(f"Blockage growth {stem}: {len(grown)} of {len(current)} blockages repeat an earlier round's "
          f"place, each with a second blockage {grow_nm} nm larger")


if __name__ == "__main__":
    main(sys.argv)
