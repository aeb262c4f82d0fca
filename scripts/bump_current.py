#!/usr/bin/env python3
"""Current per bump from the top's IR analysis, for the integration notes."""
import argparse
import csv
import math
import pathlib
import sys
import tomllib

# Side of the square contact at each feed point, as the IR analysis draws it
contact = 2.0


def feed_points(bumps_path, net):
    """The bump file's source points of one net, grouped by bump (points on one strap, 5 um apart)."""
    with open(bumps_path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"][net]
    bumps = []
    for layer, x, y in sorted(sources, key=lambda point: (point[1], point[2])):
        if bumps and bumps[-1][-1][0] == x and abs(bumps[-1][-1][1] - y) <= 5.0 + 1e-6:
            bumps[-1].append((x, y))
        else:
            bumps.append([(x, y)])
    return bumps


def inside(box, x, y):
    return box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6


def feed_currents(current_path, boxes):
    """Current out of each feed box: the branches that leave it on M9 or go down from it to M8."""
    totals = [0.0] * len(boxes)
    with open(current_path, newline="") as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            if len(row) != 7:
                raise SystemExit(f"bump_current: unreadable line in {current_path}: {row}")
            if "M9" not in (row[0], row[3]):
                continue
            ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
            for index, box in enumerate(boxes):
                held = [layer == "M9" and inside(box, x, y) for layer, x, y in ends]
                if held[0] != held[1]:
                    totals[index] += abs(float(row[6]))
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="the sign-off run's ir folder")
    parser.add_argument("--bumps", default="signoff/weq_top.bumps.toml")
    args = parser.parse_args()

    status = 0
    for net in ("VDD", "VSS"):
        bumps = feed_points(args.bumps, net)
        boxes = [(x - contact / 2, y - contact / 2, x + contact / 2, y + contact / 2)
                 for points in bumps for x, y in points]
        totals = feed_currents(pathlib.Path(args.ir_dir) / f"{net}.current.csv", boxes)
        currents = []
        index = 0
        for points in bumps:
            found = totals[index:index + len(points)]
            index += len(points)
            empty = sum(1 for value in found if value <= 0.0)
            if empty == len(points):
                print(f"bump_current: {net} bump at {points[0]} carries no current")
                status = 1
            elif empty:
                print(f"bump_current: note, {net} bump at {points[0]}: {empty} of its feed points meet no branch")
            currents.append((sum(found), points[len(points) // 2]))
        total = sum(current for current, _ in currents)
        largest, place = max(currents)
        print(f"{net}: {len(currents)} bumps, {1e3 * total:.1f} mA in all, {1e3 * total / len(currents):.1f} mA "
              f"on average, {1e3 * largest:.1f} mA at most at ({place[0]:.1f}, {place[1]:.1f}) um")
        if not math.isfinite(total):
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
