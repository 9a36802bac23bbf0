#!/usr/bin/env python3
"""List the drawn mutants that lie in release 1.2's new code.

Usage: eco_mutants.py [--others] FOLDER SEED [SEED ...]

FOLDER/SEED/mutants/mutants.csv is signoff's mutant table of the draw with
that seed on signoff/gaultheria_src_eco_mutants.toml (make eco-mutants).
A mutant lies in the new code when its change names the RACES counter's
signals or offset (race_count, race_taken, OFFSET_RACES). Prints each such
mutant and a count by verdict. Exits 1 when a draw's table is missing, a
row can't be read, or a mutant of the new code survived; a survivor is a
miss of the bench, and this script only reads what signoff found.
With --others, the survivors outside the new code are listed too, once
each, which does not change the exit status.
"""

import csv
import re
import sys
from collections import Counter
from pathlib import Path

NEW_CODE = re.compile(r"\b(race_count|race_taken|OFFSET_RACES)\b")
VERDICTS = {"caught", "survived", "equivalent", "set aside"}
FIELDS = ["number", "draw", "verdict", "run", "change"]


def main(argv):
    others = len(argv) > 1 and argv[1] == "--others"
    if others:
        argv = argv[:1] + argv[2:]
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    folder = Path(argv[1])
    seeds = argv[2:]
    errors = []
    found = []
    outside = {}
    drawn = 0
    for seed in seeds:
        table = folder / seed / "mutants" / "mutants.csv"
        if not table.is_file():
            errors.append(f"seed {seed}: no mutant table {table}")
            continue
        with table.open(newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != FIELDS:
                errors.append(f"seed {seed}: unexpected columns {reader.fieldnames}")
                continue
            rows = list(reader)
        if not rows:
            errors.append(f"seed {seed}: the mutant table is empty")
        for row in rows:
            if row["verdict"] not in VERDICTS or not row["change"]:
                errors.append(f"seed {seed}: unread row {row}")
                continue
            drawn += 1
            change = re.sub(r"^\S*/(rtl/\S+)", r"\1", row["change"])
            if NEW_CODE.search(row["change"]):
                found.append((seed, row["number"], row["draw"], row["verdict"], row["run"], change))
            elif row["verdict"] == "survived":
                outside.setdefault(change, []).append(seed)

    print(f"{len(seeds)} draws, {drawn} mutants, {len(found)} in the new code")
    for seed, number, draw, verdict, run, change in found:
        print(f"seed {seed} #{number} ({draw}): {verdict}{' by ' + run if run else ''}: {change}")
    counts = Counter(item[3] for item in found)
    print("new code by verdict: " + (", ".join(f"{v} {n}" for v, n in sorted(counts.items())) or "none drawn"))
    if others:
        print(f"survivors outside the new code: {len(outside)} distinct, {sum(map(len, outside.values()))} in all")
        for change in sorted(outside):
            print(f"  seeds {','.join(outside[change])}: {change}")
    for error in errors:
        print(f"error: {error}")
    survivors = counts.get("survived", 0) + counts.get("set aside", 0)
    if errors or survivors:
        print(f"FAIL: {survivors} mutants of the new code not caught, {len(errors)} errors")
        return 1
    if not found:
        print("FAIL: no mutant of the new code was drawn")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
