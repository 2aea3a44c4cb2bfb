#!/usr/bin/env python3
"""The block's abstract against its routed DEF: size, pins, supply straps, obstructions and the monitor's openings."""

import argparse
import re
import sys

SIDES = ("west", "east", "south", "north")


def fail(text):
    print(f"check_lef: FAIL: {text}")
    sys.exit(1)


def read_lef(path, units):
    """Size, pins ({name: {direction, use, shapes}}) and obstructions ({layer: [rect]}) of the one macro."""
    macro = None
    size = None
    symmetry = []
    pins, obstructions = {}, {}
    pin = layer = None
    in_port = in_obs = False

    def scaled(words):
        return tuple(int(round(float(word) * units)) for word in words)

    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        fail(f"{path} does not begin with a line that names its generator")
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                fail(f"{path} holds more than one macro")
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE":
            size = scaled([words[1], words[3]])
        elif keyword == "SYMMETRY":
            symmetry = [word for word in words[1:] if word != ";"]
        elif keyword == "PIN":
            pin = words[1]
            if pin in pins:
                fail(f"pin {pin} is given twice")
            pins[pin] = {"direction": None, "use": None, "shapes": set()}
        elif keyword == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif keyword == "PORT" and pin:
            in_port = True
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER" and (in_port or in_obs):
            layer = words[1]
        elif keyword == "RECT" and (in_port or in_obs):
            if layer is None:
                fail(f"{path}:{number}: a rectangle before any layer")
            rect = scaled(words[1:5])
            if in_port:
                pins[pin]["shapes"].add((layer, rect))
            else:
                obstructions.setdefault(layer, []).append(rect)
        elif keyword in ("POLYGON", "VIA", "PATH"):
            fail(f"{path}:{number}: {keyword} shapes are not read by this check")
        elif keyword == "END":
            if in_port:
                in_port = False
            elif in_obs:
                in_obs = False
            elif pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif len(words) > 1 and words[1] == macro:
                break
            layer = None
    if macro is None or size is None:
        fail(f"{path} holds no macro with a size")
    return macro, size, symmetry, pins, obstructions


def statements(lines):
    """DEF statements of a section, each a list of words up to its ';'."""
    words = []
    for line in lines:
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []


