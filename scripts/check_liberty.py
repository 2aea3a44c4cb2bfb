#!/usr/bin/env python3
"""A timing model of the block against the open timer's timing of its ports on the signed-off layout.

The timer's session (flow/port_timing.tcl) first times sign-off's port paths under sign-off's own conditions,
which must give sign-off's slacks, and then each port under the model's conditions: no input driver or
uncertainty, each port delay zero against one clock, the mode's derates on the inputs' setup and hold (the
model writer puts them into those arcs) and none on the outputs (its clock-to-output arcs carry none). Each
edge of the data is compared, setup and hold at zero clock and data slew, clock-to-output at zero clock slew
and the constraints' output load.
"""

import argparse
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)

# how far the model may lie from the timer's figure, in ps: a model may be pessimistic by the spread that the
# router's timer puts between early and late wires and pin loads (sign-off's timer has none; 18.3 ps on setup
# at SS in views-04), and optimistic only by the linear interpolation of its tables and the block's own wire to
# an output pin, which the model's table leaves out (port buffers therefore stay beside their pins). The model
# writer's session is given the late slews that held inputs set in sign-off's timer (the held step of
# flow/port_timing.tcl), without which the shift model at SS was 3.7 ps optimistic on apb_ready
OPTIMISTIC_PS = 2.0
PESSIMISTIC_PS = 30.0
# the session against sign-off's own slacks, which are printed to 1 fs
TIE_PS = 0.5


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if len(word) > 1 and word[0] == word[-1] == '"' else word


def parse_liberty(text):
    stream = [word for word in TOKEN.findall(text) if not word.startswith("/*") and word != "\\\n"]
    position = 0
    stack = [Group("file", [])]
    while position < len(stream):
        word = stream[position]
        if word == "}":
            if len(stack) < 2:
                raise LibertyError("a '}' closes no group")
            stack.pop()
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else None
        if following == ":":
            end = position + 2
            while end < len(stream) and stream[end] != ";":
                if stream[end] in "{}":
                    raise LibertyError(f"attribute {word} has no ';'")
                end += 1
            stack[-1].attributes[word] = unquote(" ".join(stream[position + 2:end]))
            position = end + 1
        elif following == "(":
            end = position + 2
            while end < len(stream) and stream[end] != ")":
                end += 1
            arguments = [unquote(item) for item in stream[position + 2:end] if item != ","]
            after = stream[end + 1] if end + 1 < len(stream) else None
            if after == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                position = end + 2 if after == ";" else end + 1
        else:
            raise LibertyError(f"unexpected '{word}' at token {position}")
    if len(stack) != 1:
        raise LibertyError("a group is not closed")
    libraries = stack[0].children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(texts):
    return [float(value) for text in texts for value in text.replace(",", " ").split()]


def interpolate(index, values, point):
    if len(index) != len(values):
        raise LibertyError(f"{len(values)} values for an index of {len(index)}")
    if len(index) == 1:
        return values[0]
    at = 0
    while at < len(index) - 2 and point > index[at + 1]:
        at += 1
    low, high = index[at], index[at + 1]
    return values[at] + (point - low) / (high - low) * (values[at + 1] - values[at])


def table_value(group, templates, given):
    """A table's value at the named variables."""
    template = templates.get(group.name(), {})
    variables = [template[key] for key in ("variable_1", "variable_2") if key in template]
    indices = []
    for n in (1, 2):
        if f"index_{n}" in group.attributes:
            indices.append(numbers(group.attributes[f"index_{n}"][0]))
        elif f"index_{n}" in template:
            indices.append(template[f"index_{n}"])
    rows = group.attributes.get("values")
    if not rows:
        raise LibertyError(f"a {group.kind} table has no values")
    rows = [numbers([row]) for row in rows[0]]
    if not indices:
        return rows[0][0]
    points = []
    for variable in variables[:len(indices)]:
        if variable not in given:
            raise LibertyError(f"a {group.kind} table has the variable {variable}, which the check does not set")
        points.append(given[variable])
    if len(indices) == 1:
        return interpolate(indices[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], points[0])
    column = [interpolate(indices[1], row, points[1]) for row in rows]
    return interpolate(indices[0], column, points[0])


