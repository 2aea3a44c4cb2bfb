#!/usr/bin/env python3
import glob
import math
import os
import re
import sys
import tomllib

# the frozen outline of release 1.0.1, which the bumps, the keep-out, the pins and the abstract follow
DIE = (217.836, 130.680)
CORE_SITES = 3954
CORE_ROWS = 468
SITE = (0.054, 0.27)
BUMP_PITCH = 50.0
BUMP_PAD = 16.0
KEEPOUT = 15.0
OPENING = 3.0
CHAINS = 16
PCLK_CHAIN = 15
LINE_MACRO = "fakeregfile_128x64"
ROB_MACRO = "fakeregfile_64x64"

SIDES = [
    (r"(idx_|apb_)|pclk$|presetn$", "west", {"M4", "M6"}),
    (r"axi_", "north", {"M5", "M7"}),
    (r"(launch_|setup_)|ret_valid$", "east", {"M4", "M6"}),
    (r"clk$|rst_n$|test_mode$|scan_", "south", {"M5", "M7"}),
]

# DEF orientation of a macro whose LEF pins are on its west edge, by the side they face once placed
PIN_SIDE = {"N": "west", "FS": "west", "S": "east", "FN": "east"}


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "units": units, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "nets": {}, "special": []}
    for row in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count, _, step, _ = row.groups()
        design["rows"].append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    for entry in statements(text, "COMPONENTS"):
        parts = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        design["components"][parts[1]] = {
            "master": parts[2],
            "placed": place is not None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    for entry in statements(text, "PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }
    for entry in statements(text, "BLOCKAGES"):
        kind = re.match(r"- (LAYER (\S+)|PLACEMENT)", entry)
        for rect in re.finditer(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            box = [float(v) / units for v in rect.groups()]
            design["blockages"].append((kind.group(2) or "PLACEMENT", box))
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        if "ROUTED" in entry:
            design["special"].append((name, set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))))
    special = {}
    for entry in statements(text, "SPECIALNETS"):
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            x1, y1 = float(x1), float(y1)
            x2 = x1 if x2 == "*" else float(x2)
            y2 = y1 if y2 == "*" else float(y2)
            half = int(width) / 2.0
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            special.setdefault(layer, []).append([v / units for v in box])
    design["supply"] = special
    return design


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL", "x": []}
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "RECT" and pin:
                macros[name]["pins"][pin]["x"].append((float(words[1]) + float(words[3])) / 2.0)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and a[2] > b[0] + 1e-6 and a[1] < b[3] - 1e-6 and a[3] > b[1] + 1e-6


def same_box(a, b, tolerance=0.01):
    return all(abs(p - q) <= tolerance for p, q in zip(a, b))


def monitor_site(die):
    # southern row's VDD site nearest the vertical centre line, on its west side
    x0, y0, x1, y1 = die
    centre_x = (x0 + x1) / 2.0
    centre_y = (y0 + y1) / 2.0
    half = BUMP_PAD / 2.0
    sites = []
    reach = int(math.ceil(max(x1 - x0, y1 - y0) / BUMP_PITCH)) + 1
    for j in range(-reach, reach + 1):
        for i in range(-reach, reach + 1):
            x = centre_x + (i - 0.5) * BUMP_PITCH
            y = centre_y + (j - 0.5) * BUMP_PITCH
            if x - half >= x0 and x + half <= x1 and y - half >= y0 and y + half <= y1:
                sites.append(("VDD" if (i + j) % 2 == 0 else "VSS", x, y))
    south = min(y for _, _, y in sites)
    west = [(x, y) for net, x, y in sites if net == "VDD" and y == south and x < centre_x]
    return max(west)


class Checker:
    def __init__(self):
        self.misses = []
        self.passes = []

    def expect(self, condition, what, detail=""):
        if condition:
            self.passes.append(what)
        else:
            self.misses.append(what + (": " + detail if detail else ""))


def cell_area(design, lefs, taps):
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        lef = lefs[component["master"]]
        area = lef["size"][0] * lef["size"][1]
        if lef["class"].startswith("BLOCK"):
            macros += area
        elif component["master"] not in taps:
            cells += area
    return cells, macros


def core_box(design):
    rows = design["rows"]
    height = 0.27
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + height)


