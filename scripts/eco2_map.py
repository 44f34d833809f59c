#!/usr/bin/env python3
# ==============================================================================
# eco2_map.py   Map of the metal-only fix over the floorplan
# ==============================================================================
"""Usage: eco2_map.py FLOORPLAN.rpt SPARES.rpt FINAL.def NETS.txt OUT.svg

Draws the die and macros, every spare group, the groups that the fix uses,
and each net of the fix as straight lines from its first pin to the others."""

import re
import sys

from spare_map import read_floorplan, read_groups

SCALE = 0.4


def placements(def_path, wanted):
    units = 1000.0
    places = {}
    inside = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.search(r"-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and match.group(1) in wanted:
                    places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def main():
    if len(sys.argv) != 6:
        print(__doc__)
        return 2
    figures, macros = read_floorplan(sys.argv[1])
    groups = read_groups(sys.argv[2])
    nets = []
    with open(sys.argv[4]) as record:
        for line in record:
            words = line.split()
            if not words or line.startswith("#"):
                continue
            pins = words[3:] + ([words[2]] if words[2] != "-" else [])
            if len(pins) >= 2:
                nets.append((words[0], words[1], [pin.rsplit("/", 1)[0] for pin in pins]))
    wanted = {inst for _, _, insts in nets for inst in insts}
    places = placements(sys.argv[3], wanted)
    missing = sorted(wanted - set(places))
    if missing:
        print(f"eco2_map: FAIL, {len(missing)} instances not placed in {sys.argv[3]}, first {missing[0]}")
        return 1
    used = {inst.rsplit("_", 2)[0] for inst in wanted if inst.startswith("spare_")}
    width = float(figures["die_width_um"])
    height = float(figures["die_height_um"])

    def x(value):
        return value * SCALE

    def y(value):
        return (height - value) * SCALE

    shapes = [f'<rect x="0" y="0" width="{x(width):.1f}" height="{height * SCALE:.1f}" fill="#f4f4f4" stroke="#333"/>']
    for name, x0, y0, x1, y1 in macros:
        shapes.append(f'<rect x="{x(x0):.1f}" y="{y(y1):.1f}" width="{x(x1 - x0):.1f}" height="{(y1 - y0) * SCALE:.1f}" '
                      f'fill="#c9c9c9" stroke="#777"/>')
    for name, kind, gx, gy in groups:
        colour = "#d11f1f" if name in used else "#8a8a8a"
        shapes.append(f'<rect x="{x(gx) - 4:.1f}" y="{y(gy) - 3:.1f}" width="8" height="6" fill="{colour}"/>')
        if name in used:
            shapes.append(f'<text x="{x(gx):.1f}" y="{y(gy) + 16:.1f}" font-size="11" text-anchor="middle" '
                          f'font-family="DejaVu Sans" fill="#d11f1f">{name[6:]}</text>')
    for name, kinds, insts in nets:
        colour = "#1f6fd1" if "new" in kinds else "#2a9d2a" if "gained" in kinds else "#e07b00"
        first = places[insts[0]]
        for inst in insts[1:]:
            other = places[inst]
            shapes.append(f'<line x1="{x(first[0]):.1f}" y1="{y(first[1]):.1f}" x2="{x(other[0]):.1f}" '
                          f'y2="{y(other[1]):.1f}" stroke="{colour}" stroke-width="1.2"/>')
    caption = (f"{len(used)} spare groups used (red) of {len(groups)}; new nets blue, branches of tapped base nets "
               f"green, straight from pin to pin")
    shapes.append(f'<text x="4" y="{height * SCALE + 16:.1f}" font-size="12" font-family="DejaVu Sans">{caption}</text>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{x(width):.0f}" height="{height * SCALE + 24:.0f}">'
           + "".join(shapes) + "</svg>\n")
    with open(sys.argv[5], "w") as out:
        out.write(svg)
    return 0


if __name__ == "__main__":
    sys.exit(main())
