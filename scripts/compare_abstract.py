#!/usr/bin/env python3
# ==============================================================================
# compare_abstract.py: outline, pins and keep-out of two abstracts
# ==============================================================================

import re
import sys


def read_abstract(path):
    with open(path) as stream:
        text = stream.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE line")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        ports = re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", match.group(2), re.M | re.S)
        shapes = []
        for port in ports:
            layer = ""
            for line in port.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[match.group(1)] = sorted(shapes)
    if not pins:
        raise ValueError(f"{path}: no PIN blocks")
    obstructed = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    boxes = []
    if obstructed:
        for line in obstructed.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["RECT"]:
                boxes.append(tuple(float(value) for value in words[1:5]))
    return (float(size.group(1)), float(size.group(2))), pins, boxes


def uncovered_corner(size, boxes):
    # Largest square at the north-east corner that no obstruction reaches
    width, height = size
    side = min(width, height)
    for x0, y0, x1, y1 in boxes:
        side = min(side, max(width - x1, height - y1))
    return side


def main():
    if len(sys.argv) != 3:
        print("usage: compare_abstract.py GRADE.lef RELEASE.lef")
        return 2
    try:
        grade = read_abstract(sys.argv[1])
        release = read_abstract(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL  input          {error}")
        return 1

    failed = 0
    if grade[0] == release[0]:
        print(f"PASS  outline        {grade[0][0]} x {grade[0][1]} um")
    else:
        print(f"FAIL  outline        {grade[0]} against {release[0]}")
        failed += 1

    missing = sorted(set(release[1]) ^ set(grade[1]))
    moved = sorted(name for name in set(release[1]) & set(grade[1]) if release[1][name] != grade[1][name])
    if missing or moved:
        print(f"FAIL  pins           {len(missing)} not in both, {len(moved)} with other shapes: {' '.join((missing + moved)[:6])}")
        failed += 1
    else:
        print(f"PASS  pins           {len(grade[1])} pins with equal shapes")

    grade_corner = uncovered_corner(grade[0], grade[2])
    release_corner = uncovered_corner(release[0], release[2])
    if abs(grade_corner - release_corner) < 1e-3:
        print(f"PASS  keepout        {grade_corner:.3f} um square free of obstruction at the north-east corner")
    else:
        print(f"FAIL  keepout        {grade_corner:.3f} um against {release_corner:.3f} um")
        failed += 1

    print(f"{3 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
