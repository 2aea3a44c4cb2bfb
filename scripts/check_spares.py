#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs

CLUSTERS = 28
LIMIT_UM = 25.0
PREFIX = "spare_"
APB = "apb"
CLOCK_PORT = {"cluster": "clk", APB: "pclk"}
NOT_LOGIC = ("TIEHI", "TIELO", "TAPCELL", "FILLER", "DECAP")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CONNECTIONS = re.compile(r"(\(\s*\S+\s+\S+\s*\)\s*)*")
PLUS = re.compile(r"(?:^|\s)\+(?:\s|$)")
PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


class DefError(Exception):
    pass


def read_def(path):
    # COMPONENTS and NETS a line at a time, each net up to its first +, so routes are skipped
    units = None
    components = {}
    nets = {}
    declared = {}
    parsed = {}
    section = None
    buffer = []
    skipping = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    if section in declared:
                        raise DefError("%s:%d: second %s section" % (path, number, section))
                    declared[section] = int(words[1])
                    parsed[section] = 0
                continue

            if not buffer and not skipping:
                if text == "END " + section:
                    if parsed[section] != declared[section]:
                        raise DefError("%s: %s declares %d statements, %d read"
                                       % (path, section, declared[section], parsed[section]))
                    section = None
                    continue
                if not text:
                    continue
                if not text.startswith("- "):
                    raise DefError("%s:%d: unexpected line in %s: %s" % (path, number, section, text[:80]))
            if ";" in text and not (text.endswith(";") and text.count(";") == 1):
                raise DefError("%s:%d: statement does not end its line: %s" % (path, number, text[:80]))

            if section == "COMPONENTS":
                buffer.append(text)
                if not text.endswith(";"):
                    continue
                statement = " ".join(buffer)
                buffer = []
                words = statement.split()
                place = PLACE.search(statement)
                components[words[1]] = (words[2], float(place.group(2)) / units if place else None,
                                        float(place.group(3)) / units if place else None,
                                        place.group(4) if place else None)
                parsed[section] += 1
                continue

            if skipping:
                if text.endswith(";"):
                    skipping = False
                    parsed[section] += 1
                continue
            plus = PLUS.search(text)
            head = text[:plus.start()] if plus else text.rstrip(";")
            buffer.append(head)
            if plus is None and not text.endswith(";"):
                continue
            statement = " ".join(buffer)
            buffer = []
            words = statement.split(None, 2)
            rest = words[2] if len(words) > 2 else ""
            if len(words) < 2 or not CONNECTIONS.fullmatch(rest.strip()):
                raise DefError("%s:%d: net not understood: %s" % (path, number, statement[:120]))
            nets[words[1]] = CONNECTION.findall(rest)
            if text.endswith(";"):
                parsed[section] += 1
            else:
                skipping = True

    if units is None:
        raise DefError("%s: no UNITS DISTANCE MICRONS line" % path)
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise DefError("%s: no %s section" % (path, name))
    if section is not None:
        raise DefError("%s: %s section not closed, the file is cut short" % (path, section))
    return {"path": path, "components": components, "nets": nets}


def read_mix(path):
    text = open(path).read()

    def setting(name):
        match = re.search(r"^set %s (\S+)\s*$" % name, text, re.M)
        if not match:
            raise DefError("%s: no setting %s" % (path, name))
        return match.group(1)

    match = re.search(r"^set spare_mix \{([^}]*)\}", text, re.M)
    if not match:
        raise DefError("%s: no spare_mix" % path)
    words = match.group(1).split()
    if not words or len(words) % 3:
        raise DefError("%s: spare_mix is not a list of kind, master and count" % path)
    suffix = setting("spare_suffix")
    mix = [(words[k], words[k + 1] + suffix, int(words[k + 2])) for k in range(0, len(words), 3)]
    if setting("spare_prefix") != PREFIX:
        raise DefError("%s: spare prefix is not %s" % (path, PREFIX))
    return mix, setting("spare_tie") + suffix, int(setting("spare_tie_fanout"))


