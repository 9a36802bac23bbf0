#!/usr/bin/env python3
"""Compare the signal pins of revision A's and revision B's LEF abstracts.

Every signal pin must have the same layer and shapes in both, on the same
edge, and revision B must have no pin on its east edge. The supply pins
follow each revision's own grid and are only counted. Prints one line per
edge and fails (exit 1) on any difference, on a pin that is not on an edge,
or on a LEF that can't be read.

usage: compare_pins.py A.lef B.lef
"""

import re
import sys

SUPPLIES = {"VDD", "VSS"}


def read_lef(path):
    """Return (die width, die height, {pin: [(layer, x0, y0, x1, y1)]},
    {pin: use}) of the one macro in a LEF abstract."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    uses = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        uses[name] = use.group(1) if use else "SIGNAL"
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise ValueError(f"{path}: pin {name} has a RECT without a LAYER")
                shapes.append((layer, *(round(float(word), 4) for word in words[1:5])))
        if not shapes:
            raise ValueError(f"{path}: pin {name} has no shapes")
        pins[name] = sorted(shapes)
    if not pins:
        raise ValueError(f"{path}: no pins")
    return float(size.group(1)), float(size.group(2)), pins, uses


def edge(shapes, width, height):
    """Name the die edge that a pin's shapes touch."""
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    if x0 <= 0.0005:
        return "west"
    if x1 >= width - 0.0005:
        return "east"
    if y0 <= 0.0005:
        return "south"
    if y1 >= height - 0.0005:
        return "north"
    return "inside"


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    try:
        width_a, height_a, pins_a, uses_a = read_lef(sys.argv[1])
        width_b, height_b, pins_b, uses_b = read_lef(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    print(f"revision A {width_a:.3f} x {height_a:.3f} um, revision B {width_b:.3f} x {height_b:.3f} um")
    failures = []
    signals_a = {name for name in pins_a if uses_a[name] not in ("POWER", "GROUND") and name not in SUPPLIES}
    signals_b = {name for name in pins_b if uses_b[name] not in ("POWER", "GROUND") and name not in SUPPLIES}
    for name in sorted(signals_a - signals_b):
        failures.append(f"{name}: only in revision A")
    for name in sorted(signals_b - signals_a):
        failures.append(f"{name}: only in revision B")
    counts = {}
    for name in sorted(signals_a & signals_b):
        side_a = edge(pins_a[name], width_a, height_a)
        side_b = edge(pins_b[name], width_b, height_b)
        if side_b == "east":
            failures.append(f"{name}: on revision B's east edge")
        if side_a == "inside" or side_b == "inside":
            failures.append(f"{name}: not on an edge (A {side_a}, B {side_b})")
        if side_a != side_b:
            failures.append(f"{name}: on the {side_a} edge in A and the {side_b} edge in B")
        elif pins_a[name] != pins_b[name]:
            failures.append(f"{name}: shapes differ, A {pins_a[name]}, B {pins_b[name]}")
        same, total = counts.get(side_a, (0, 0))
        counts[side_a] = (same + (pins_a[name] == pins_b[name] and side_a == side_b), total + 1)
    for side in ("west", "north", "south", "east", "inside"):
        if side in counts:
            same, total = counts[side]
            print(f"{side:6s} {total:4d} signal pins, {same:4d} with the same layer and shapes in both")
    supplies_a = sorted(set(pins_a) - signals_a)
    supplies_b = sorted(set(pins_b) - signals_b)
    print(f"supply pins: A {', '.join(f'{name} ({len(pins_a[name])} shapes)' for name in supplies_a)}; "
          f"B {', '.join(f'{name} ({len(pins_b[name])} shapes)' for name in supplies_b)}")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"pin comparison: {len(failures)} differences")
        return 1
    print("pin comparison: every signal pin has the same layer and shapes on the same edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
