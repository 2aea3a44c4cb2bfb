#!/usr/bin/env python3
"""Each output port's buffer beside its pin in a placed or routed DEF.

The timing models leave the wire from an output's buffer to its pin out of the clock-to-output arc, so the
placement flow locks each output's buffer where placement put it (flow/place.tcl). This check reads the DEF and
fails where an output port's net has anything but one cell besides the pin, or where that cell's origin lies more
than the bound from the pin, in Manhattan distance. At SS the port wire cost 5.4 ps over 16.4 um (run views-04,
scan_out[14] on route-06), of which the model's table gave back about 2.3 ps, so 8 um keeps the wire that the
model misses under about 0.3 ps.
"""

import argparse
import re
import sys

LIMIT_UM = 8.0


class DefError(Exception):
    pass


def sections(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS")

    def section(name):
        found = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s\b" % (name, name), text, re.S | re.M)
        if not found:
            raise DefError(f"{path} has no {name} section")
        return [statement.strip() for statement in found.group(1).split(";") if statement.strip()]

    return int(units.group(1)), section("COMPONENTS"), section("PINS"), section("NETS")


def read_def(path):
    dbu, components, pins, nets = sections(path)
    places = {}
    for statement in components:
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if not found:
            if "UNPLACED" in statement:
                raise DefError(f"component not placed: {statement.split()[1]}")
            raise DefError(f"unparsed component: {statement[:80]}")
        places[found.group(1)] = (found.group(2), int(found.group(3)) / dbu, int(found.group(4)) / dbu)
    outputs = {}
    for statement in pins:
        found = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not found:
            raise DefError(f"unparsed pin: {statement[:80]}")
        if not re.search(r"\+\s+DIRECTION\s+OUTPUT\b", statement):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not place:
            raise DefError(f"output pin {found.group(1)} is not placed")
        outputs[found.group(1)] = (found.group(2), int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    cells_on = {}
    for statement in nets:
        found = re.match(r"-\s+(\S+)", statement)
        if not found:
            raise DefError(f"unparsed net: {statement[:80]}")
        head = statement.split("+")[0]
        cells_on[found.group(1)] = [cell for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if cell != "PIN"]
    return places, outputs, cells_on


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--limit-um", type=float, default=LIMIT_UM)
    args = parser.parse_args()
    try:
        places, outputs, cells_on = read_def(args.def_file)
    except (OSError, DefError) as error:
        print(f"CHECK FAIL port buffers: {error}")
        sys.exit(1)
    if not outputs:
        print(f"CHECK FAIL port buffers: {args.def_file} has no output pin")
        sys.exit(1)
    problems, distances = [], []
    for port, (net, x, y) in sorted(outputs.items()):
        cells = cells_on.get(net)
        if cells is None:
            problems.append(f"{port}: net {net} is not in NETS")
            continue
        if len(cells) != 1:
            problems.append(f"{port}: {len(cells)} cells on its net, not one buffer")
            continue
        master, cx, cy = places[cells[0]]
        distance = abs(cx - x) + abs(cy - y)
        distances.append((distance, port, cells[0], master))
        if distance > args.limit_um:
            problems.append(f"{port}: {cells[0]} ({master}) {distance:.2f} um from its pin")
    distances.sort(reverse=True)
    if distances:
        worst = distances[0]
        print(f"port buffers: {len(distances)} of {len(outputs)} outputs with one cell on the net, farthest "
              f"{worst[0]:.2f} um ({worst[1]}, {worst[2]} {worst[3]}), {sum(d[0] > args.limit_um for d in distances)} "
              f"over {args.limit_um} um")
    status = "FAIL" if problems else "PASS"
    largest = f"{distances[0][0]:.2f}" if distances else "N/A"
    print(f"CHECK output_buffer_distance_um {largest} {args.limit_um} {status}")
    for problem in problems[:10]:
        print(f"  {problem}")
    if len(problems) > 10:
        print(f"  and {len(problems) - 10} more")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
