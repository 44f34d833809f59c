#!/usr/bin/env python3
# ==============================================================================
# spare_reach.py   Spare group reach over a placed layout's logic cells
# ==============================================================================
"""Usage: spare_reach.py LAYOUT.def GROUPS.rpt CELLS.lef [REACH_UM]

Takes the group centres of a spare stage record and the placed cells of a
DEF, and prints the distance (|dx| + |dy|, centre to centre) from every logic
cell to its nearest group: the worst cells, a histogram and the count beyond
REACH_UM (default 200). Exits 1 if a cell lies beyond it."""

import re
import sys

SKIPPED = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)_|^spare_")


def cell_sizes(lef_path):
    sizes = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def placed_cells(def_path, sizes):
    units = 1000.0
    cells = []
    inside = False
    record = ""
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            record += " " + line.strip()
            if not record.rstrip().endswith(";"):
                continue
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\b(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
            record = ""
            if not match:
                continue
            name, master, _, x, y, orient = match.groups()
            if master not in sizes or master.startswith("sky130_sram") or SKIPPED.search(master) or SKIPPED.search(name):
                continue
            width, height = sizes[master]
            if orient in ("R90", "R270", "MX90", "MY90"):
                width, height = height, width
            cells.append((name, int(x) / units + width / 2, int(y) / units + height / 2))
    return cells


def group_centres(report_path):
    centres = []
    with open(report_path) as report:
        for line in report:
            words = line.split()
            if words and not line.startswith("#") and len(words) >= 6:
                centres.append((words[0], float(words[4]), float(words[5])))
    return centres


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    reach = float(sys.argv[4]) if len(sys.argv) > 4 else 200.0
    sizes = cell_sizes(sys.argv[3])
    cells = placed_cells(sys.argv[1], sizes)
    centres = group_centres(sys.argv[2])
    if not cells or not centres:
        print(f"spare_reach: FAIL {len(cells)} logic cells, {len(centres)} groups read")
        return 1

    distances = []
    for name, x, y in cells:
        best = min((abs(x - gx) + abs(y - gy), group) for group, gx, gy in centres)
        distances.append((best[0], name, best[1], x, y))
    distances.sort(reverse=True)

    print(f"spare_reach: {len(cells)} logic cells of {sys.argv[1]}, {len(centres)} groups of {sys.argv[2]}")
    print(f"{'um':>8} {'cells':>7}")
    for low in range(0, int(max(reach, distances[0][0])) + 25, 25):
        count = sum(1 for entry in distances if low <= entry[0] < low + 25)
        print(f"{low:>4}-{low + 25:<4} {count:>7}")
    print("worst cells:")
    for distance, name, group, x, y in distances[:5]:
        print(f"  {distance:8.1f} um  {name} at ({x:.1f}, {y:.1f}) from {group}")
    beyond = sum(1 for entry in distances if entry[0] > reach)
    if beyond:
        print(f"spare_reach: FAIL {beyond} cells beyond {reach:.0f} um, worst {distances[0][0]:.1f} um")
        return 1
    print(f"spare_reach: PASS worst {distances[0][0]:.1f} um within {reach:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
