#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import netlist
import simulation

CHAINS = 16
PATH_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_(R|L|SL)$")


def trace_chains(top, directions):
    # driver of every bit, from cell outputs, input ports and plain assigns
    driver = {}
    for port in top.ports:
        if top.directions[port][0] == "input":
            for bit in netlist.port_bits(top, port):
                driver[bit] = ("port", bit, None)
    for master, name, connections in top.instances:
        pins = directions.get(master)
        if pins is None:
            raise netlist.NetlistError("no model for cell %s (instance %s)" % (master, name))
        for pin, bits in connections.items():
            if pins.get(pin) == "output":
                for bit in bits:
                    if bit in driver:
                        raise netlist.NetlistError("net %s has two drivers" % bit)
                    driver[bit] = ("cell", name, (master, pin, connections))
    alias = dict(top.assigns)

    chains = []
    for chain in range(CHAINS):
        net = "scan_out[%d]" % chain
        flops = []
        inversions = 0
        seen = set()
        while True:
            while net in alias:
                net = alias[net]
            if net in seen:
                raise netlist.NetlistError("chain %d loops at net %s" % (chain, net))
            seen.add(net)
            if net not in driver:
                raise netlist.NetlistError("chain %d: net %s has no driver" % (chain, net))
            kind, name, detail = driver[net]
            if kind == "port":
                if name != "scan_in[%d]" % chain:
                    raise netlist.NetlistError("chain %d starts at port %s" % (chain, name))
                break
            master, pin, connections = detail
            if SCAN_FLOP.match(master) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = connections["SI"][0]
            elif PATH_CELLS.match(master) and pin == "Y":
                if master.startswith(("INV", "CKINV")):
                    inversions += 1
                net = connections["A"][0]
            else:
                raise netlist.NetlistError("chain %d passes through %s (%s, pin %s)" % (chain, name, master, pin))
        flops.reverse()
        chains.append({"length": len(flops), "inverts": inversions % 2, "flops": flops})
    return chains


def write_include(path, chains):
    with open(path, "w") as handle:
        handle.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n"
                     % (CHAINS, ", ".join(str(c["length"]) for c in chains)))
        handle.write("localparam bit CHAIN_INVERTS [%d] = '{%s};\n"
                     % (CHAINS, ", ".join("1'b%d" % c["inverts"] for c in chains)))


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--name", default="scan_shift")
    parser.add_argument("--balance-pct", type=float, default=5.0,
                        help="largest spread of the clk chains' lengths, in percent of the shortest")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        modules = netlist.read(args.netlist)
        top = netlist.top_module(modules, "vaf")
        models = cell_models.kit_models()
        directions = {name: dict(ports) for name, ports in netlist.cell_ports(models + args.macros).items()}
        used = sorted({master for master, _, _ in top.instances})
        wrappers = cell_models.write_wrappers(os.path.join(args.out, "cells.v"), used, directions)
        directions.update(wrappers)
        chains = trace_chains(top, directions)
    except (netlist.NetlistError, OSError, KeyError, IndexError) as error:
        print("scan shift: %s" % error)
        print("CHECK %s_failing_chains N/A 0 FAIL" % args.name)
        return 2

    for number, chain in enumerate(chains):
        print("chain %2d: %5d flops, %s polarity" % (number, chain["length"],
                                                     "inverted" if chain["inverts"] else "same"))

    # a register left off the chains, or on two of them, is not shifted as counted
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    registers = {name for master, name, _ in top.instances
                 if cell_models.STORAGE.match(master)}
    # spare flops stay off the chains, their scan-in is tied low
    spares = {name for name in registers - set(on_chains) if name.startswith("spare_")}
    left_out = sorted(registers - set(on_chains) - spares)
    repeated = len(on_chains) - len(set(on_chains))
    print("chains hold %d of %d registers, %d spare flops off the chains left out"
          % (len(set(on_chains)), len(registers) - len(spares), len(spares)))
    if left_out or repeated:
        print("scan shift: %d registers on no chain (such as %s), %d on two"
              % (len(left_out), ", ".join(left_out[:3]), repeated))
        print("CHECK %s_failing_chains N/A 0 FAIL" % args.name)
        return 1

    include = os.path.join(args.out, "scan_chains.svh")
    write_include(include, chains)
    files = os.path.join(args.out, "files.f")
    with open(files, "w") as handle:
        handle.write("+incdir+%s\n" % os.path.abspath(args.out))
        for path in [os.path.join(args.out, "cells.v")] + models + args.macros + [args.netlist, args.bench]:
            handle.write(os.path.abspath(path) + "\n")

    log = os.path.join(args.out, "simulation.log")
    command = shlex.split(args.simulator) + ["-f", files]
    try:
        status = simulation.run(command, log, args.timeout)
    except simulation.SimulationError as error:
        print("scan shift: %s" % error)
        print("CHECK %s_failing_chains N/A 0 FAIL" % args.name)
        return 2

    results = {}
    summary = None
    with open(log) as handle:
        for line in handle:
            found = re.match(r"chain (\d+) (clk|pclk) length (\d+) checked (\d+) mismatches (\d+) unknown (\d+) "
                             r"disturbed (\d+)", line.strip())
            if found:
                results[int(found.group(1))] = [found.group(2)] + [int(v) for v in found.groups()[2:]]
            if line.startswith("SCAN SHIFT"):
                summary = line.strip()
    failing = 0
    for number in range(CHAINS):
        if number not in results:
            print("scan shift: chain %d has no result in %s" % (number, log))
            failing += 1
            continue
        clock, length, checked, mismatches, unknown, disturbed = results[number]
        if length != chains[number]["length"] or checked == 0 or mismatches or unknown or disturbed:
            print("scan shift: chain %d on %s: %d checked, %d wrong, %d unknown, %d changed while its clock "
                  "was stopped" % (number, clock, checked, mismatches, unknown, disturbed))
            failing += 1
    if status != 0 or summary is None:
        print("scan shift: simulation exit %d, %s (log %s)" % (status, summary or "no summary line", log))
        print("CHECK %s_failing_chains %s 0 FAIL" % (args.name, failing if summary else "N/A"))
        return 1
    verdict = "PASS" if failing == 0 else "FAIL"
    print("CHECK %s_failing_chains %d 0 %s" % (args.name, failing, verdict))

    # chains of one clock shift together, so the longest sets the test time
    clk_lengths = [results[number][1] for number in range(CHAINS) if results[number][0] == "clk"]
    if not clk_lengths:
        print("CHECK %s_clk_chain_spread_pct N/A %.1f FAIL" % (args.name, args.balance_pct))
        return 1
    spread = 100.0 * (max(clk_lengths) - min(clk_lengths)) / min(clk_lengths)
    balance = "PASS" if spread <= args.balance_pct else "FAIL"
    print("clk chains: %d, %d to %d flops, spread %.2f%%" % (len(clk_lengths), min(clk_lengths), max(clk_lengths), spread))
    print("CHECK %s_clk_chain_spread_pct %.2f %.1f %s" % (args.name, spread, args.balance_pct, balance))
    return 0 if verdict == "PASS" and balance == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
