#!/usr/bin/env python3
"""Static drop at every clock buffer, clock gate and macro at virus power, against a bound (default the specification's 2% at 1.25 times).

The voltage files are sign-off's ir/VDD.voltage.csv and ir/VSS.voltage.csv, or those of scripts/ir_drop.tcl.
"""

import argparse
import csv
import glob
import os
import re
import subprocess
import sys
import tempfile

import numpy

PLATFORM_LEF = "$FLOW_HOME/platforms/asap7/lef/*.lef"
CLOCK_PORTS = ("clk", "pclk")
# cells that pass a clock on: buffers, inverters, delay cells and integrated clock gates
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB\d|ICG)")
CLOCK_GATE = re.compile(r"^ICG")


def fail(text):
    print(f"ir_clock_macro: FAIL: {text}")
    sys.exit(1)


def read_lef(paths):
    """Size of each macro and the direction of each pin."""
    masters = {}
    name = pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = pin = None
    return masters


def read_def(path):
    """Units, die, instances (master, x, y, orientation), and the connections of each net and port."""
    units, die = 1000.0, None
    instances, nets, ports = {}, {}, {}
    section, statement = None, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = [value / units for value in (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))]
            elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                section, statement = words[0], []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += words
                if statement[-1] != ";":
                    continue
                if section == "COMPONENTS":
                    name, master = statement[1].replace("\\", ""), statement[2]
                    place = next((i for i, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")), None)
                    if place is not None:
                        x, y = (float(statement[place + i]) / units for i in (2, 3))
                        instances[name] = (master, x, y, statement[place + 5])
                elif section == "NETS":
                    name, connections = statement[1], []
                    words_left = statement[2:]
                    for i, word in enumerate(words_left):
                        if word == "+":
                            break
                        if word == "(":
                            connections.append((words_left[i + 1].replace("\\", ""), words_left[i + 2]))
                    nets[name] = connections
                elif section == "PINS":
                    if "NET" in statement:
                        ports[statement[1]] = statement[statement.index("NET") + 1]
                statement = []
    if die is None or not instances:
        fail(f"{path} holds no die area or no placed instance")
    return units, die, instances, nets, ports


def clock_cells(instances, nets, ports, masters):
    """Instances that pass a clock on, traced from the clock ports through buffers, inverters and clock gates."""
    pins_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of.setdefault(instance, {})[pin] = net
    found = set()
    queue = [ports[port] for port in CLOCK_PORTS if port in ports]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for instance, pin in nets.get(net, []):
            if instance == "PIN" or instance in found or instance not in instances:
                continue
            master = instances[instance][0]
            directions = masters.get(master, {}).get("pins", {})
            if not CLOCK_CELL.match(master) or directions.get(pin) != "INPUT":
                continue
            found.add(instance)
            for other, other_net in pins_of[instance].items():
                if directions.get(other) == "OUTPUT" and other_net not in seen:
                    seen.add(other_net)
                    queue.append(other_net)
    return found


def read_voltages(path, net, supply):
    """Worst drop of each instance, in volts, and every terminal's (x, y, drop)."""
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    worst, points = {}, []
    with open(path) as stream:
        rows = csv.DictReader(stream)
        for row in rows:
            try:
                voltage, x, y = float(row["Voltage"]), float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path} has a row that is not Instance, Terminal, Layer, X location, Y location, Voltage: {row}")
            drop = supply - voltage if net == "VDD" else voltage
            name = row["Instance"].replace("\\", "")
            worst[name] = max(worst.get(name, drop), drop)
            points.append((x, y, drop))
    if not points:
        fail(f"{path} holds no voltage")
    return worst, points


def read_sources(path):
    """Feed points of each net from power_sources.toml."""
    found = {}
    with open(path) as stream:
        text = stream.read()
    for net, body in re.findall(r"sources\.(\w+)\s*=\s*\[(.*?)\n\]", text, re.S):
        found[net] = [(float(x), float(y)) for x, y in re.findall(r'\[\s*"\w+"\s*,\s*([-\d.eE+]+)\s*,\s*([-\d.eE+]+)\s*\]', body)]
    return found


# colour of each band of drop, 0.2% of the supply wide
BAND_PCT = 0.2
BANDS = [(30, 40, 110), (40, 60, 150), (40, 90, 190), (40, 130, 220), (40, 170, 220), (60, 195, 190), (70, 195, 130),
         (120, 210, 70), (180, 220, 50), (235, 215, 40), (250, 175, 30), (245, 130, 30), (235, 85, 35), (215, 40, 40),
         (165, 0, 60), (100, 0, 80)]


def draw_map(net, points, die, macros, feeds, supply, activity, worst_text, out):
    """Drop per square micron (the worst terminal in it), with macros outlined and feed points marked."""
    scale = 4
    width, height = int(round(die[2] - die[0])) + 1, int(round(die[3] - die[1])) + 1
    drop = numpy.full((height, width), numpy.nan)
    for x, y, value in points:
        column, row = int(x - die[0]), int(y - die[1])
        if 0 <= column < width and 0 <= row < height:
            drop[row, column] = value if numpy.isnan(drop[row, column]) else max(drop[row, column], value)
    # empty squares take the worst neighbour, twice, so that thin gaps between rows close
    for _ in range(2):
        padded = numpy.pad(drop, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width] for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = numpy.where(numpy.all(numpy.isnan(around), axis=0), numpy.nan, numpy.nanmax(numpy.nan_to_num(around, nan=-1.0), axis=0))
        drop = numpy.where(numpy.isnan(drop), filled, drop)
    step = BAND_PCT / 100 * supply
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    known = ~numpy.isnan(drop)
    band = numpy.clip((numpy.nan_to_num(drop) / step).astype(int), 0, len(BANDS) - 1)
    image[known] = numpy.array(BANDS, dtype=numpy.uint8)[band[known]]
    image = numpy.repeat(numpy.repeat(image[::-1], scale, axis=0), scale, axis=1)

    def box(x0, y0, x1, y1, colour, fill=False):
        c0, c1 = int((x0 - die[0]) * scale), int((x1 - die[0]) * scale)
        r0, r1 = int((die[3] - y1) * scale), int((die[3] - y0) * scale)
        c0, c1, r0, r1 = max(c0, 0), min(c1, image.shape[1] - 1), max(r0, 0), min(r1, image.shape[0] - 1)
        if fill:
            image[r0:r1 + 1, c0:c1 + 1] = colour
        else:
            image[r0:r1 + 1, [c0, c1]] = colour
            image[[r0, r1], c0:c1 + 1] = colour

    for x0, y0, x1, y1 in macros:
        box(x0, y0, x1, y1, (0, 0, 0))
    for x, y in feeds:
        box(x - 0.5, y - 0.5, x + 0.5, y + 0.5, (0, 0, 0), fill=True)

    # legend: one swatch a band, labelled in percent of the supply
    legend_width = 150
    canvas = numpy.full((image.shape[0] + 60, image.shape[1] + legend_width, 3), 255, dtype=numpy.uint8)
    canvas[40:40 + image.shape[0], :image.shape[1]] = image
    labels = []
    swatch = min(28, (image.shape[0] - 20) // len(BANDS))
    for index, colour in enumerate(BANDS):
        top = 40 + index * swatch
        canvas[top:top + swatch - 4, image.shape[1] + 12:image.shape[1] + 40] = colour
        low, high = BAND_PCT * index, BAND_PCT * (index + 1)
        text = f"{low:.1f} to {high:.1f}%" if index < len(BANDS) - 1 else f"over {low:.1f}%"
        labels += ["-annotate", f"+{image.shape[1] + 46}+{top + swatch - 10}", text]
    with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as raw:
        raw.write(f"P6 {canvas.shape[1]} {canvas.shape[0]} 255\n".encode())
        raw.write(canvas.tobytes())
    title = f"{net} static drop, {activity}"
    command = ["magick", raw.name, "-font", "DejaVu-Sans", "-pointsize", "15", "-fill", "black",
               "-annotate", "+8+24", title, "-pointsize", "12", *labels,
               "-annotate", f"+8+{canvas.shape[0] - 10}", worst_text + "; macros outlined, feed points in black", out]
    result = subprocess.run(command, capture_output=True, text=True)
    os.unlink(raw.name)
    if result.returncode != 0:
        fail(f"the map {out} was not written: {result.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--activity", required=True, help="the activity behind the figures, named on each map")
    parser.add_argument("--maps", help="folder for VDD_drop.png and VSS_drop.png")
    parser.add_argument("--sources", help="power_sources.toml, to mark the feed points")
    parser.add_argument("--clock-tree", action="store_true", help="the design has a clock tree, so clock buffers must be found")
    parser.add_argument("--site", nargs=2, type=float, metavar=("X", "Y"),
                        help="a site, in um, around which the worst drops are reported too (the lost bump's)")
    parser.add_argument("--radius", type=float, default=50.0, help="reach around --site, in um (one bump pitch)")
    parser.add_argument("--limit-pct", type=float, default=1.6)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--lef", nargs="*", default=None)
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.expandvars(PLATFORM_LEF)))
    if not lefs:
        fail("no LEF found for the cells and macros")
    masters = read_lef(lefs)
    units, die, instances, nets, ports = read_def(args.def_file)
    unknown = sorted({master for master, *_ in instances.values() if master not in masters})
    if unknown:
        fail(f"no LEF for {', '.join(unknown[:5])}")

    macros = {name for name, (master, *_) in instances.items() if masters[master]["class"] == "BLOCK"}
    clocked = clock_cells(instances, nets, ports, masters)
    gates = {name for name in clocked if CLOCK_GATE.match(instances[name][0])}
    gates |= {name for name, (master, *_) in instances.items() if CLOCK_GATE.match(master)}
    buffers = clocked - gates
    if not macros:
        fail("the design has no macro")
    if not gates and not buffers:
        fail("no clock gate or clock buffer found; the clock ports are " + ", ".join(p for p in CLOCK_PORTS if p in ports))
    if args.clock_tree and not buffers:
        fail("--clock-tree is given, but no clock buffer is found on the clock nets")

    classes = {"clock buffer": buffers, "clock gate": gates, "macro": macros}
    near = None
    if args.site:
        near = set()
        for name, (master, x, y, orientation) in instances.items():
            width, height = masters[master]["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            dx = max(x - args.site[0], 0.0, args.site[0] - (x + width))
            dy = max(y - args.site[1], 0.0, args.site[1] - (y + height))
            if (dx * dx + dy * dy) ** 0.5 <= args.radius:
                near.add(name)
        if not near:
            fail(f"no instance within {args.radius} um of ({args.site[0]}, {args.site[1]})")
    limit = args.limit_pct / 100 * args.supply
    misses, summary, maps = 0, [], {}
    for net in ("VDD", "VSS"):
        worst, points = read_voltages(os.path.join(args.voltages, f"{net}.voltage.csv"), net, args.supply)
        maps[net] = points
        if worst.keys() != instances.keys():
            strays = sorted(worst.keys() - instances.keys())
            absent = sorted(instances.keys() - worst.keys())
            fail(f"{net}: the voltage file is not of this design ({len(strays)} instances not in the DEF, such as "
                 f"{strays[:1]}; {len(absent)} of the DEF without a voltage, such as {absent[:1]})")
        overall = max(points, key=lambda point: point[2])
        summary.append((net, overall))
        for label, members in classes.items():
            if not members:
                print(f"{net} {label}: none in this design")
                continue
            missing = sorted(name for name in members if name not in worst)
            if missing:
                fail(f"{net}: no voltage for {len(missing)} {label}s, such as {missing[0]}")
            name = max(members, key=lambda member: worst[member])
            over = sorted((name for name in members if worst[name] > limit), key=lambda member: -worst[member])
            misses += len(over)
            verdict = "ok" if not over else f"{len(over)} over the limit"
            print(f"{net} {label}: {len(members)}, worst {100 * worst[name] / args.supply:.3f}% "
                  f"({1e3 * worst[name]:.2f} mV) at {name}, {verdict}")
            for member in over[:10]:
                print(f"  over: {member} {100 * worst[member] / args.supply:.3f}%")
        print(f"{net} all instances: worst {100 * overall[2] / args.supply:.3f}% ({1e3 * overall[2]:.2f} mV) "
              f"at ({overall[0]:.1f}, {overall[1]:.1f})")
        if near is not None:
            where = f"within {args.radius:g} um of ({args.site[0]:g}, {args.site[1]:g})"
            for label, members in [("all instances", near)] + list(classes.items()):
                inside = [name for name in members if name in near]
                if not inside:
                    print(f"{net} {where}, {label}: none")
                    continue
                name = max(inside, key=lambda member: worst[member])
                print(f"{net} {where}, {label}: {len(inside)}, worst {100 * worst[name] / args.supply:.3f}% "
                      f"({1e3 * worst[name]:.2f} mV) at {name}")

    if args.maps:
        os.makedirs(args.maps, exist_ok=True)
        feeds = read_sources(args.sources) if args.sources else {}
        outlines = []
        for name in macros:
            master, x, y, orientation = instances[name]
            width, height = masters[master]["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            outlines.append((x, y, x + width, y + height))
        for net, overall in summary:
            text = f"worst {100 * overall[2] / args.supply:.2f}% at ({overall[0]:.0f}, {overall[1]:.0f}) um"
            draw_map(net, maps[net], die, outlines, feeds.get(net, []), args.supply, args.activity, text,
                     os.path.join(args.maps, f"{net}_drop.png"))
        print(f"maps: {args.maps}/VDD_drop.png, {args.maps}/VSS_drop.png")

    if misses:
        fail(f"{misses} clock buffers, clock gates or macro rails over {args.limit_pct}% of {args.supply} V")
    print(f"ir_clock_macro: PASS, every clock buffer, clock gate and macro within {args.limit_pct}% ({1e3 * limit:.2f} mV)")


if __name__ == "__main__":
    main()
