#!/usr/bin/env python3
"""The block's new abstract against a released one: outline, signal pins, bump pads and the monitor's openings."""

import argparse
import math
import sys

OUTLINE = ("SIZE", "ORIGIN", "FOREIGN", "CLASS", "SYMMETRY")
SUPPLY_USES = ("POWER", "GROUND")
SIMPLE_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                     "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE")
PIN_ATTRIBUTES = ("SHAPE", "TAPERRULE", "MUSTJOIN", "PROPERTY", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {path}: {error}")
        self.path = path
        self.words = []
        for number, line in enumerate(lines, 1):
            text = line.split("#", 1)[0].replace(";", " ; ")
            self.words += [(word, number) for word in text.split()]
        if not self.words:
            raise LefError(f"{path} is empty")
        self.position = 0

    def error(self, text):
        number = self.words[min(self.position, len(self.words) - 1)][1]
        return LefError(f"{self.path}:{number}: {text}")

    def next(self):
        if self.position >= len(self.words):
            raise self.error("the file ends inside a statement or block")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def done(self):
        return self.position >= len(self.words)

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def end(self, name):
        found = self.next()
        if found != name:
            raise self.error(f"END {found} where END {name} is due")


def number(tokens, word):
    try:
        return float(word)
    except ValueError:
        raise tokens.error(f"{word} is not a number")


def read_geometry(tokens, keyword):
    """(layer, rect) shapes of a PORT or OBS block, up to its END."""
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = tokens.statement()
            if not words:
                raise tokens.error("LAYER without a name")
            layer = words[0]
        elif word in ("WIDTH", "CLASS"):
            tokens.statement()
        elif word == "RECT":
            words = tokens.statement()
            if words[:1] == ["MASK"]:
                words = words[2:]
            if len(words) != 4:
                raise tokens.error(f"RECT in {keyword} does not hold four coordinates")
            if layer is None:
                raise tokens.error(f"RECT in {keyword} before any LAYER")
            x0, y0, x1, y1 = (number(tokens, value) for value in words)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif word in ("POLYGON", "PATH", "VIA"):
            raise tokens.error(f"{word} shapes are not read by this check")
        else:
            raise tokens.error(f"{word} is not expected in {keyword}")


def read_pin(tokens):
    name = tokens.next()
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.end(name)
            return name, pin
        if word in ("DIRECTION", "USE"):
            pin[word.lower()] = " ".join(tokens.statement())
        elif word == "PORT":
            pin["shapes"] += read_geometry(tokens, f"pin {name}")
        elif word in PIN_ATTRIBUTES or word.startswith("ANTENNA"):
            tokens.statement()
        else:
            raise tokens.error(f"{word} is not expected in pin {name}")


def read_macro(tokens):
    macro = {"name": tokens.next(), "outline": {}, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.end(macro["name"])
            return macro
        if word in OUTLINE:
            words = tokens.statement()
            macro["outline"][word] = words
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise tokens.error("SIZE is not given as WIDTH BY HEIGHT")
                macro["size"] = (number(tokens, words[0]), number(tokens, words[2]))
            elif word == "ORIGIN":
                if len(words) != 2:
                    raise tokens.error("ORIGIN does not hold two coordinates")
                macro["origin"] = (number(tokens, words[0]), number(tokens, words[1]))
        elif word in ("SITE", "SOURCE", "EEQ", "PROPERTY"):
            tokens.statement()
        elif word == "PIN":
            name, pin = read_pin(tokens)
            if name in macro["pins"]:
                raise tokens.error(f"pin {name} is given twice")
            macro["pins"][name] = pin
        elif word == "OBS":
            for layer, rect in read_geometry(tokens, "OBS"):
                macro["obstructions"].setdefault(layer, []).append(rect)
        else:
            raise tokens.error(f"{word} is not expected in macro {macro['name']}")


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    while not tokens.done():
        word = tokens.next()
        if word == "MACRO":
            macros.append(read_macro(tokens))
        elif word == "END":
            tokens.end("LIBRARY")
            break
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while tokens.next() != "END" or tokens.next() != word:
                pass
        elif word in SIMPLE_STATEMENTS:
            tokens.statement()
        else:
            raise tokens.error(f"{word} is not read by this check")
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not one")
    macro = macros[0]
    if "size" not in macro:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    width, height = macro["size"]
    if width <= 0 or height <= 0:
        raise LefError(f"{path}: SIZE {width:g} BY {height:g} is empty")
    x, y = macro["origin"]
    macro["die"] = (0.0 - x, 0.0 - y, width - x, height - y)
    return macro


def same_words(first, second, tolerance):
    if first is None or second is None or len(first) != len(second):
        return first == second
    for one, other in zip(first, second):
        try:
            if abs(float(one) - float(other)) > tolerance:
                return False
        except ValueError:
            if one != other:
                return False
    return True


def same_rect(first, second, tolerance):
    return all(abs(one - other) <= tolerance for one, other in zip(first, second))


def text(rect):
    return f"x {rect[0]:.3f} to {rect[2]:.3f}, y {rect[1]:.3f} to {rect[3]:.3f}"


def shapes_text(shapes):
    return ", ".join(f"{layer} {text(rect)}" for layer, rect in sorted(shapes)) or "none"


class Grid:
    """The plane cut at every rectangle edge inside a window, coordinates closer than the tolerance merged."""

    def __init__(self, window, rect_sets, tolerance):
        self.tolerance = tolerance
        self.xs = self.cuts(window[0], window[2], [(rect[0], rect[2]) for rects in rect_sets for rect in rects])
        self.ys = self.cuts(window[1], window[3], [(rect[1], rect[3]) for rects in rect_sets for rect in rects])

    def cuts(self, low, high, pairs):
        values = sorted({low, high} | {value for pair in pairs for value in pair if low < value < high})
        merged = [values[0]]
        for value in values[1:]:
            if value - merged[-1] > self.tolerance:
                merged.append(value)
        merged[-1] = high
        return merged

    def cells(self, rects):
        covered = set()
        for x0, y0, x1, y1 in rects:
            for i in range(len(self.xs) - 1):
                if x0 > self.xs[i] + self.tolerance or x1 < self.xs[i + 1] - self.tolerance:
                    continue
                for j in range(len(self.ys) - 1):
                    if y0 <= self.ys[j] + self.tolerance and y1 >= self.ys[j + 1] - self.tolerance:
                        covered.add((i, j))
        return covered

    def everything(self):
        return {(i, j) for i in range(len(self.xs) - 1) for j in range(len(self.ys) - 1)}

    def area(self, cells):
        return sum((self.xs[i + 1] - self.xs[i]) * (self.ys[j + 1] - self.ys[j]) for i, j in cells)

    def regions(self, cells):
        """Connected groups of cells, each as (bounding rect, area)."""
        left = set(cells)
        found = []
        while left:
            stack = [left.pop()]
            group = set(stack)
            while stack:
                i, j = stack.pop()
                for neighbour in ((i + 1, j), (i - 1, j), (i, j + 1), (i, j - 1)):
                    if neighbour in left:
                        left.remove(neighbour)
                        group.add(neighbour)
                        stack.append(neighbour)
            box = (self.xs[min(i for i, _ in group)], self.ys[min(j for _, j in group)],
                   self.xs[max(i for i, _ in group) + 1], self.ys[max(j for _, j in group) + 1])
            found.append((box, self.area(group)))
        return sorted(found)


def clipped(rects, window):
    inside = []
    for x0, y0, x1, y1 in rects:
        rect = (max(x0, window[0]), max(y0, window[1]), min(x1, window[2]), min(y1, window[3]))
        if rect[0] < rect[2] and rect[1] < rect[3]:
            inside.append(rect)
    return inside


def bump_sites(die, pitch, pad):
    """(net, x, y) of every site whose pad lies inside the die, VDD just south-west of the centre."""
    x0, y0, x1, y1 = die
    centre_x = (x0 + x1) / 2.0
    centre_y = (y0 + y1) / 2.0
    half = pad / 2.0
    reach_x = math.ceil((x1 - x0) / pitch) + 1
    reach_y = math.ceil((y1 - y0) / pitch) + 1
    sites = []
    for j in range(-reach_y, reach_y + 1):
        for i in range(-reach_x, reach_x + 1):
            x = centre_x + (i - 0.5) * pitch
            y = centre_y + (j - 0.5) * pitch
            if x - half < x0 or x + half > x1 or y - half < y0 or y + half > y1:
                continue
            sites.append(("VDD" if (i + j) % 2 == 0 else "VSS", x, y))
    return sites


def monitor_site(sites, die):
    centre_x = (die[0] + die[2]) / 2.0
    if not sites:
        return None
    south = min(y for _, _, y in sites)
    west = [(x, y) for net, x, y in sites if net == "VDD" and y == south and x < centre_x]
    return max(west) if west else None


def compare_outline(reference, new, tolerance, problems):
    if reference["name"] != new["name"]:
        problems.append(f"macro {new['name']} where the reference has {reference['name']}")
    for keyword in OUTLINE:
        before = reference["outline"].get(keyword)
        after = new["outline"].get(keyword)
        if not same_words(before, after, tolerance):
            shown = [" ".join(words) if words is not None else "none" for words in (before, after)]
            problems.append(f"{keyword} {shown[1]} where the reference has {shown[0]}")


def compare_pins(reference, new, tolerance, problems):
    before, after = reference["pins"], new["pins"]
    for name in sorted(set(before) - set(after)):
        problems.append(f"pin {name} of the reference is missing")
    for name in sorted(set(after) - set(before)):
        problems.append(f"pin {name} is not in the reference")
    compared = 0
    for name in sorted(set(before) & set(after)):
        old, pin = before[name], after[name]
        for key in ("direction", "use"):
            if old[key] != pin[key]:
                problems.append(f"pin {name} has {key.upper()} {pin[key]} where the reference has {old[key]}")
        if old["use"] in SUPPLY_USES or pin["use"] in SUPPLY_USES:
            continue
        compared += 1
        unmatched = list(pin["shapes"])
        lost = []
        for layer, rect in old["shapes"]:
            match = next((shape for shape in unmatched
                          if shape[0] == layer and same_rect(shape[1], rect, tolerance)), None)
            if match is None:
                lost.append((layer, rect))
            else:
                unmatched.remove(match)
        if lost or unmatched:
            problems.append(f"pin {name} has {shapes_text(unmatched)} where the reference has {shapes_text(lost)}")
    if not compared:
        problems.append("no signal pin is in both abstracts")
    return compared


def supply_shapes(macro, net, layer):
    pin = macro["pins"].get(net)
    if pin is None:
        return None
    return [rect for name, rect in pin["shapes"] if name == layer]


def compare_sites(reference, new, args, problems):
    sites = bump_sites(reference["die"], args.pitch, args.pad)
    monitor = monitor_site(sites, reference["die"])
    if not sites:
        problems.append(f"no bump site of {args.pitch:g} um pitch fits a {args.pad:g} um pad inside "
                        f"the reference's SIZE")
    elif monitor is None:
        problems.append("the southern row has no VDD site west of the centre line for the monitor")
    for macro, label in ((reference, "the reference"), (new, "the new abstract")):
        missing = [net for net in ("VDD", "VSS") if supply_shapes(macro, net, args.top_layer) is None]
        if missing:
            problems.append(f"{label} has no {' or '.join(missing)} pin, so no bump site is checked")
            return monitor, 0
    half = args.pad / 2.0
    checked = 0
    for net, x, y in sites:
        if monitor and abs(x - monitor[0]) < 1e-6 and abs(y - monitor[1]) < 1e-6:
            continue
        checked += 1
        other = "VSS" if net == "VDD" else "VDD"
        pad = (x - half, y - half, x + half, y + half)
        where = f"{net} site ({x:.3f}, {y:.3f})"
        own = [supply_shapes(macro, net, args.top_layer) for macro in (reference, new)]
        foreign = [supply_shapes(macro, other, args.top_layer) for macro in (reference, new)]
        grid = Grid(pad, [own[0], own[1], foreign[0], foreign[1]], args.tolerance)
        cover = [grid.area(grid.cells(clipped(rects, pad))) for rects in own]
        if cover[1] <= 0:
            problems.append(f"{where}: no {args.top_layer} {net} shape under the pad")
        elif cover[1] < cover[0] - args.tolerance * args.pad:
            problems.append(f"{where}: {args.top_layer} {net} covers {cover[1]:.3f} um2 of the pad where the reference "
                            f"covers {cover[0]:.3f} um2")

        # the other net may keep the pad area that it crosses in the reference, and gains none
        gained = grid.cells(clipped(foreign[1], pad)) - grid.cells(clipped(foreign[0], pad))
        for box, area in grid.regions(gained):
            problems.append(f"{where}: {args.top_layer} {other} lies inside the pad at {text(box)} ({area:.3f} um2), "
                            f"where the reference has none")
    return monitor, checked


def all_shapes(macro, layer, with_obstructions=True):
    rects = [rect for pin in macro["pins"].values() for name, rect in pin["shapes"] if name == layer]
    if with_obstructions:
        rects += macro["obstructions"].get(layer, [])
    return rects


def compare_openings(reference, new, monitor, tolerance, problems):
    die = reference["die"]
    if not reference["obstructions"]:
        problems.append("the reference has no obstruction, so it gives no keep-out to compare")
        return 0, 0

    # openings of the reference's obstructed layers
    openings = set()
    for layer, rects in sorted(reference["obstructions"].items()):
        after = new["obstructions"].get(layer, [])
        grid = Grid(die, [rects, after], tolerance)
        before_open = grid.everything() - grid.cells(rects)
        after_open = grid.everything() - grid.cells(after)
        if not after:
            problems.append(f"{layer} has no obstruction where the reference obstructs it")
            continue
        for box, area in grid.regions(before_open):
            openings.add(tuple(round(value, 4) for value in box))
            closed = grid.area(grid.cells([box]) - after_open)
            if closed > 0:
                problems.append(f"{layer} opening {text(box)} of the reference is obstructed over {closed:.3f} um2 "
                                f"of its {area:.3f} um2")
        for box, area in grid.regions(after_open - before_open):
            problems.append(f"{layer} is open at {text(box)} ({area:.3f} um2), where the reference obstructs it")
    if not openings:
        problems.append("the reference's obstructions leave no opening for the monitor")
    elif monitor and not any(abs((box[0] + box[2]) / 2.0 - monitor[0]) <= tolerance
                             and abs((box[1] + box[3]) / 2.0 - monitor[1]) <= tolerance for box in openings):
        problems.append(f"no opening of the reference is centred on the monitor's site "
                        f"({monitor[0]:.3f}, {monitor[1]:.3f})")

    # every layer that the reference leaves free inside an opening stays free, the grid's included
    layers = {layer for macro in (reference, new) for pin in macro["pins"].values() for layer, _ in pin["shapes"]}
    layers |= set(reference["obstructions"]) | set(new["obstructions"])
    for box in sorted(openings):
        for layer in sorted(layers):
            with_obstructions = layer not in reference["obstructions"]
            before = clipped(all_shapes(reference, layer, with_obstructions), box)
            after = clipped(all_shapes(new, layer, with_obstructions), box)
            grid = Grid(box, [before, after], tolerance)
            if grid.cells(before):
                continue
            for found, area in grid.regions(grid.cells(after)):
                owners = sorted({name for name, pin in new["pins"].items() for shape_layer, rect in pin["shapes"]
                                 if shape_layer == layer and clipped([rect], found)})
                if with_obstructions and clipped(new["obstructions"].get(layer, []), found):
                    owners.append("OBS")
                problems.append(f"{layer} has {' and '.join(owners)} at {text(found)} ({area:.3f} um2) inside "
                                f"the opening {text(box)}, which the reference leaves free on {layer}")
    return len(openings), len(layers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the released block")
    parser.add_argument("new", help="abstract just built")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch (um)")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump pad (um)")
    parser.add_argument("--top-layer", default="M9")
    parser.add_argument("--tolerance", type=float, default=0.0005, help="um")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        new = read_lef(args.new)
    except LefError as error:
        print(f"compare_abstract: FAIL: {error}")
        return 1
    problems = []

    compare_outline(reference, new, args.tolerance, problems)
    pins = compare_pins(reference, new, args.tolerance, problems)
    monitor, checked = compare_sites(reference, new, args, problems)
    openings, layers = compare_openings(reference, new, monitor, args.tolerance, problems)

    for problem in problems:
        print(f"compare_abstract: FAIL: {problem}")
    if problems:
        return 1
    print(f"compare_abstract: PASS, {args.new} keeps the floorplan of {args.reference}: {pins} signal pins compared, "
          f"{checked} bump sites checked (monitor at {monitor[0]:.3f}, {monitor[1]:.3f}), "
          f"{openings} openings on {layers} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
