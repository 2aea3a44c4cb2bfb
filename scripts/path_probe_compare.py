#!/usr/bin/env python3
"""Sets the worst late path to a port, as two timing sessions printed it (flow/path_probe.tcl), side by side.

The first log is the session that writes the timing models, the second the open timer's, which reproduces
sign-off's port slacks. Every point on the path is printed with both sessions' slew and arrival; every other
input of a cell on the path is printed where the slews differ by more than half a picosecond, since a timer
that merges an input's slew into the output's slew may treat a held input differently. Fails when a log
holds no probe, when the paths start or run through different pins, or on a probe line that it cannot read.
"""

import argparse
import re
import sys

HEAD = re.compile(r"^probe: (\S+) from (\S+), arrival (-?[\d.]+) ps$")
POINT = re.compile(r"^probe: point (\S+) slew rise (-?[\d.]+) fall (-?[\d.]+) arrival (-?[\d.]+)$")
INPUT = re.compile(r"^probe: input (\S+) slew rise (-?[\d.]+) fall (-?[\d.]+)$")
SLEW_TIE_PS = 0.5


class ProbeError(Exception):
    pass


def read_probe(path):
    head = None
    points = []
    inputs = {}
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.startswith("probe:"):
                continue
            found = HEAD.match(line)
            if found:
                head = (found.group(1), found.group(2), float(found.group(3)))
                continue
            found = POINT.match(line)
            if found:
                points.append((found.group(1), max(float(found.group(2)), float(found.group(3))), float(found.group(4))))
                continue
            found = INPUT.match(line)
            if found:
                inputs[found.group(1)] = (float(found.group(2)), float(found.group(3)))
                continue
            raise ProbeError(f"unread probe line in {path}: {line}")
    if head is None or not points:
        raise ProbeError(f"{path} holds no probe of a path")
    return head, points, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("writer", help="log of the session that writes the timing models")
    parser.add_argument("timer", help="log of the open timer's session")
    args = parser.parse_args()
    try:
        writer = read_probe(args.writer)
        timer = read_probe(args.timer)
    except (OSError, ProbeError) as error:
        print(f"path_probe_compare: FAIL: {error}")
        return 1
    (port, start, writer_arrival), writer_points, writer_inputs = writer
    (_, timer_start, timer_arrival), timer_points, timer_inputs = timer
    route = [point[0] for point in writer_points]
    if route != [point[0] for point in timer_points]:
        print(f"path_probe_compare: FAIL: the sessions time different paths to {port}: from {start} and {timer_start}")
        return 1
    print(f"{port} from {start}: arrival {writer_arrival:.3f} ps (model writer) against {timer_arrival:.3f} ps (timer)")
    print(f"{'pin':40} {'slew w':>8} {'slew t':>8} {'arr w':>9} {'arr t':>9}   (worse edge's slew; w model writer, t timer)")
    for (pin, slew_w, arrival_w), (_, slew_t, arrival_t) in zip(writer_points, timer_points):
        print(f"{pin:40} {slew_w:8.3f} {slew_t:8.3f} {arrival_w:9.3f} {arrival_t:9.3f}")
    differing = 0
    for pin in sorted(set(writer_inputs) | set(timer_inputs)):
        if pin not in writer_inputs or pin not in timer_inputs:
            print(f"path_probe_compare: FAIL: input {pin} is in one session only")
            return 1
        if any(abs(w - t) > SLEW_TIE_PS for w, t in zip(writer_inputs[pin], timer_inputs[pin])):
            differing += 1
            (rise_w, fall_w), (rise_t, fall_t) = writer_inputs[pin], timer_inputs[pin]
            print(f"input {pin}: slew rise {rise_w:.3f} against {rise_t:.3f}, fall {fall_w:.3f} against {fall_t:.3f}")
    print(f"path_probe_compare: {len(route)} points, {differing} side inputs whose slews differ, "
          f"arrival differs by {writer_arrival - timer_arrival:+.3f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