def pin_roles(lef):
    # tied inputs, the clock pin, and outputs that must stay open
    pins = sorted((data["direction"] or "", data["use"], pin) for pin, data in lef["pins"].items())
    tied = [pin for direction, use, pin in pins if (direction, use) == ("INPUT", "SIGNAL")]
    clock = [pin for direction, use, pin in pins if (direction, use) == ("INPUT", "CLOCK")]
    outputs = [pin for direction, use, pin in pins if (direction, use) == ("OUTPUT", "SIGNAL")]
    return tied, clock[0] if clock else None, outputs


def plan_cells(mix, tie, fanout, lefs, clusters):
    for _, master, _ in mix + [(None, tie, None)]:
        if master not in lefs:
            raise DefError("master %s of the spare mix is in no LEF" % master)
    flops = [kind for kind, master, _ in mix if pin_roles(lefs[master])[1]]
    if len(flops) != 1:
        raise DefError("the spare mix holds %d flop kinds, the APB group needs one" % len(flops))

    def group(name, entries):
        cells = {}
        inputs = 0
        for kind, master, count in entries:
            for k in range(count):
                cells["%s%s_%s_%d" % (PREFIX, name, kind, k)] = (kind, master)
            inputs += count * len(pin_roles(lefs[master])[0])
        for t in range((inputs + fanout - 1) // fanout):
            cells["%s%s_tie_%d" % (PREFIX, name, t)] = ("tie", tie)
        return cells

    plan = {"c%02d" % k: group("c%02d" % k, mix) for k in range(clusters)}
    flop = [entry for entry in mix if entry[0] == flops[0]][0]
    plan[APB] = group(APB, [(flop[0], flop[1], 1)])
    return plan


def centre(component, lefs):
    master, x, y, orient = component
    width, height = lefs[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2.0, y + height / 2.0


def clock_root(design, lefs, pin_net, net):
    for _ in range(64):
        connections = design["nets"].get(net, [])
        ports = [pin for owner, pin in connections if owner == "PIN"]
        if ports:
            return ports[0]
        drivers = [owner for owner, pin in connections if owner != "PIN" and
                   lefs[design["components"][owner][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT"]
        if len(drivers) != 1:
            return None
        inputs = [pin for pin in ("A", "CLK") if (drivers[0], pin) in pin_net]
        if not inputs:
            return None
        net = pin_net[(drivers[0], inputs[0])]
    return None


def check_stage(label, design, plan, lefs, fanout, problems):
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net

    # cells against the plan
    complete = []
    counts = {}
    for cluster, cells in plan.items():
        missing = []
        wrong = []
        for name, (kind, master) in cells.items():
            key = (APB + " " + kind) if cluster == APB else kind
            if name not in components:
                missing.append(name)
            elif components[name][0] != master:
                wrong.append("%s is %s, planned %s" % (name, components[name][0], master))
            elif components[name][1] is None:
                wrong.append("%s is not placed" % name)
            else:
                counts[key] = counts.get(key, 0) + 1
        if missing:
            problems.append("%s: cluster %s misses %d of %d cells, such as %s"
                            % (label, cluster, len(missing), len(cells), ", ".join(sorted(missing)[:3])))
        problems.extend("%s: %s" % (label, text) for text in wrong)
        if not missing and not wrong:
            complete.append(cluster)
    planned = {name for cells in plan.values() for name in cells}
    extra = sorted(name for name in components if name.startswith(PREFIX) and name not in planned)
    if extra:
        problems.append("%s: %d spare cells outside the plan, such as %s" % (label, len(extra), ", ".join(extra[:3])))

    # ties, open outputs and clocks
    tie_loads = {}
    flops = 0
    on_port = 0
    on_tree = 0
    on_chain = 0
    for cluster, cells in plan.items():
        for name, (kind, master) in cells.items():
            if name not in components or components[name][0] != master:
                continue
            if kind == "tie":
                net = pin_net.get((name, "L"))
                if net is None:
                    problems.append("%s: tie cell %s drives no net" % (label, name))
                    continue
                loads = [(owner, pin) for owner, pin in design["nets"][net] if (owner, pin) != (name, "L")]
                tie_loads[net] = len(loads)
                foreign = [owner for owner, _ in loads if owner not in cells]
                if len(loads) > fanout or foreign:
                    problems.append("%s: tie net %s has %d loads (at most %d), %d outside cluster %s"
                                    % (label, net, len(loads), fanout, len(foreign), cluster))
                continue

            tied, clock, outputs = pin_roles(lefs[master])
            loose = []
            for pin in tied:
                net = pin_net.get((name, pin))
                drivers = [owner for owner, driver_pin in design["nets"].get(net, [])
                           if driver_pin == "L" and cells.get(owner, ("",))[0] == "tie"]
                if net is None or len(drivers) != 1:
                    problems.append("%s: %s/%s is not tied low by a tie cell of cluster %s (net %s)"
                                    % (label, name, pin, cluster, net))
                    loose.append(pin)
            for pin in outputs:
                if (name, pin) in pin_net:
                    problems.append("%s: output %s/%s drives net %s" % (label, name, pin, pin_net[(name, pin)]))
                    loose.append(pin)
            if clock:
                on_chain += "SI" in loose or "QN" in loose
                flops += 1
                net = pin_net.get((name, clock))
                expected = CLOCK_PORT[APB if cluster == APB else "cluster"]
                if net is None:
                    problems.append("%s: clock pin %s/%s is open" % (label, name, clock))
                    continue
                root = clock_root(design, lefs, pin_net, net)
                if root != expected:
                    problems.append("%s: %s is clocked from %s, not %s (net %s)" % (label, name, root, expected, net))
                if any(owner == "PIN" for owner, _ in design["nets"][net]):
                    on_port += 1
                else:
                    on_tree += 1
    loads = sorted(tie_loads.values())
    print("spares: %s: %d tie nets with %s loads; %d spare flops, %d on the bare clock port net, %d on tree nets, "
          "%d on a scan chain" % (label, len(tie_loads), "%d to %d" % (loads[0], loads[-1]) if loads else "no",
                                  flops, on_port, on_tree, on_chain))
    return counts, complete


def cluster_centres(design, plan, lefs, clusters):
    centres = {}
    for cluster in clusters:
        points = [centre(design["components"][name], lefs) for name in plan[cluster]]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        spread = max(math.hypot(p[0] - x, p[1] - y) for p in points)
        centres[cluster] = (x, y, spread)
    return centres


def farthest_cell(design, lefs, centres):
    if not centres:
        raise DefError("%s: no complete cluster to measure from" % design["path"])
    points = [(name, x, y) for name, (x, y, _) in centres.items()]
    worst = None
    cells = 0
    for name, component in design["components"].items():
        master = component[0]
        if name.startswith(PREFIX) or master.startswith(NOT_LOGIC):
            continue
        lef = lefs.get(master)
        if lef is None:
            raise DefError("%s: master %s of %s is in no LEF" % (design["path"], master, name))
        if lef["class"] != "CORE":
            continue
        if component[1] is None:
            raise DefError("%s: logic cell %s is not placed" % (design["path"], name))
        x, y = centre(component, lefs)
        distance, cluster = min((math.hypot(x - cx, y - cy), label) for label, cx, cy in points)
        cells += 1
        if worst is None or distance > worst[0]:
            worst = (distance, name, master, x, y, cluster)
    if worst is None:
        raise DefError("%s: no logic cell" % design["path"])
    return cells, worst


def main():
    parser = argparse.ArgumentParser(description="spare cells after each stage, and their reach")
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=DEF",
                        help="a stage's layout; the last one given is the routed layout")
    parser.add_argument("--spares-script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                "..", "flow", "spares.tcl"))
    parser.add_argument("--clusters", type=int, default=CLUSTERS)
    parser.add_argument("--limit", type=float, default=LIMIT_UM)
    args = parser.parse_args()

    stages = []
    for entry in args.stage:
        label, _, path = entry.partition("=")
        if not label or not path:
            raise DefError("stage %s is not LABEL=DEF" % entry)
        stages.append((label, path))

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_paths = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_paths += [os.path.join(platform, name) for name in ("fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
    lefs = read_lefs(lef_paths)
    mix, tie, fanout = read_mix(args.spares_script)
    plan = plan_cells(mix, tie, fanout, lefs, args.clusters)
    gates = sum(count for kind, master, count in mix if not pin_roles(lefs[master])[1])
    print("spares: planned %d clusters of %d cells (%d gates, %d flops, %d tie cells) and the APB group of %d"
          % (args.clusters, len(plan["c00"]), gates, sum(count for _, _, count in mix) - gates,
             sum(1 for kind, _ in plan["c00"].values() if kind == "tie"), len(plan[APB])))

    problems = []
    table = {}
    results = []
    for label, path in stages:
        start = time.time()
        design = read_def(path)
        print("spares: %s: %s, %d components, %d nets, read in %.1f s"
              % (label, path, len(design["components"]), len(design["nets"]), time.time() - start))
        counts, complete = check_stage(label, design, plan, lefs, fanout, problems)
        table[label] = counts
        centres = cluster_centres(design, plan, lefs, complete)
        cells, worst = farthest_cell(design, lefs, {name: place for name, place in centres.items() if name != APB})
        spares = {name for name in design["components"] if name.startswith(PREFIX)}
        results.append((label, spares, centres, worst))
        del design
        complete = [name for name in complete if name != APB]
        print("spares: %s: %d of %d clusters complete; %d logic cells, the farthest %.2f um from a complete "
              "cluster: %s (%s) at (%.2f, %.2f), nearest %s"
              % (label, len(complete), args.clusters, cells, worst[0], worst[1], worst[2], worst[3], worst[4],
                 worst[5]))
        if worst[0] > args.limit:
            problems.append("%s: %s lies %.2f um from the nearest complete cluster, over %.1f um"
                            % (label, worst[1], worst[0], args.limit))

    # kinds by stage
    planned = {}
    masters = {}
    for cluster, cells in plan.items():
        for kind, master in cells.values():
            key = (APB + " " + kind) if cluster == APB else kind
            planned[key] = planned.get(key, 0) + 1
            masters[key] = master
    labels = [label for label, _ in stages]
    print("spares: %-10s %-22s %8s" % ("kind", "master", "planned") + "".join(" %8s" % stage for stage in labels))
    for key in planned:
        print("spares: %-10s %-22s %8d" % (key, masters[key], planned[key])
              + "".join(" %8d" % table[stage].get(key, 0) for stage in labels))
    print("spares: %-10s %-22s %8d" % ("total", "", sum(planned.values()))
          + "".join(" %8d" % sum(table[stage].values()) for stage in labels))

    # clusters on the last layout
    label, _, centres, worst = results[-1]
    for cluster in plan:
        present = [len(spares.intersection(plan[cluster])) for _, spares, _, _ in results]
        where = "incomplete"
        if cluster in centres:
            where = "centre (%.2f, %.2f), spread %.2f um" % centres[cluster]
        print("spares: cluster %-4s %s, cells %s of %d" % (cluster, where, "/".join(str(n) for n in present),
                                                            len(plan[cluster])))

    for problem in problems[:40]:
        print("spares: MISS " + problem)
    if len(problems) > 40:
        print("spares: MISS and %d more" % (len(problems) - 40))
    summary = "%d stages, largest distance %.2f um on %s against %.1f um" % (len(stages), worst[0], label, args.limit)
    if problems:
        print("CHECK FAIL spares: %d problems, %s; first: %s" % (len(problems), summary, problems[0]))
        return 1
    print("CHECK PASS spares: every planned spare at every stage, %s" % summary)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError, KeyError, ValueError, IndexError) as error:
        print("spares: could not run: %s: %s" % (type(error).__name__, error))
        print("CHECK FAIL spares: could not run")
        sys.exit(2)
