#!/usr/bin/env python3
"""Compare the placed cells of two final DEFs, release 1.1's and its ECO's.

Usage: eco_cells.py BASE.def ECO.def

Fill and decap cells (FILLER*, DECAP*, placed by the flow's and the ECO's
filler placement) are left out, since the ECO takes them out and puts them
back. For the other cells it prints the cells added and removed by kind
(the master without its drive strength and threshold flavour), the cells
that kept their name but changed master, location or orientation, and the
box that holds the added cells. It exits non-zero if a DEF has no
complete COMPONENTS section, lists another number of components than it
declares, or has a component line that can't be read.
"""
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    """Return units per micron and {name: (master, status, x, y, orient)}."""
    cells = {}
    units = None
    in_section = False
    ended = False
    declared = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                in_section = True
                declared = int(line.split()[1])
                continue
            if not in_section:
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            pending += line.rstrip("\n") + " "
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            if not match:
                sys.exit(f"eco_cells: can't read the component line {pending.strip()!r} in {path}")
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            if not place:
                sys.exit(f"eco_cells: component {name} in {path} is not placed")
            cells[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
            pending = ""
    if not ended or units is None:
        sys.exit(f"eco_cells: {path} has no complete COMPONENTS section or no units")
    if len(cells) != declared:
        sys.exit(f"eco_cells: {path} declares {declared} components and lists {len(cells)}")
    return units, cells


def kind(master):
    """The master's function: INVx2_ASAP7_75t_R gives INV."""
    base = master.split("_ASAP7")[0]
    return re.sub(r"x[0-9p]+(f|_.*)?$", "", base)


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    units, base = read_components(sys.argv[1])
    eco_units, eco = read_components(sys.argv[2])
    if units != eco_units:
        sys.exit("eco_cells: the two DEFs have different units")
    base = {name: cell for name, cell in base.items() if not is_fill(cell[0])}
    eco = {name: cell for name, cell in eco.items() if not is_fill(cell[0])}
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    changed = [name for name in set(base) & set(eco) if base[name] != eco[name]]
    moved = [name for name in changed if base[name][2:] != eco[name][2:] or base[name][1] != eco[name][1]]
    resized = [name for name in changed if base[name][0] != eco[name][0]]

    def by_kind(names, cells):
        count = collections.Counter(kind(cells[name][0]) for name in names)
        return ", ".join(f"{key} {value}" for key, value in sorted(count.items(), key=lambda item: (-item[1], item[0])))

    print(f"cells without fill: {len(base)} before, {len(eco)} after")
    print(f"added: {len(added)} ({by_kind(added, eco)})")
    print(f"removed: {len(removed)} ({by_kind(removed, base)})")
    print(f"kept with another location, orientation or status: {len(moved)}")
    print(f"kept with another master: {len(resized)}")
    for name in sorted(moved)[:20]:
        print(f"  moved {name}: {base[name]} to {eco[name]}")
    for name in sorted(resized)[:20]:
        print(f"  resized {name}: {base[name][0]} to {eco[name][0]}")
    if added:
        xs = [eco[name][2] / units for name in added]
        ys = [eco[name][3] / units for name in added]
        print(f"added cells' origins: x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um")


if __name__ == "__main__":
    main()
