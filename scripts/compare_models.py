#!/usr/bin/env python3
"""Arcs of two timing models of the block, each at zero slew and 10 fF on every output, and how far they moved."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_liberty  # noqa: E402

LOAD_FF = 10.0


def arcs_of(path):
    try:
        directions, arcs, clocks = check_liberty.read_model(path, {})
        loads = {name: LOAD_FF for name, direction in directions.items() if direction == "output"}
        directions, arcs, clocks = check_liberty.read_model(path, loads)
    except (OSError, check_liberty.LibertyError) as error:
        print(f"compare_models: FAIL: {path}: {error}")
        sys.exit(1)
    if not arcs:
        print(f"compare_models: FAIL: {path} has no arc")
        sys.exit(1)
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()
    before, after = arcs_of(args.before), arcs_of(args.after)
    if before.keys() != after.keys():
        print(f"arcs only before: {len(before.keys() - after.keys())}, only after: {len(after.keys() - before.keys())}")
        for key in sorted(before.keys() ^ after.keys())[:10]:
            print(f"  {'before' if key in before else 'after'} only: {' '.join(part for part in key if part)}")
    common = sorted(before.keys() & after.keys())
    print(f"arcs in both: {len(common)}")
    for kind in sorted({key[0] for key in common}):
        keys = [key for key in common if key[0] == kind]
        moves = sorted(((after[key] - before[key], key) for key in keys), key=lambda item: -abs(item[0]))
        mean = sum(move for move, key in moves) / len(moves)
        print(f"{kind}: {len(keys)} arcs, mean change {mean:+.2f} ps, largest {moves[0][0]:+.2f} ps")
        for move, key in moves[:args.top]:
            if abs(move) > 0.0:
                print(f"  {move:+.2f} ps ({before[key]:.2f} to {after[key]:.2f}): {' '.join(part for part in key[1:] if part)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