def read_model(path, loads):
    """Pins of the one cell with their direction, and its arcs {(kind, pin, clock): ps}."""
    with open(path) as stream:
        text = stream.read()
    if not text.startswith("/*"):
        raise LibertyError(f"{path} does not begin with a comment that names its generator")
    library = parse_liberty(text)
    if library.attributes.get("time_unit", "").strip('"') != "1ps":
        raise LibertyError(f"{path} is not in ps")
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            entry = {key: value for key, value in group.attributes.items() if key.startswith("variable_")}
            for n in (1, 2):
                if f"index_{n}" in group.attributes:
                    entry[f"index_{n}"] = numbers(group.attributes[f"index_{n}"][0])
            templates[group.name()] = entry
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path} holds {len(cells)} cells")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.name()] = group
        elif group.kind == "bus":
            for member in group.children("pin"):
                pins[member.name()] = member
    directions, arcs, clocks = {}, {}, {}
    for name, pin in pins.items():
        directions[name] = pin.attributes.get("direction")
        if pin.attributes.get("clock") == "true":
            clocks[name] = set()
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            tables = {group.kind: group for group in timing.groups}
            given = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                     "total_output_net_capacitance": loads.get(name, 0.0)}
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        value = table_value(tables[f"{edge}_constraint"], templates, given)
                        arcs[(kind.split("_")[0], edge, name, related)] = value
            elif kind == "rising_edge":
                early = "sdf_cond" in timing.attributes
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        value = table_value(tables[f"cell_{edge}"], templates, given)
                        arcs[("early" if early else "late", edge, name, related)] = value
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                clocks.setdefault(name, set()).add(kind)
            elif kind == "combinational":
                arcs[("through", "", related, name)] = 0.0
            elif kind not in ("min_pulse_width", "minimum_period"):
                raise LibertyError(f"pin {name} has a {kind} arc, which the check does not read")
    return directions, arcs, clocks


def read_session(path):
    rows = []
    with open(path) as stream:
        for line in stream:
            rows.append(line.rstrip("\n").split("\t"))
    if not rows:
        raise LibertyError(f"{path} is empty")
    return rows


