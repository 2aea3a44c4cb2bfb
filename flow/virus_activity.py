#!/usr/bin/env python3
"""SAIF of the power-virus run on a netlist, over the power window of the sign-off configuration."""

import argparse
import json
import os
import re
import shlex
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

import cell_models  # noqa: E402
import netlist  # noqa: E402
import simulation  # noqa: E402

SCOPE = "vaf_tb.dut"
NET_LINE = re.compile(r"^(\(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(.*)$")


def fail(text):
    print(f"virus activity: FAIL: {text}")
    sys.exit(1)


def window(config):
    """Start and end of the power window, each a time in ns, a figure name or None."""
    with open(config, "rb") as stream:
        power = tomllib.load(stream).get("power", {})
    return power.get("from_ns"), power.get("to_ns")


def run(simulator, files, out, name, from_ps, timeout):
    saif = os.path.join(out, f"{name}.saif")
    log = os.path.join(out, f"{name}.log")
    command = [word.format(saif=saif, scope=SCOPE, from_ps=from_ps) for word in shlex.split(simulator)]
    command += ["vaf_tb", "-f", files, "+test=virus"]
    try:
        status = simulation.run(command, log, timeout)
    except simulation.SimulationError as error:
        fail(f"{name}: {error}")
    with open(log) as stream:
        text = stream.read()
    if status != 0 or "BENCH PASS" not in text:
        fail(f"{name}: the virus run did not pass (exit {status}), see {log}")
    if not os.path.isfile(saif):
        fail(f"{name}: the simulator wrote no {saif}")
    figures = {found[0]: float(found[1]) for found in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    return saif, figures


def read_saif(path):
    with open(path) as stream:
        return stream.read().splitlines()


def subtract(early, late, duration_ps):
    """Counts of the early file less those of the late one, which starts where the window ends."""
    if len(early) != len(late):
        fail("the two activity files differ in structure")
    lines = []
    for first, second in zip(early, late):
        head = NET_LINE.match(first)
        if head is None:
            if first.startswith("(DURATION"):
                lines.append(f"(DURATION {duration_ps})")
            elif first.startswith("(PROGRAM_NAME"):
                lines.append('(PROGRAM_NAME "flow/virus_activity.py")')
            elif first != second:
                fail(f"the two activity files differ at {first!r}")
            else:
                lines.append(first)
            continue
        tail = NET_LINE.match(second)
        if tail is None or tail.group(1) != head.group(1):
            fail(f"the two activity files differ at {first!r}")
        counts = [int(head.group(n)) - int(tail.group(n)) for n in range(2, 6)]
        if min(counts) < 0:
            fail(f"negative activity for {head.group(1)[1:]}")
        lines.append("%s (T0 %d) (T1 %d) (TX %d) (TC %d)%s" % (head.group(1), *counts, head.group(6)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] window")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--simulator", required=True,
                        help="command that runs a file list, with {saif}, {scope} and {from_ps} for the activity")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if not args.simulator.strip():
        fail("no simulator command for activity files is given")

    os.makedirs(args.out, exist_ok=True)
    try:
        top = netlist.top_module(netlist.read(args.netlist), "vaf")
        models = cell_models.kit_models()
        directions = {name: dict(ports) for name, ports in netlist.cell_ports(models + args.macros).items()}
        used = sorted({master for master, _, _ in top.instances})
        cell_models.write_wrappers(os.path.join(args.out, "cells.v"), used, directions)
    except (netlist.NetlistError, OSError) as error:
        fail(str(error))
    with open("design.json") as stream:
        bench = json.load(stream)["bench"]
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as stream:
        for path in [os.path.join(args.out, "cells.v")] + models + args.macros + [args.netlist] + bench["files"]:
            stream.write(os.path.abspath(path) + "\n")

    # the window's ends are times or figures that the virus run prints, so a whole run comes first
    start, end = window(args.config)
    whole, figures = run(args.simulator, files, args.out, "whole", 0, args.timeout)
    if start is None and end is None:
        os.replace(whole, os.path.join(args.out, "virus.saif"))
        print(f"virus activity: whole run, {args.out}/virus.saif")
        return 0
    ends = []
    for value, default in ((start, 0.0), (end, None)):
        if isinstance(value, str):
            if value not in figures:
                fail(f"the virus run prints no figure {value}")
            value = figures[value]
        ends.append(default if value is None else float(value))
    if ends[1] is None:
        fail("a window with a start and no end is not supported")
    from_ps, to_ps = (int(round(value * 1000)) for value in ends)
    if to_ps <= from_ps:
        fail(f"the window from {ends[0]} ns to {ends[1]} ns is empty")

    # the simulator counts from a time to the end of the run, so the window is the count from its
    # start less the count from its end; both runs must print the same figures to be comparable
    early, early_figures = run(args.simulator, files, args.out, "from_start", from_ps, args.timeout)
    late, late_figures = run(args.simulator, files, args.out, "from_end", to_ps, args.timeout)
    if early_figures != figures or late_figures != figures:
        fail("the virus runs printed different figures, so they are not the same run")
    lines = subtract(read_saif(early), read_saif(late), to_ps - from_ps)
    with open(os.path.join(args.out, "virus.saif"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for path in (whole, early, late):
        os.remove(path)
    print(f"virus activity: {ends[0]:.3f} to {ends[1]:.3f} ns, {args.out}/virus.saif")
    return 0


if __name__ == "__main__":
    sys.exit(main())
