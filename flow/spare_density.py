#!/usr/bin/env python3
# ==============================================================================
# spare_density.py: spare group centres from a trial placement's density
# ==============================================================================
"""Usage: spare_density.py CELLS.txt FIXED.txt COUNT OUT.txt

CELLS.txt holds the trial placement's logic cell centres and FIXED.txt the
centres of the groups already placed, one "x y" pair in DBU a line. COUNT
new group centres are written to OUT.txt. They start from cuts of the cells
into parts of equal count, and then move by rounds of Lloyd's method in
which each cell weighs as much as the cells around it, so that the groups
stand as densely as the cells and each is the nearest of about as many.
Rounds then take a group from where the counts are lowest to split the
most loaded one while that lowers the largest count.
"""

import sys

import numpy

BIN = 25000.0


def read_points(path):
    points = numpy.loadtxt(path, ndmin=2)
    return points.reshape(-1, 2) if points.size else numpy.zeros((0, 2))


def nearest(cells, centres):
    owner = numpy.empty(len(cells), dtype=int)
    for start in range(0, len(cells), 8192):
        block = cells[start:start + 8192]
        distances = numpy.abs(block[:, None, 0] - centres[None, :, 0]) + numpy.abs(block[:, None, 1] - centres[None, :, 1])
        owner[start:start + 8192] = distances.argmin(axis=1)
    return owner


def bisect(cells, count):
    if count == 1:
        return [numpy.median(cells, axis=0)]
    axis = int(numpy.ptp(cells[:, 1]) > numpy.ptp(cells[:, 0]))
    order = cells[numpy.argsort(cells[:, axis], kind="stable")]
    first = count // 2
    cut = int(round(len(order) * first / count))
    return bisect(order[:cut], first) + bisect(order[cut:], count - first)


def lloyd(cells, weights, fixed, added, rounds):
    for _ in range(rounds):
        owner = nearest(cells, numpy.vstack([fixed, added]))
        for index in range(len(added)):
            mine = owner == len(fixed) + index
            if mine.any():
                added[index] = numpy.average(cells[mine], axis=0, weights=weights[mine])
    return added


def largest(cells, fixed, added):
    centres = numpy.vstack([fixed, added])
    counts = numpy.bincount(nearest(cells, centres), minlength=len(centres))
    return counts


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    cells = read_points(sys.argv[1])
    fixed = read_points(sys.argv[2])
    count = int(sys.argv[3])
    if len(cells) < count or count < 1:
        raise SystemExit(f"spare_density: {len(cells)} cells for {count} groups")

    keys = numpy.floor(cells / BIN).astype(int)
    _, inverse, per_bin = numpy.unique(keys, axis=0, return_inverse=True, return_counts=True)
    weights = per_bin[inverse.ravel()].astype(float)

    added = lloyd(cells, weights, fixed, numpy.array(bisect(cells, count)), 20)
    counts = largest(cells, fixed, added)
    for _ in range(40):
        movable = counts[len(fixed):]
        loaded, idle = int(movable.argmax()), int(movable.argmin())
        if loaded == idle:
            break
        trial = added.copy()
        members = cells[nearest(cells, numpy.vstack([fixed, added])) == len(fixed) + loaded]
        spread = numpy.ptp(members, axis=0)
        offset = numpy.where(spread == spread.max(), spread / 4.0, 0.0)
        trial[idle] = added[loaded] + offset
        trial[loaded] = added[loaded] - offset
        trial = lloyd(cells, weights, fixed, trial, 3)
        trial_counts = largest(cells, fixed, trial)
        if trial_counts.max() >= counts.max():
            break
        added, counts = trial, trial_counts

    numpy.savetxt(sys.argv[4], numpy.round(added), fmt="%d")
    print(f"spare density: {len(added)} groups added to {len(fixed)} for {len(cells)} cells, "
          f"at most {counts.max()} and on average {counts.mean():.0f} cells nearest a group")


if __name__ == "__main__":
    main()
