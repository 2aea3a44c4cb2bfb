#!/usr/bin/env python3
import argparse
import re
import sys


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def expand(declaration, names):
    match = re.match(r"\[(\d+):(\d+)\]", declaration.strip()) if declaration else None
    bits = []
    for name in names:
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(name)
    return bits


def parse(text):
    text = strip_comments(text)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        sys.exit(f"expected one module, found {len(modules)}: {' '.join(modules)}")
    body = text[text.index("module"):]
    ports = []
    aliases = []
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "reg")):
            if statement.startswith("endmodule") and len(statement) > 9:
                statement = statement[9:].strip()
            else:
                continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.*)", statement, re.S)
            direction, width, names = match.groups()
            for bit in expand(width and width.replace(" ", ""), [n.strip() for n in names.split(",") if n.strip()]):
                ports.append((bit, direction))
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"statement not understood: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            if net.strip():
                pins[pin] = net_name(net)
        instances.append((master, net_name(name), pins))
    return modules[0], ports, aliases, instances


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as file:
        module, ports, aliases, instances = parse(file.read())

    # an assign joins two names of one net; the port's name is kept where there is one
    port_names = {name for name, _ in ports}
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in aliases:
        if re.match(r"\d+'[bh]", right):
            sys.exit(f"constant assign to {left}: tie cells expected")
        a, b = find(left), find(right)
        if a != b:
            if b in port_names and a not in port_names:
                a, b = b, a
            parent[b] = a

    with open(args.out, "w") as file:
        file.write(f"set patch_module {module}\n")
        file.write("set patch_ports {\n")
        for name, direction in ports:
            file.write(f"  {{{tcl_word(name)} {direction}}}\n")
        file.write("}\n")
        file.write("set patch_insts {\n")
        for master, name, pins in instances:
            connections = " ".join(f"{pin} {tcl_word(find(net))}" for pin, net in sorted(pins.items()))
            file.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        file.write("}\n")
    print(f"patch {module}: {len(ports)} port bits, {len(instances)} cells")


if __name__ == "__main__":
    main()
