#!/usr/bin/env python3
import argparse
import difflib
import re
import sys

SIDES = ["west", "north", "east", "south"]
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class DefError(Exception):
    pass


def read_pins(path):
    units = None
    die = None
    design = None
    declared = None
    statements = []
    current = None
    ended = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise DefError("DIEAREA is not one rectangle: %s" % line.strip())
                    die = numbers
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                ended = True
                break
            if words[0] == "-":
                if current is not None:
                    raise DefError("pin statement without its closing ';': %s" % " ".join(current[:2]))
                current = []
            if current is None:
                raise DefError("text outside a pin statement: %s" % line.strip())
            current.extend(words)
            if current[-1] == ";":
                statements.append(current)
                current = None
    if units is None or die is None or design is None:
        raise DefError("%s has no DESIGN, UNITS or DIEAREA line" % path)
    if declared is None or not ended:
        raise DefError("%s has no complete PINS section" % path)
    if len(statements) != declared:
        raise DefError("PINS declares %d pins and holds %d" % (declared, len(statements)))
    return design, units, die, [parse_pin(words) for words in statements]


def parse_pin(words):
    name = words[1]
    fields = {"direction": None, "layer": None, "shape": None, "place": None}
    position = 2
    while position < len(words):
        word = words[position]
        if word == "DIRECTION":
            fields["direction"] = words[position + 1].lower()
        elif word == "LAYER":
            if fields["layer"] is not None:
                raise DefError("pin %s has more than one shape" % name)
            fields["layer"] = words[position + 1]
            corners = words[position + 2:position + 10]
            if corners[0] != "(" or corners[3:5] != [")", "("] or corners[7] != ")":
                raise DefError("pin %s: unreadable shape %s" % (name, " ".join(corners)))
            fields["shape"] = [int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6])]
        elif word in ("PLACED", "FIXED", "COVER"):
            if words[position + 1] != "(" or words[position + 4] != ")":
                raise DefError("pin %s: unreadable placement" % name)
            orientation = words[position + 5]
            if orientation != "N":
                raise DefError("pin %s has orientation %s, and only N is read" % (name, orientation))
            fields["place"] = (int(words[position + 2]), int(words[position + 3]))
        position += 1
    missing = [key for key, value in fields.items() if value is None]
    if missing:
        raise DefError("pin %s has no %s" % (name, ", ".join(missing)))
    x0, y0, x1, y1 = fields["shape"]
    px, py = fields["place"]
    return {
        "name": name,
        "direction": fields["direction"],
        "layer": fields["layer"],
        "box": (px + x0, py + y0, px + x1, py + y1),
    }


def side_of(pin, die):
    x0, y0, x1, y1 = pin["box"]
    touches = []
    if x0 == die[0]:
        touches.append("west")
    if x1 == die[2]:
        touches.append("east")
    if y0 == die[1]:
        touches.append("south")
    if y1 == die[3]:
        touches.append("north")
    if len(touches) != 1:
        raise DefError("pin %s at %s touches %s of the die edges" % (pin["name"], pin["box"], len(touches) or "none"))
    return touches[0]


def bit_ranges(indices):
    runs = []
    for index in sorted(indices, reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ", ".join(str(high) if high == low else "%d:%d" % (high, low) for high, low in runs)


def group(pins, die, units):
    rows = {}
    for pin in pins:
        side = side_of(pin, die)
        match = BIT.match(pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        x0, y0, x1, y1 = pin["box"]
        along = (y0 + y1) / 2.0 if side in ("west", "east") else (x0 + x1) / 2.0
        row = rows.setdefault((base, side), {"direction": set(), "layers": set(), "bits": [], "along": []})
        row["direction"].add(pin["direction"])
        row["layers"].add(pin["layer"])
        row["bits"].append(index)
        row["along"].append(along / units)
    table = []
    for (base, side), row in rows.items():
        if None in row["bits"] and len(row["bits"]) > 1:
            raise DefError("port %s is both a bus and a single pin" % base)
        if len(row["direction"]) != 1:
            raise DefError("bus %s mixes directions" % base)
        port = base if row["bits"] == [None] else "%s[%s]" % (base, bit_ranges(row["bits"]))
        table.append((SIDES.index(side), min(row["along"]), port, row["direction"].pop(), len(row["bits"]), side,
                      ", ".join(sorted(row["layers"])), max(row["along"])))
    return sorted(table)


def render(source, design, units, die, pins):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    title = "Pins of ``%s``, %s in all, on a die of %.3f x %.3f um" % (design, format(len(pins), ","), width, height)
    lines = [
        ".. generated by scripts/pin_map.py from %s; do not edit" % source,
        "",
        ".. list-table:: %s" % title,
        "   :header-rows: 1",
        "   :widths: 30 12 8 10 12 14 14",
        "",
        "   * - Port",
        "     - Direction",
        "     - Pins",
        "     - Side",
        "     - Layers",
        "     - From (um)",
        "     - To (um)",
    ]
    for _, start, port, direction, count, side, layers, end in group(pins, die, units):
        lines += [
            "   * - ``%s``" % port,
            "     - %s" % direction,
            "     - %d" % count,
            "     - %s" % side,
            "     - %s" % layers,
            "     - %.3f" % start,
            "     - %.3f" % end,
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="pin map of the routed block as a reStructuredText table")
    parser.add_argument("def_file", nargs="?", default="build/pnr/final.def")
    parser.add_argument("-o", "--output", default="doc/pin_map.rst")
    parser.add_argument("--check", action="store_true", help="compare with the output file instead of writing it")
    args = parser.parse_args()

    try:
        design, units, die, pins = read_pins(args.def_file)
        text = render(args.def_file, design, units, die, pins)
    except (OSError, ValueError, IndexError, DefError) as error:
        print("pin map: %s" % error)
        return 2

    if args.check:
        try:
            committed = open(args.output).read()
        except OSError as error:
            print("pin map: %s" % error)
            return 2
        # the first line names the DEF that made the file, so only the table is compared
        committed_table = committed.splitlines(True)[1:]
        table = text.splitlines(True)[1:]
        if committed_table != table:
            sys.stdout.writelines(difflib.unified_diff(committed_table, table, args.output, args.def_file))
            print("pin map: %s differs from the pins of %s" % (args.output, args.def_file))
            return 1
        print("pin map: %s matches the %d pins of %s" % (args.output, len(pins), args.def_file))
        return 0

    with open(args.output, "w") as output:
        output.write(text)
    print("pin map: %d pins in %s" % (len(pins), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
