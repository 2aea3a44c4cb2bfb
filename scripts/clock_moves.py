#!/usr/bin/env python3
"""Clock buffers, inverters and gates of one layout that another layout places elsewhere, or lacks."""

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_clock_macro  # noqa: E402


def clock_places(path, masters):
    units, die, instances, nets, ports = ir_clock_macro.read_def(path)
    cells = ir_clock_macro.clock_cells(instances, nets, ports, masters)
    if not cells:
        print(f"clock_moves: FAIL: no clock cell in {path}")
        sys.exit(1)
    return {name: instances[name] for name in cells}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the earlier layout")
    parser.add_argument("after", help="DEF of the later layout")
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()
    lefs = args.lef or sorted(glob.glob(os.path.expandvars(ir_clock_macro.PLATFORM_LEF)))
    if not lefs:
        print("clock_moves: FAIL: no LEF found for the cells and macros")
        return 1
    masters = ir_clock_macro.read_lef(lefs)
    before = clock_places(args.before, masters)
    after = clock_places(args.after, masters)

    moved, resized = [], []
    for name in sorted(before.keys() & after.keys()):
        master, x, y, orientation = before[name]
        new_master, new_x, new_y, new_orientation = after[name]
        distance = abs(new_x - x) + abs(new_y - y)
        if distance > 1e-6 or orientation != new_orientation:
            moved.append((distance, name, x, y, new_x, new_y))
        if master != new_master:
            resized.append((name, master, new_master))
    only_before = sorted(before.keys() - after.keys())
    only_after = sorted(after.keys() - before.keys())

    print(f"clock cells: {len(before)} before, {len(after)} after, {len(before.keys() & after.keys())} in both")
    print(f"moved: {len(moved)}, resized: {len(resized)}, only before: {len(only_before)}, only after: {len(only_after)}")
    for distance, name, x, y, new_x, new_y in sorted(moved, reverse=True)[:20]:
        print(f"  moved {name}: ({x:.3f}, {y:.3f}) to ({new_x:.3f}, {new_y:.3f}), {distance:.3f} um")
    for name, master, new_master in resized[:20]:
        print(f"  resized {name}: {master} to {new_master}")
    for name in only_before[:10]:
        print(f"  only before: {name}")
    for name in only_after[:10]:
        print(f"  only after: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
