#!/usr/bin/env python3
# ==============================================================================
# spare_map.py   Map of the spare groups over the floorplan
# ==============================================================================
"""Usage: spare_map.py FLOORPLAN.rpt SPARES.rpt OUT.svg

Draws the die, the macros, the keep-out and every spare group, lattice
groups and groups added in the strips in two colours, with a 200 um diamond
of reach around each group."""

import sys

SCALE = 0.4
LATTICE = "#1f6fd1"
STRIP = "#e07b00"
DENSITY = "#2a9d3a"
COLOURS = {"lattice": LATTICE, "density": DENSITY}


def read_floorplan(path):
    figures = {}
    macros = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] == "macro":
                macros.append((words[1], *map(float, words[3:7])))
            elif len(words) == 2:
                figures[words[0]] = words[1]
    return figures, macros


def read_groups(path):
    groups = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) >= 6 and not line.startswith("#"):
                groups.append((words[0], words[3], float(words[4]), float(words[5])))
    return groups


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    figures, macros = read_floorplan(sys.argv[1])
    groups = read_groups(sys.argv[2])
    width = float(figures["die_width_um"])
    height = float(figures["die_height_um"])
    keepout = [float(value) for value in figures["keepout_box"].split(",")]

    def x(value):
        return value * SCALE

    def y(value):
        return (height - value) * SCALE

    shapes = [f'<rect x="0" y="0" width="{x(width):.1f}" height="{height * SCALE:.1f}" fill="#f4f4f4" stroke="#333"/>']
    for name, x0, y0, x1, y1 in macros:
        shapes.append(f'<rect x="{x(x0):.1f}" y="{y(y1):.1f}" width="{x(x1 - x0):.1f}" height="{(y1 - y0) * SCALE:.1f}" '
                      f'fill="#c9c9c9" stroke="#777"/>')
        shapes.append(f'<text x="{x((x0 + x1) / 2):.1f}" y="{y((y0 + y1) / 2):.1f}" font-size="11" text-anchor="middle" '
                      f'font-family="DejaVu Sans" fill="#444">{name.split(".")[0]}</text>')
    for name, kind, gx, gy in groups:
        colour = COLOURS.get(kind, STRIP)
        reach = 200.0
        points = " ".join(f"{x(px):.1f},{y(py):.1f}" for px, py in
                          ((gx - reach, gy), (gx, gy + reach), (gx + reach, gy), (gx, gy - reach)))
        shapes.append(f'<polygon points="{points}" fill="{colour}" fill-opacity="0.06" stroke="{colour}" stroke-opacity="0.25"/>')
    for name, kind, gx, gy in groups:
        colour = COLOURS.get(kind, STRIP)
        shapes.append(f'<rect x="{x(gx) - 4:.1f}" y="{y(gy) - 3:.1f}" width="8" height="6" fill="{colour}"/>')
    x0, y0, x1, y1 = keepout
    shapes.append(f'<rect x="{x(x0):.1f}" y="{y(y1):.1f}" width="{x(x1 - x0):.1f}" height="{(y1 - y0) * SCALE:.1f}" '
                  f'fill="#f4f4f4" stroke="#a00" stroke-dasharray="4 3"/>')
    shapes.append(f'<text x="{x((x0 + x1) / 2):.1f}" y="{y((y0 + y1) / 2):.1f}" font-size="11" text-anchor="middle" '
                  f'font-family="DejaVu Sans" fill="#a00">keep-out</text>')
    lattice = sum(1 for group in groups if group[1] == "lattice")
    density = sum(1 for group in groups if group[1] == "density")
    placed_for_density = f", {density} for density (green)" if density else ""
    caption = (f"{len(groups)} spare groups: {lattice} on the lattice (blue), {len(groups) - lattice - density} in strips "
               f"and channels (orange){placed_for_density}; diamonds show the 200 um reach")
    shapes.append(f'<text x="4" y="{height * SCALE + 16:.1f}" font-size="12" font-family="DejaVu Sans">{caption}</text>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{x(width):.0f}" height="{height * SCALE + 24:.0f}">'
           + "".join(shapes) + "</svg>\n")
    with open(sys.argv[3], "w") as out:
        out.write(svg)
    return 0


if __name__ == "__main__":
    sys.exit(main())