def orient(dx, dy, orientation):
    return {"N": (dx, dy), "S": (-dx, -dy), "E": (dy, -dx), "W": (-dy, dx),
            "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx)}[orientation]


def read_def(path):
    """Units, die, pins, supply straps by layer, layer blockages and the layers of signal routing."""
    units, die = None, None
    pins, straps, blockages = {}, {}, {}
    signal_layers, special_layers = set(), set()
    sections = {"PINS": [], "SPECIALNETS": [], "BLOCKAGES": []}
    section = None
    routed = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in sections or words[0] == "NETS":
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                signal_layers.update(routed.findall(line))
            else:
                sections[section].append(line)
    if units is None or die is None:
        fail(f"{path} holds no units or die area")

    for words in statements(sections["PINS"]):
        if words[0] != "-":
            continue
        name = words[1]
        entry = {"direction": None, "use": "SIGNAL", "shapes": set()}
        shapes, place = [], None
        for i, word in enumerate(words):
            if word == "DIRECTION":
                entry["direction"] = words[i + 1]
            elif word == "USE":
                entry["use"] = words[i + 1]
            elif word == "PORT" and shapes:
                entry["shapes"] |= placed(shapes, place)
                shapes, place = [], None
            elif word == "LAYER":
                numbers = [int(n) for n in words[i + 2:i + 12] if re.fullmatch(r"-?\d+", n)][:4]
                shapes.append((words[i + 1], numbers))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[i + 2]), int(words[i + 3]), words[i + 5])
        entry["shapes"] |= placed(shapes, place)
        pins[name] = entry

    for words in statements(sections["SPECIALNETS"]):
        if words[0] != "-":
            continue
        net = words[1]
        text = " ".join(words)
        for layer, width, body in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)((?:\s+\+\s+\w+\s+\w+)*\s+(?:\([^)]*\)\s*)+)", text):
            points = [point.split() for point in re.findall(r"\(([^)]*)\)", body)]
            half = int(width) // 2
            previous = None
            for point in points:
                x = previous[0] if point[0] == "*" else int(point[0])
                y = previous[1] if point[1] == "*" else int(point[1])
                if previous is not None and int(width) > 0:
                    if y == previous[1]:
                        rect = (min(x, previous[0]), y - half, max(x, previous[0]), y + half)
                    elif x == previous[0]:
                        rect = (x - half, min(y, previous[1]), x + half, max(y, previous[1]))
                    else:
                        fail(f"{net} has a diagonal wire on {layer}")
                    straps.setdefault(net, set()).add((layer, rect))
                    special_layers.add(layer)
                previous = (x, y)

    for words in statements(sections["BLOCKAGES"]):
        text = " ".join(words)
        found = re.match(r"-\s+LAYER\s+(\w+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if found:
            x0, y0, x1, y1 = (int(value) for value in found.groups()[1:])
            blockages.setdefault(found.group(1), []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return units, die, pins, straps, blockages, signal_layers, special_layers


def placed(shapes, place):
    if place is None:
        return set()
    x, y, orientation = place
    found = set()
    for layer, (x0, y0, x1, y1) in shapes:
        corners = [orient(dx, dy, orientation) for dx, dy in ((x0, y0), (x1, y1))]
        found.add((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                           x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
    return found


def side(rect, die):
    x0, y0, x1, y1 = rect
    touching = [name for name, hit in zip(SIDES, (x0 <= die[0], x1 >= die[2], y0 <= die[1], y1 >= die[3])) if hit]
    return touching[0] if len(touching) == 1 else "+".join(touching) or "inside"


def area(rect):
    return max(0, rect[2] - rect[0]) * max(0, rect[3] - rect[1])


def overlap(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    args = parser.parse_args()

    units, die, def_pins, straps, blockages, routed_layers, special_layers = read_def(args.def_file)
    macro, size, symmetry, lef_pins, obstructions = read_lef(args.lef, units)
    problems = []

    # size and placement
    if die[:2] != (0, 0):
        problems.append(f"the die starts at {die[:2]}, not at the origin of the abstract")
    if size != (die[2] - die[0], die[3] - die[1]):
        problems.append(f"size {size} differs from the die {die[2] - die[0], die[3] - die[1]}")
    if "Y" not in symmetry:
        problems.append("the abstract does not allow mirroring about the y axis (SYMMETRY lacks Y)")

    # signal pins
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(def_pins) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(def_pins))
    if missing:
        problems.append(f"{len(missing)} pins of the layout are missing, such as {', '.join(missing[:5])}")
    if extra:
        problems.append(f"{len(extra)} pins are not in the layout, such as {', '.join(extra[:5])}")
    differing = []
    sides = {}
    for name in sorted(set(def_pins) & set(signal_pins)):
        laid, abstract = def_pins[name], signal_pins[name]
        for key in ("direction", "use"):
            if laid[key] != abstract[key]:
                differing.append(f"{name} {key} {abstract[key]} against {laid[key]}")
        if laid["shapes"] != abstract["shapes"]:
            differing.append(f"{name} shapes {sorted(abstract['shapes'])} against {sorted(laid['shapes'])}")
        laid_sides = {side(rect, die) for _, rect in laid["shapes"]}
        abstract_sides = {side(rect, die) for _, rect in abstract["shapes"]}
        if laid_sides != abstract_sides:
            differing.append(f"{name} on the {'/'.join(sorted(abstract_sides))} side against {'/'.join(sorted(laid_sides))}")
        for where in abstract_sides:
            sides[where] = sides.get(where, 0) + 1
    if differing:
        problems.append(f"{len(differing)} pin differences, such as: " + "; ".join(differing[:5]))
    inside = sides.pop("inside", 0)
    if inside:
        problems.append(f"{inside} pins lie off the die edge")
    if not signal_pins:
        problems.append("the abstract has no signal pin")

    # supply pins, with the straps of the grid layers as their shapes
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(net)
        expected = {shape for shape in straps.get(net, set()) if shape[0] in args.supply_layers}
        if pin is None:
            problems.append(f"no {net} pin")
            continue
        if pin["use"] != use:
            problems.append(f"{net} has USE {pin['use']}, not {use}")
        layers = {layer for layer, _ in pin["shapes"]}
        for layer in args.supply_layers:
            if layer not in layers:
                problems.append(f"{net} has no shape on {layer}")
        if pin["shapes"] != expected:
            problems.append(f"{net} shapes differ from the layout's straps on {', '.join(args.supply_layers)}: "
                            f"{len(pin['shapes'] - expected)} not in the layout, {len(expected - pin['shapes'])} missing")

    # obstructions: every layer with signal routing, pins or the lower grid is closed over the die,
    # except where the layout leaves the metal to the top level
    signal_layers = routed_layers | {layer for pin in def_pins.values() for layer, _ in pin["shapes"]}
    if signal_layers & set(args.supply_layers):
        problems.append(f"signals are routed on {', '.join(sorted(signal_layers & set(args.supply_layers)))}")
    signal_layers |= special_layers - set(args.supply_layers)
    die_area = area(die)
    for layer in sorted(signal_layers):
        rects = obstructions.get(layer, [])
        holes = blockages.get(layer, [])
        covered = sum(area(rect) for rect in rects)
        overlaps = sum(area(overlap(first, second)) for i, first in enumerate(rects) for second in rects[i + 1:])
        inside_holes = sum(area(overlap(rect, hole)) for rect in rects for hole in holes)
        open_area = sum(area(hole) for hole in holes)
        if not rects:
            problems.append(f"{layer} carries the layout's wiring and has no obstruction")
        elif overlaps or inside_holes or covered != die_area - open_area:
            problems.append(f"{layer} obstruction covers {covered / units ** 2:.3f} um2 with {inside_holes / units ** 2:.3f} "
                            f"um2 in the layout's openings, where {(die_area - open_area) / units ** 2:.3f} um2 is due")
    for layer in sorted(set(obstructions) - signal_layers):
        problems.append(f"{layer} is obstructed but the layout has no wiring of its own there")

    # the monitor's openings hold no shape of the abstract on their layers
    for layer, holes in sorted(blockages.items()):
        shapes = obstructions.get(layer, []) + [rect for pin in lef_pins.values() for name, rect in pin["shapes"] if name == layer]
        for hole in holes:
            if any(area(overlap(hole, rect)) for rect in shapes):
                problems.append(f"{layer} opening {tuple(value / units for value in hole)} is covered in the abstract")
    if not blockages:
        problems.append("the layout has no layer blockage for the monitor's keep-out and sense line")

    count = ", ".join(f"{sides[name]} {name}" for name in SIDES if name in sides)
    print(f"check_lef: {macro} {size[0] / units:g} x {size[1] / units:g} um, {len(signal_pins)} signal pins ({count}), "
          f"VDD and VSS on {', '.join(args.supply_layers)}, obstructions on {', '.join(sorted(signal_layers))}, "
          f"openings on {', '.join(sorted(blockages))}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} differences between {args.lef} and {args.def_file}")
    print(f"check_lef: PASS, {args.lef} matches {args.def_file}")


if __name__ == "__main__":
    main()
