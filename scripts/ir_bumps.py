#!/usr/bin/env python3
"""Current out of each bump pad of one net, from a solution's NET.current.csv and the feed points."""

import argparse
import csv
import re
import sys


def fail(text):
    print(f"ir_bumps: FAIL: {text}")
    sys.exit(1)


def read_pads(path, net, pad):
    """Each pad's feed points, which lie within one pad of each other, as the box that holds them."""
    with open(path) as stream:
        text = stream.read()
    found = re.search(rf"sources\.{net}\s*=\s*\[(.*?)\n\]", text, re.S)
    if not found:
        fail(f"{path} has no sources.{net}")
    points = [(float(x), float(y)) for x, y in re.findall(r'\[\s*"\w+"\s*,\s*([-\d.eE+]+)\s*,\s*([-\d.eE+]+)\s*\]',
                                                           found.group(1))]
    groups = []
    for x, y in points:
        for group in groups:
            if abs(group[0][0] - x) < pad and abs(group[0][1] - y) < pad:
                group.append((x, y))
                break
        else:
            groups.append([(x, y)])
    # the points lie on the middle of 2 um straps, 2 um apart
    return [(min(x for x, y in group) - 1.0, min(y for x, y in group) - 1.0,
             max(x for x, y in group) + 1.0, max(y for x, y in group) + 1.0) for group in groups]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("currents", help="NET.current.csv of the solution")
    parser.add_argument("--net", required=True)
    parser.add_argument("--sources", required=True, help="power_sources.toml")
    parser.add_argument("--pad", type=float, default=16.0)
    args = parser.parse_args()
    pads = read_pads(args.sources, args.net, args.pad)
    inside = lambda x, y, box: box[0] <= x <= box[2] and box[1] <= y <= box[3]
    out = [0.0] * len(pads)
    rows = 0
    with open(args.currents) as stream:
        for row in csv.reader(stream):
            if rows == 0 and row and row[0].startswith("Node0"):
                rows = 1
                continue
            try:
                layers = (row[0], row[3])
                x0, y0, x1, y1, current = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
            except (IndexError, ValueError):
                fail(f"{args.currents}: unreadable row {row}")
            rows += 1
            # a pad's current leaves along its M9 straps, or down the vias to M8 under them
            for index, box in enumerate(pads):
                if layers == ("M9", "M9") and inside(x0, y0, box) != inside(x1, y1, box):
                    out[index] += abs(current)
                elif sorted(layers) == ["M8", "M9"] and inside(x0, y0, box) and inside(x1, y1, box):
                    out[index] += abs(current)
    if rows < 2:
        fail(f"{args.currents} holds no segment")
    total = sum(out)
    if total <= 0:
        fail("no current leaves any pad")
    for box, current in sorted(zip(pads, out), key=lambda item: -item[1]):
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        print(f"{args.net} bump ({centre[0]:.1f}, {centre[1]:.1f}): {1e3 * current:.3f} mA, {100 * current / total:.1f}%")
    print(f"{args.net} total out of the pads: {1e3 * total:.3f} mA")


if __name__ == "__main__":
    main()
