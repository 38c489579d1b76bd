#!/usr/bin/env python3
"""Spare group anchors from placed register positions"""

import argparse
import sys

import numpy as np


def rotate(points):
    # Manhattan distance is the largest coordinate difference after this turn
    return np.column_stack((points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]))


def distances(points, centres):
    rotated = rotate(points)
    turned = rotate(centres)
    return np.maximum(np.abs(rotated[:, None, 0] - turned[None, :, 0]),
                      np.abs(rotated[:, None, 1] - turned[None, :, 1]))


def farthest_start(points, count, first):
    chosen = [first]
    nearest = distances(points, points[[first]])[:, 0]
    while len(chosen) < count:
        index = int(nearest.argmax())
        chosen.append(index)
        nearest = np.minimum(nearest, distances(points, points[[index]])[:, 0])
    return points[chosen].astype(float)


def refine(points, centres, rounds=200):
    # Move each centre to the minimax centre of the registers nearest to it
    rotated = rotate(points)
    for _ in range(rounds):
        owner = distances(points, centres).argmin(axis=1)
        moved = centres.copy()
        for index in range(len(centres)):
            own = rotated[owner == index]
            if len(own) == 0:
                continue
            u = (own[:, 0].min() + own[:, 0].max()) / 2
            v = (own[:, 1].min() + own[:, 1].max()) / 2
            moved[index] = ((u + v) / 2, (u - v) / 2)
        if np.allclose(moved, centres):
            break
        centres = moved
    return centres


def snap(points, centres, rounds=20):
    # Put each anchor on a register, a legal place for cells: the one of its
    # nearest registers from which the farthest of them is nearest
    anchors = points[distances(points, centres).argmin(axis=0)]
    for _ in range(rounds):
        owner = distances(points, anchors).argmin(axis=1)
        moved = anchors.copy()
        for index in range(len(anchors)):
            own = points[owner == index]
            if len(own) == 0:
                continue
            moved[index] = own[distances(own, own).max(axis=0).argmin()]
        if np.array_equal(moved, anchors):
            break
        anchors = moved
    return anchors


def plan(points, radius, starts):
    # Start from the four extreme registers and from a few drawn with a fixed seed
    extremes = sorted({int(points.sum(axis=1).argmin()), int(points.sum(axis=1).argmax()),
                       int((points[:, 0] - points[:, 1]).argmin()),
                       int((points[:, 0] - points[:, 1]).argmax())})
    extremes += [int(index) for index in np.random.default_rng(1).integers(len(points), size=starts)]
    area = np.ptp(points[:, 0]) * np.ptp(points[:, 1])
    count = max(1, int(area / (2 * radius * radius) * 0.6))
    while count <= len(points):
        best = None
        for first in extremes:
            centres = refine(points, farthest_start(points, count, first))
            anchors = snap(points, centres)
            worst = distances(points, anchors).min(axis=1).max()
            if best is None or worst < best[0]:
                best = (worst, anchors)
        print(f"spare sites: {count} groups reach {best[0]:.1f} um", file=sys.stderr)
        if best[0] <= radius:
            return best
        count += 1
    raise SystemExit("spare sites: FAIL, no plan within the radius")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, help="file of register x y in um, one a line")
    parser.add_argument("--radius", type=float, required=True, help="largest distance to an anchor in um")
    parser.add_argument("--out", required=True, help="file of anchors, x y in um, one a line")
    parser.add_argument("--starts", type=int, default=4, help="drawn farthest-point starts to try")
    args = parser.parse_args()

    rows = []
    with open(args.registers) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"spare sites: FAIL, line {number} of {args.registers} is not 'x y'")
            rows.append((float(fields[0]), float(fields[1])))
    if not rows:
        raise SystemExit(f"spare sites: FAIL, no registers in {args.registers}")
    points = np.array(rows)

    worst, anchors = plan(points, args.radius, args.starts)
    with open(args.out, "w") as handle:
        for x, y in anchors:
            handle.write(f"{x:.3f} {y:.3f}\n")
    print(f"spare sites: {len(anchors)} groups, every register within {worst:.1f} um of an anchor")


if __name__ == "__main__":
    main()
