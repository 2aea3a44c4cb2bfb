#!/usr/bin/env python3
"""Drop at the north edge, at the macros' clock buffers and at the macros, for several solutions of one layout."""

import argparse
import csv
import os
import re
import sys

SUPPLY = 0.7
MACRO = re.compile(r"u_macro$")
ROW_END = re.compile(r"^clock_macro_buffer_")


def fail(text):
    print(f"ir_where: FAIL: {text}")
    sys.exit(1)


def read_macros(path):
    """Placed macros of the DEF, as boxes in um."""
    sizes = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0)}
    boxes = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*- (\S+) (fakeregfile_\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", line)
            if found:
                width, height = sizes[found.group(2)]
                x, y = int(found.group(3)) / 1000, int(found.group(4)) / 1000
                boxes[found.group(1).replace("\\", "")] = (x, y, x + width, y + height)
    if not boxes:
        fail(f"no macro in {path}")
    return boxes


def read_drops(folder, net):
    """Worst drop of each instance in % of the supply, and its place."""
    path = os.path.join(folder, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no {path}")
    drops = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                voltage, x, y = float(row["Voltage"]), float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unreadable row {row}")
            drop = 100 * ((SUPPLY - voltage) if net == "VDD" else voltage) / SUPPLY
            name = row["Instance"].replace("\\", "")
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, x, y)
    if not drops:
        fail(f"{path} holds no voltage")
    return drops


def classes(drops, macros, north):
    """Members of each place: channel cells at the north edge, the macros' clock buffers, the macros."""
    line_buffers = [box for name, box in macros.items() if "line_buffer" in name]
    members = {"north edge": [], "macro clock buffers": [], "macros": []}
    for name, (drop, x, y) in drops.items():
        if MACRO.search(name) and name in macros:
            members["macros"].append(name)
        elif ROW_END.match(name):
            members["macro clock buffers"].append(name)
        elif y >= north and all(x < box[0] - 5.0 or x > box[2] + 5.0 for box in line_buffers):
            members["north edge"].append(name)
    for label, names in members.items():
        if not names:
            fail(f"nothing at {label}")
    return members


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--north", type=float, default=115.0, help="lowest y of the north edge's cells, in um")
    parser.add_argument("--factor", type=float,
                        help="the others scaled some layers' resistance by this factor: print each one's share of the "
                             "first one's drop, (drop - first) / (factor - 1), instead of its drop")
    parser.add_argument("solutions", nargs="+", metavar="LABEL=FOLDER")
    args = parser.parse_args()
    macros = read_macros(args.def_file)
    solutions = []
    for text in args.solutions:
        if "=" not in text:
            fail(f"{text} is not LABEL=FOLDER")
        solutions.append(text.split("=", 1))

    for net in ("VDD", "VSS"):
        drops = [read_drops(folder, net) for label, folder in solutions]
        reference = drops[0]
        members = classes(reference, macros, args.north)
        print(f"{net}: drop in % of {SUPPLY} V")
        for label, names in members.items():
            worst = max(names, key=lambda name: reference[name][0])
            if args.factor:
                shares = [(drop[worst][0] - reference[worst][0]) / (args.factor - 1) for drop in drops[1:]]
                print(f"  {label}, at {worst} ({reference[worst][1]:.1f}, {reference[worst][2]:.1f}): "
                      f"drop {reference[worst][0]:.3f}, shares "
                      + "  ".join(f"{label}={share:.3f}" for (label, folder), share in zip(solutions[1:], shares))
                      + f"  sum={sum(shares):.3f}")
                continue
            row = [f"{drop[worst][0]:.3f}" if worst in drop else "-" for drop in drops]
            print(f"  {label}, at {worst} ({reference[worst][1]:.1f}, {reference[worst][2]:.1f}): "
                  + "  ".join(f"{label}={value}" for (label, folder), value in zip(solutions, row)))
            row = [f"{max(drop[name][0] for name in names if name in drop):.3f}" for drop in drops]
            print(f"  {label}, worst of {len(names)}: "
                  + "  ".join(f"{label}={value}" for (label, folder), value in zip(solutions, row)))


if __name__ == "__main__":
    main()
