#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py: map of global-route overflow over the floorplan
# ==============================================================================
"""Usage: congestion_map.py FLOORPLAN.rpt CONGESTION.rpt MAP.svg [TITLE]

Draws the die, keep-out and macros of a floorplan record and every gcell
edge of the router's congestion report, shaded by the tracks it is short,
and prints the overflow summed by band of 100 um in x and in y.
"""

import re
import sys


def read_floorplan(path):
    values, macros = {}, []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "macro":
                name, orient = fields[1], fields[2]
                macros.append((name, orient, *map(float, fields[3:7])))
            elif fields[0] == "keepout_box":
                values["keepout"] = tuple(map(float, fields[1].split(",")))
            elif len(fields) == 2:
                try:
                    values[fields[0]] = float(fields[1])
                except ValueError:
                    pass
    return values, macros


def read_congestion(path):
    spots = []
    pattern = re.compile(r"congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    with open(path) as handle:
        text = handle.read()
    for entry in text.split("violation type:")[1:]:
        match = pattern.search(entry)
        if not match:
            raise SystemExit(f"congestion_map: unread entry in {path}: {entry[:80]!r}")
        spots.append((int(match.group(1)), *map(float, match.groups()[1:])))
    return spots


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    values, macros = read_floorplan(sys.argv[1])
    spots = read_congestion(sys.argv[2])
    title = sys.argv[4] if len(sys.argv) == 5 else ""
    width, height = values["die_width_um"], values["die_height_um"]
    scale = 900.0 / width
    svg_height = height * scale + 30

    def box(x0, y0, x1, y1, style):
        return (f'<rect x="{x0 * scale:.1f}" y="{(height - y1) * scale + 30:.1f}" '
                f'width="{(x1 - x0) * scale:.1f}" height="{(y1 - y0) * scale:.1f}" {style}/>')

    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="900" height="{svg_height:.0f}">',
             f'<rect x="0" y="0" width="900" height="{svg_height:.0f}" fill="white"/>',
             f'<text x="5" y="20" font-size="14" font-family="DejaVu Sans">{title} '
             f'overflow {sum(s[0] for s in spots)} tracks on {len(spots)} gcell edges</text>',
             box(0, 0, width, height, 'fill="none" stroke="black"')]
    if "keepout" in values:
        parts.append(box(*values["keepout"], 'fill="#bbbbbb"'))
    for name, orient, x0, y0, x1, y1 in macros:
        parts.append(box(x0, y0, x1, y1, 'fill="#d8e4f0" stroke="#446688"'))
        parts.append(f'<text x="{(x0 + x1) / 2 * scale:.1f}" y="{(height - (y0 + y1) / 2) * scale + 30:.1f}" '
                     f'font-size="10" text-anchor="middle" font-family="DejaVu Sans">{name.split(".")[0]} {orient}</text>')
    for congestion, x0, y0, x1, y1 in spots:
        shade = min(1.0, congestion / 6.0)
        parts.append(box(x0 - 2, y0 - 2, x1 + 2, y1 + 2,
                         f'fill="rgb(255,{int(200 * (1 - shade))},0)" fill-opacity="0.8"'))
    parts.append("</svg>")
    with open(sys.argv[3], "w") as handle:
        handle.write("\n".join(parts) + "\n")

    for axis, index, extent in (("x", 1, width), ("y", 2, height)):
        bands = {}
        for spot in spots:
            band = int(spot[index] // 100)
            bands[band] = bands.get(band, 0) + spot[0]
        listed = " ".join(f"{band * 100}:{bands[band]}" for band in sorted(bands))
        print(f"overflow by {axis} band of 100 um: {listed}")


if __name__ == "__main__":
    main()