def read_loads(path):
    """The output loads that the session's constraints set, in fF."""
    loads = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"set_load\s+(?:-pin_load\s+)?([-\d.eE+]+)\s+\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", line)
            if found:
                for port in (found.group(2) or found.group(3)).split():
                    loads[port] = float(found.group(1))
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty")
    parser.add_argument("--model", required=True, help="the session's timing under the model's conditions")
    parser.add_argument("--signoff", required=True, help="the session's slacks at sign-off's port endpoints")
    parser.add_argument("--signoff-paths", required=True, help="sign-off's sta.tsv of the same mode and corner")
    args = parser.parse_args()
    problems = []

    # the session reads the layout as sign-off did
    reference = {}
    try:
        with open(args.signoff_paths) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack":
                    key = (fields[1], fields[5])
                    reference[key] = min(reference.get(key, float("inf")), 1000.0 * float(fields[4]))
        session = read_session(args.signoff)
        model_rows = read_session(args.model)
        loads = read_loads(args.model + ".sdc")
        directions, arcs, clock_arcs = read_model(args.liberty, loads)
    except (OSError, ValueError, IndexError, KeyError, LibertyError) as error:
        print(f"check_liberty: FAIL: {error}")
        sys.exit(1)
    tie, unread, strange, untimed_ends = [], [], [], []
    for row in session:
        if row[0] != "signoff" or len(row) != 4:
            unread.append(row)
            continue
        _, side, endpoint, value = row
        expected = reference.get((side, endpoint))
        if expected is None:
            strange.append(f"{endpoint} ({side})")
        elif value in ("NA", "missing"):
            untimed_ends.append(f"{endpoint} ({side}, sign-off {expected:.3f} ps)")
        else:
            tie.append((abs(float(value) - expected), endpoint, side, float(value), expected))
    if unread:
        problems.append(f"{len(unread)} unread lines of {args.signoff}, such as {unread[0]}")
    if strange:
        problems.append(f"{len(strange)} endpoints are not among sign-off's, such as {', '.join(strange[:3])}")
    if untimed_ends:
        problems.append(f"the session has no slack at {len(untimed_ends)} of sign-off's port path endpoints, such as "
                        f"{', '.join(untimed_ends[:3])}")
    tie.sort(reverse=True)
    if not tie:
        problems.append("no endpoint of sign-off's port paths was timed")
    elif tie[0][0] > TIE_PS:
        off = [entry for entry in tie if entry[0] > TIE_PS]
        problems.append(f"{len(off)} of sign-off's port path slacks differ by over {TIE_PS} ps in the session, such as "
                        f"{off[0][1]} ({off[0][2]}) {off[0][3]:.3f} against {off[0][4]:.3f}")

    # ports and arcs of the session under the model's conditions
    ports, timed, clocks = {}, {}, {}
    for row in model_rows:
        kind = row[0]
        if kind == "period" and len(row) == 3:
            continue
        if kind == "clock" and len(row) == 3:
            clocks[row[1]] = row[2]
            ports[row[2]] = "input"
        elif kind in ("input", "output") and len(row) == 7:
            _, port, clock = row[:3]
            ports[port] = kind
            names = ("setup", "hold") if kind == "input" else ("late", "early")
            for (name, edge), value in zip([(name, edge) for name in names for edge in ("rise", "fall")], row[3:]):
                if value != "NA":
                    timed[(name, edge, port, clock)] = float(value)
        elif kind == "through" and len(row) == 3:
            timed[("through", "", row[1], row[2])] = 0.0
        else:
            problems.append(f"unread line of {args.model}: {row}")
    if not ports:
        problems.append(f"{args.model} times no port")

    missing_ports = sorted(set(ports) - set(directions))
    if missing_ports:
        problems.append(f"{len(missing_ports)} ports of the layout are missing in the model, such as {', '.join(missing_ports[:5])}")
    strays = sorted(set(directions) - set(ports))
    if strays:
        problems.append(f"{len(strays)} pins of the model are no port of the layout, such as {', '.join(strays[:5])}")
    turned = sorted(port for port in set(ports) & set(directions) if directions[port] != ports[port])
    if turned:
        problems.append(f"{len(turned)} pins have another direction than the port, such as {turned[0]}")
    for clock, port in sorted(clocks.items()):
        if clock_arcs.get(port) != {"min_clock_tree_path", "max_clock_tree_path"}:
            problems.append(f"clock pin {port} of {clock} lacks its clock tree latency (min and max_clock_tree_path)")

    missing_arcs = sorted(set(timed) - set(arcs))
    if missing_arcs:
        problems.append(f"{len(missing_arcs)} arcs that the layout times are missing, such as "
                        + ", ".join(" ".join(key) for key in missing_arcs[:5]))
    untimed = sorted(set(arcs) - set(timed))
    if untimed:
        problems.append(f"{len(untimed)} arcs of the model have no path in the layout, such as "
                        + ", ".join(" ".join(key) for key in untimed[:5]))

    # pessimism of each arc and edge: a larger setup, hold or late time, or a smaller early time, than the layout's
    worst = {}
    outside = []
    for key in sorted(set(timed) & set(arcs)):
        kind = key[0]
        if kind == "through":
            continue
        pessimism = arcs[key] - timed[key] if kind != "early" else timed[key] - arcs[key]
        low, high = worst.get(kind, (pessimism, pessimism))
        worst[kind] = (min(low, pessimism), max(high, pessimism))
        if pessimism < -OPTIMISTIC_PS or pessimism > PESSIMISTIC_PS:
            outside.append((pessimism, key))
    if outside:
        outside.sort()
        shown = outside[:3] + outside[-2:] if len(outside) > 5 else outside
        problems.append(f"{len(outside)} arcs lie outside {OPTIMISTIC_PS} ps optimistic to {PESSIMISTIC_PS} ps pessimistic, "
                        "such as " + ", ".join(f"{' '.join(key)} {value:+.2f} ps" for value, key in shown))

    spread = ", ".join(f"{kind} {low:+.2f} to {high:+.2f}" for kind, (low, high) in sorted(worst.items()))
    print(f"check_liberty: {args.liberty}: {len(ports)} ports, {len(arcs)} arcs, pessimism in ps: {spread}; "
          f"{len(tie)} sign-off port slacks within {tie[0][0] if tie else float('nan'):.3f} ps")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"check_liberty: FAIL: {len(problems)} problems in {args.liberty}")
        sys.exit(1)
    print(f"check_liberty: PASS, {args.liberty}")


if __name__ == "__main__":
    main()
