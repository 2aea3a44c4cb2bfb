#!/usr/bin/env python3
"""Parasitics of the block against its netlist view and its routed DEF, name by name."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist  # noqa: E402


def fail(text):
    print(f"check_spef: FAIL: {text}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    """Nets (port bits and every connected bit) and instances with their masters."""
    try:
        top = netlist.top_module(netlist.read(path), "vaf")
    except (OSError, netlist.NetlistError) as error:
        fail(f"{path}: {error}")
    nets = set()
    for port in top.ports:
        nets.update(netlist.port_bits(top, port))
    instances = {}
    for master, name, connections in top.instances:
        instances[name] = master
        for bits in connections.values():
            nets.update(bit for bit in bits if not bit.startswith("#"))
    for target, source in top.assigns:
        nets.update(bit for bit in (target, source) if not bit.startswith("#"))
    return nets, instances


def read_def(path):
    """Routed signal nets and every instance of the layout."""
    routed, components = set(), set()
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    components.add(plain(statement[1]))
                elif "USE" not in statement or statement[statement.index("USE") + 1] not in ("POWER", "GROUND"):
                    if any(word in ("ROUTED", "FIXED", "COVER") for word in statement):
                        routed.add(plain(statement[1]))
            statement = []
    if not components:
        fail(f"{path} holds no components")
    return routed, components


def read_spef(path):
    """The name map, the nets with parasitics and the instances with their cells, as named in the file."""
    names, nets, instances = {}, set(), {}
    section = None
    with open(path) as stream:
        header = stream.readline()
        if not header.startswith("*SPEF"):
            fail(f"{path} is no SPEF file")
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                nets.add(line.split()[1])
                continue
            if section == "map":
                words = line.split()
                if not words:
                    continue
                if not words[0].startswith("*") or not words[0][1:].isdigit():
                    section = None
                    continue
                names[words[0]] = plain(words[1])
            elif section == "net" and line.startswith("*I "):
                words = line.split()
                instance = words[1].rsplit(":", 1)[0]
                cell = words[words.index("*D") + 1] if "*D" in words else None
                instances[instance] = cell
            elif line.startswith("*END"):
                section = None

    def resolve(name):
        if name.startswith("*"):
            if name not in names:
                fail(f"{path}: {name} is not in the name map")
            return names[name]
        return plain(name)

    return names, {resolve(net) for net in nets}, {resolve(instance): cell for instance, cell in instances.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    nets, instances = read_netlist(args.netlist)
    routed, components = read_def(args.def_file)
    failed = 0
    for path in args.spef:
        names, spef_nets, spef_instances = read_spef(path)
        problems = []
        known = nets | set(instances) | components
        strays = sorted(name for name in names.values() if name not in known)
        if strays:
            problems.append(f"{len(strays)} names of the name map are neither a net of the netlist view nor an instance "
                            f"of the layout, such as {', '.join(strays[:5])}")
        unknown_nets = sorted(spef_nets - nets)
        if unknown_nets:
            problems.append(f"{len(unknown_nets)} nets with parasitics are not in the netlist view, such as "
                            f"{', '.join(unknown_nets[:5])}")
        unknown_instances = sorted(name for name in spef_instances if name not in instances)
        if unknown_instances:
            problems.append(f"{len(unknown_instances)} connected instances are not in the netlist view, such as "
                            f"{', '.join(unknown_instances[:5])}")
        recast = sorted(name for name, cell in spef_instances.items()
                        if name in instances and cell is not None and cell != instances[name])
        if recast:
            problems.append(f"{len(recast)} instances have another cell than in the netlist view, such as {recast[0]} "
                            f"({spef_instances[recast[0]]} against {instances[recast[0]]})")
        unextracted = sorted(routed - spef_nets)
        if unextracted:
            problems.append(f"{len(unextracted)} routed signal nets of the layout have no parasitics, such as "
                            f"{', '.join(unextracted[:5])}")
        unlisted = sorted(routed - nets)
        if unlisted:
            problems.append(f"{len(unlisted)} routed signal nets of the layout are not in the netlist view, such as "
                            f"{', '.join(unlisted[:5])}")
        print(f"check_spef: {path}: {len(names)} names, {len(spef_nets)} nets with parasitics, "
              f"{len(spef_instances)} connected instances; the layout routes {len(routed)} signal nets")
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)
    if failed:
        fail(f"{failed} of {len(args.spef)} files differ from {args.netlist} or {args.def_file}")
    print(f"check_spef: PASS, every name agrees with {args.netlist} and every routed net has parasitics")


if __name__ == "__main__":
    main()
