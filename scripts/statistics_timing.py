#!/usr/bin/env python3
"""Runs tests/statistics_timing_tb.sv on the statistics modules and prints its CHECK line."""
import argparse
import os
import shlex
import sys

import cell_models
import netlist
import simulation

SOURCES = ["rtl/vaf_clock_gate.sv", "rtl/vaf_statistics.sv", "rtl/vaf_statistics_access.sv"]


def fail(reason):
    print("CHECK FAIL statistics timing: %s" % reason)
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", default="tests/statistics_timing_tb.sv")
    parser.add_argument("--replace", nargs="*", default=[], help="ORIGINAL=COPY pairs of sources to swap")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    swaps = dict(pair.split("=", 1) for pair in args.replace)
    unknown = set(swaps) - set(SOURCES)
    if unknown:
        return fail("no source %s to replace" % ", ".join(sorted(unknown)))
    sources = [swaps.get(source, source) for source in SOURCES]

    # the clock gate's kit cell runs on the kit's model
    try:
        cells = set()
        for source in sources:
            with open(source) as handle:
                cells.update(match.group(0) for match in cell_models.KIT_CELL.finditer(handle.read()))
        models = cell_models.kit_models()
        directions = {name: dict(ports) for name, ports in netlist.cell_ports(models).items()}
        wrappers = os.path.join(args.out, "cells.v")
        cell_models.write_wrappers(wrappers, sorted(cells), directions)
    except (OSError, KeyError, ValueError, netlist.NetlistError) as error:
        return fail(str(error))

    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        for path in [wrappers] + models + sources + [args.bench]:
            handle.write(os.path.abspath(path) + "\n")

    log = os.path.join(args.out, "simulation.log")
    command = shlex.split(args.simulator) + ["-f", files]
    try:
        status = simulation.run(command, log, args.timeout)
    except simulation.SimulationError as error:
        return fail(str(error))

    summary = None
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("FAIL "):
                print(line)
            if line.startswith("CHECK "):
                summary = line
    if summary is None:
        return fail("the bench printed no CHECK line (simulator status %s)" % status)
    print(summary)
    return 0 if summary.startswith("CHECK PASS") and status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
