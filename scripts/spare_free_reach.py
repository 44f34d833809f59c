#!/usr/bin/env python3
# ==============================================================================
# spare_free_reach.py   Reach of the free spares by cell type
# ==============================================================================
"""Usage: spare_free_reach.py LAYOUT.def GROUPS.rpt CELLS.lef USED.txt

For each spare cell type, the distance (|dx| + |dy|, centre to centre) from
every logic cell to the nearest group that still has a free cell of that type,
after the spares that a fix's record lists as used. A record, with no limit."""

import sys

import numpy

from spare_reach import cell_sizes, group_centres, placed_cells

MIX = {"sdfrtp": 2, "nand2": 2, "nor2": 2, "inv": 2, "a21oi": 1, "o21ai": 1, "mux2": 1, "xor2": 1, "buf": 1}


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    cells = placed_cells(sys.argv[1], cell_sizes(sys.argv[3]))
    centres = group_centres(sys.argv[2])
    used = {}
    with open(sys.argv[4]) as record:
        for line in record:
            words = line.split()
            if not words or line.startswith("#"):
                continue
            parts = words[0].split("_")
            if len(parts) != 5 or parts[0] != "spare" or parts[3] not in MIX:
                print(f"spare_free_reach: FAIL, {words[0]} is not a spare of the mix")
                return 1
            key = ("spare_" + parts[1] + "_" + parts[2], parts[3])
            used[key] = used.get(key, 0) + 1
    if not cells or not centres or not used:
        print(f"spare_free_reach: FAIL, {len(cells)} cells, {len(centres)} groups, {len(used)} used types read")
        return 1

    points = numpy.array([(x, y) for _, x, y in cells])
    print(f"spare_free_reach: {len(cells)} logic cells, {len(centres)} groups, {sum(used.values())} spares used")
    print(f"{'type':8s} {'free':>5s} {'worst um':>9s} {'before':>9s}  cells farther than before")
    for kind, count in MIX.items():
        free = [(x, y) for name, x, y in centres if count - used.get((name, kind), 0) > 0]
        every = numpy.array([(x, y) for _, x, y in centres])
        left = numpy.array(free)
        reach_now = numpy.abs(points[:, None, :] - left[None, :, :]).sum(axis=2).min(axis=1)
        reach_before = numpy.abs(points[:, None, :] - every[None, :, :]).sum(axis=2).min(axis=1)
        farther = int((reach_now > reach_before + 1e-6).sum())
        total = sum(max(count - used.get((name, kind), 0), 0) for name, _, _ in centres)
        print(f"{kind:8s} {total:5d} {reach_now.max():9.1f} {reach_before.max():9.1f}  {farther}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