def check_outline(check, floorplan, lefs):
    taps = {name for name, lef in lefs.items() if lef["class"] in ("CORE WELLTAP", "ENDCAP PRE")}
    cells, macros = cell_area(floorplan, lefs, taps)
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cells + macros) / core_area
    x0, y0, x1, y1 = floorplan["die"]
    check.expect(abs((x1 - x0) - DIE[0]) < 0.0005 and abs((y1 - y0) - DIE[1]) < 0.0005,
                 "die %.3f x %.3f um is the frozen %.3f x %.3f um" % (x1 - x0, y1 - y0, DIE[0], DIE[1]))
    sites = (core[2] - core[0]) / SITE[0]
    rows = (core[3] - core[1]) / SITE[1]
    check.expect(abs(sites - CORE_SITES) < 0.01 and abs(rows - CORE_ROWS) < 0.01,
                 "core %.0f sites by %.0f rows is the frozen %d by %d" % (sites, rows, CORE_SITES, CORE_ROWS))
    print("utilization at the floorplan: %.2f%% of the frozen core (cells %.1f um2, macros %.1f um2, core %.1f um2)"
          % (utilization, cells, macros, core_area))


def check_keepout(check, design, lefs):
    centre_x, centre_y = monitor_site(design["die"])
    half = KEEPOUT / 2.0
    keepout = [centre_x - half, centre_y - half, centre_x + half, centre_y + half]
    opening = [centre_x - OPENING / 2.0, centre_y - OPENING / 2.0,
               centre_x + OPENING / 2.0, centre_y + OPENING / 2.0]
    blockages = design["blockages"]
    check.expect(any(kind == "PLACEMENT" and same_box(box, keepout) for kind, box in blockages),
                 "monitor keep-out at (%.2f, %.2f) is a placement blockage" % (centre_x, centre_y))
    for layer in ("M1", "M2", "M3", "M4"):
        check.expect(any(kind == layer and same_box(box, keepout) for kind, box in blockages),
                     "keep-out blocks routing on %s" % layer)
    for layer in ("M5", "M6", "M7", "M8", "M9"):
        check.expect(any(kind == layer and same_box(box, opening) for kind, box in blockages),
                     "sense line opening blocked on %s" % layer)
    inside = []
    for name, component in design["components"].items():
        if not component["placed"]:
            continue
        width, height = lefs[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = [component["x"], component["y"], component["x"] + width, component["y"] + height]
        if overlaps(box, keepout):
            inside.append(name)
    check.expect(not inside, "keep-out holds no cell", "%d cells, such as %s" % (len(inside), inside[:3]))
    low = [layer for layer in ("M1", "M2", "M3", "M4")
           if any(overlaps(box, keepout) for box in design["supply"].get(layer, []))]
    check.expect(not low, "no supply wire on M1 to M4 in the keep-out", ", ".join(low))
    high = [layer for layer in ("M5", "M6", "M7", "M8", "M9")
            if any(overlaps(box, opening) for box in design["supply"].get(layer, []))]
    check.expect(not high, "no supply wire in the sense line opening", ", ".join(high))


def check_frozen_pins(check, design, abstract):
    # every signal pin at the centre and on the layer of its shape in the frozen abstract
    frozen = {}
    name = layer = None
    for line in open(abstract):
        words = line.split()
        if words[:1] == ["PIN"]:
            name, layer = words[1], None
        elif words[:1] == ["LAYER"] and name:
            layer = words[1]
        elif words[:1] == ["RECT"] and name and name not in ("VDD", "VSS"):
            x0, y0, x1, y1 = (float(v) for v in words[1:5])
            frozen[name] = (layer, (x0 + x1) / 2.0, (y0 + y1) / 2.0)
    if not frozen:
        raise ValueError("no signal pin in %s" % abstract)
    moved = []
    for pin_name, (layer, x, y) in sorted(frozen.items()):
        pin = design["pins"].get(pin_name) or design["pins"].get(re.sub(r"([\[\]])", r"\\\1", pin_name))
        if pin is None or pin["x"] is None:
            moved.append("%s is missing" % pin_name)
        elif pin["layer"] != layer or abs(pin["x"] - x) > 0.0011 or abs(pin["y"] - y) > 0.0011:
            moved.append("%s on %s at (%.3f, %.3f), frozen on %s at (%.3f, %.3f)"
                         % (pin_name, pin["layer"], pin["x"], pin["y"], layer, x, y))
    extra = len([n for n in design["pins"] if n not in ("VDD", "VSS")]) - len(frozen)
    check.expect(not moved and extra == 0, "%d signal pins where the frozen abstract has them" % len(frozen),
                 "%d moved or missing, %d extra; %s" % (len(moved), max(extra, 0), "; ".join(moved[:3])))


def check_pins(check, design):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        port = name.split("[")[0].replace("\\", "")
        expected = [(side, layers) for pattern, side, layers in SIDES if re.match(pattern, port)]
        if not expected:
            wrong.append("%s has no planned side" % name)
            continue
        side, layers = expected[0]
        if pin["x"] is None:
            wrong.append("%s is not placed" % name)
            continue
        actual = {"west": abs(pin["x"] - x0) < 0.1, "east": abs(pin["x"] - x1) < 0.1,
                  "south": abs(pin["y"] - y0) < 0.1, "north": abs(pin["y"] - y1) < 0.1}
        if not actual[side]:
            wrong.append("%s at (%.2f, %.2f) is off the %s edge" % (name, pin["x"], pin["y"], side))
        elif pin["layer"] not in layers:
            wrong.append("%s is on %s" % (name, pin["layer"]))
    check.expect(not wrong, "%d pins on their sides and layers" % len(design["pins"]),
                 "; ".join(wrong[:5]) + (" and %d more" % (len(wrong) - 5) if len(wrong) > 5 else ""))


def pin_side(lef, orient):
    xs = [x for pin in lef["pins"].values() if pin["use"] == "SIGNAL" for x in pin["x"]]
    west = sum(xs) / len(xs) < lef["size"][0] / 2.0
    side = PIN_SIDE[orient]
    return side if west else {"west": "east", "east": "west"}[side]


def check_macros(check, design, lefs):
    core = core_box(design)
    line = sorted((c["x"], name) for name, c in design["components"].items() if c["master"] == LINE_MACRO)
    rob = sorted((c["x"], name) for name, c in design["components"].items() if c["master"] == ROB_MACRO)
    check.expect(len(line) == 8 and len(rob) == 2, "eight line buffer and two reorder buffer macros",
                 "%d and %d" % (len(line), len(rob)))
    if len(line) != 8 or len(rob) != 2:
        return

    names = sorted((name for _, name in line), key=lambda n: [int(t) if t.isdigit() else t
                                                              for t in re.split(r"(\d+)", n)])
    for k in range(4):
        (left_x, left), (right_x, right) = line[2 * k], line[2 * k + 1]
        lef = lefs[LINE_MACRO]
        left_side = pin_side(lef, design["components"][left]["orient"])
        right_side = pin_side(lef, design["components"][right]["orient"])
        gap = right_x - (left_x + lef["size"][0])
        check.expect(left_side == "east" and right_side == "west" and gap > 1.0,
                     "line buffer pair %d faces one channel" % k,
                     "%s pins %s, %s pins %s, channel %.2f um" % (left, left_side, right, right_side, gap))
        check.expect({left, right} == {names[k], names[k + 4]},
                     "line buffer pair %d holds macros %d and %d" % (k, k, k + 4), "%s and %s" % (left, right))
    tops = [design["components"][name]["y"] + lefs[LINE_MACRO]["size"][1] for _, name in line]
    check.expect(all(core[3] - top < 1.0 for top in tops), "line buffer row along the north edge",
                 "tops at %s" % ", ".join("%.2f" % t for t in tops))

    (left_x, left), (right_x, right) = rob
    lef = lefs[ROB_MACRO]
    left_side = pin_side(lef, design["components"][left]["orient"])
    right_side = pin_side(lef, design["components"][right]["orient"])
    check.expect(left_side == "east" and right_side == "west",
                 "reorder buffer pair faces one channel", "%s and %s" % (left_side, right_side))
    row_bottom = min(design["components"][name]["y"] for _, name in line)
    rob_top = max(design["components"][name]["y"] + lef["size"][1] for _, name in rob)
    west_end = min(x for x, _ in line)
    check.expect(rob_top <= row_bottom and left_x < west_end + 2 * lefs[LINE_MACRO]["size"][0],
                 "reorder buffer between the index test and the line buffer row")


def check_chains(check, design, lefs):
    where = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            where[(component, pin)] = net
    loads = {}
    for net, connections in design["nets"].items():
        loads[net] = connections

    def direction(component, pin):
        master = design["components"][component]["master"]
        return lefs[master]["pins"].get(pin, {}).get("direction")

    def clock_root(component):
        net = where.get((component, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for owner, pin in loads[net] if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [(owner, pin) for owner, pin in loads[net]
                       if owner != "PIN" and direction(owner, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            owner = drivers[0][0]
            inputs = [pin for pin in ("CLK", "A") if (owner, pin) in where]
            if not inputs:
                return None
            net = where[(owner, inputs[0])]
        return None

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}

    def reached(net, port):
        # scan inputs and the scan output behind the net, through buffers and inverters that repair adds
        flops, found, front, visited = [], False, [net], set()
        while front:
            current = front.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for owner, pin in loads[current]:
                if owner == "PIN":
                    found = found or pin.replace("\\", "") == port
                elif pin == "SI" and owner in scan_flops:
                    flops.append(owner)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", design["components"][owner]["master"]):
                    front.append(where.get((owner, "Y")))
        return flops, found

    seen = set()
    broken = []
    for chain in range(CHAINS):
        port = "scan_out[%d]" % chain
        net = where.get(("PIN", "scan_in[%d]" % chain)) or where.get(("PIN", "scan_in\\[%d\\]" % chain))
        order = []
        for _ in range(len(scan_flops) + 1):
            if net is None:
                break
            flops, found = reached(net, port)
            if found and not flops:
                break
            if len(flops) != 1 or found:
                net = None
                break
            order.append(flops[0])
            net = where.get((flops[0], "QN"))
        if net is None or not order:
            broken.append("chain %d is open after %d flops" % (chain, len(order)))
            continue
        domains = {clock_root(flop) for flop in order}
        expected = "pclk" if chain == PCLK_CHAIN else "clk"
        if domains != {expected}:
            broken.append("chain %d mixes clocks %s" % (chain, sorted(str(d) for d in domains)))
        if "stage1" in order[-1]:
            broken.append("chain %d ends on the synchronizer stage %s" % (chain, order[-1]))
        if seen & set(order):
            broken.append("chain %d repeats flops of another chain" % chain)
        seen |= set(order)
    # spare flops stay off the chains, their scan-in is tied low
    spares = {name for name in scan_flops - seen if name.startswith("spare_")}
    missing = scan_flops - seen - spares
    check.expect(not broken, "%d scan chains wired from scan_in to scan_out" % CHAINS, "; ".join(broken[:5]))
    check.expect(scan_flops and not missing, "every one of %d scan flops on a chain, %d spare flops off the chains"
                 % (len(scan_flops) - len(spares), len(spares)),
                 "%d left out, such as %s" % (len(missing), sorted(missing)[:3]))
    plain = [name for name, c in design["components"].items()
             if re.match(r"DFF|DHL|DLL", c["master"])]
    check.expect(not plain, "no flop without scan", "%d, such as %s" % (len(plain), plain[:3]))


def check_layers(check, design, root):
    limits = tomllib.load(open(os.path.join(root, "signoff", "vaf.limits.toml"), "rb"))
    top = limits["routing"]["top_layer"]
    settings = open(os.path.join(root, "flow", "place.tcl")).read()
    match = re.search(r"set_routing_layers\b.*-signal (M\d+)-(M\d+)", settings)
    check.expect(match is not None, "the flow sets its signal layers")
    if match:
        check.expect(int(match.group(2)[1:]) <= int(top[1:]) and int(match.group(1)[1:]) >= 1,
                     "signal layers %s to %s within M1 to %s" % (match.group(1), match.group(2), top))
    clock = re.search(r"set_routing_layers\b.*-clock (M\d+)-(M\d+)", settings)
    check.expect(clock is not None and int(clock.group(2)[1:]) <= int(top[1:]), "clock layers within %s" % top)
    high = [name for name, layers in design["special"] if any(int(l[1:]) > int(top[1:]) for l in layers)]
    pins = [name for name, pin in design["pins"].items() if pin["layer"] and int(pin["layer"][1:]) > int(top[1:])]
    check.expect(not high and not pins, "no signal wire or pin above %s" % top, ", ".join((high + pins)[:5]))


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py FLOORPLAN_DEF PLACED_DEF", file=sys.stderr)
        return 1
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = read_lefs(sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
                     + [os.path.join(platform, LINE_MACRO + ".lef"), os.path.join(platform, ROB_MACRO + ".lef")])
    floorplan = read_def(sys.argv[1])
    placed = read_def(sys.argv[2])

    check = Checker()
    check_outline(check, floorplan, lefs)
    check_keepout(check, placed, lefs)
    check_pins(check, placed)
    check_frozen_pins(check, placed, os.path.join(root, "views", "vaf.lef"))
    check_macros(check, placed, lefs)
    check_chains(check, placed, lefs)
    check_layers(check, placed, root)

    for line in check.passes:
        print("pass  " + line)
    for line in check.misses:
        print("MISS  " + line)
    print("floorplan check: %d passed, %d missed" % (len(check.passes), len(check.misses)))
    return 1 if check.misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("floorplan check could not run: %s: %s" % (type(error).__name__, error), file=sys.stderr)
        sys.exit(1)
