#!/usr/bin/env python3
"""Faulty copies of the hand-off views, each of which its own check must reject."""

import argparse
import os
import re
import shutil
import sys


class CaseError(Exception):
    pass


def read(path):
    with open(path) as stream:
        return stream.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        raise CaseError(f"{what}: the pattern is not found")
    return changed


def lef_pin_moved(source, target):
    # apb_addr[0] one M4 track (0.144 um) north
    def moved(found):
        x0, y0, x1, y1 = (float(value) for value in found.group(2, 3, 4, 5))
        return f"{found.group(1)}{x0:g} {y0 + 0.144:.3f} {x1:g} {y1 + 0.144:.3f} ;"
    text = replace_once(read(source), r"(PIN apb_addr\[0\].*?RECT )(\S+) (\S+) (\S+) (\S+) ;", moved, "lef_pin_moved")
    write(target, text)


def lef_supply_layer_missing(source, target):
    text = replace_once(read(source), r"(PIN VDD.*?)      LAYER M9 ;\n(        RECT [^\n]*\n)+", r"\1", "lef_supply_layer_missing")
    write(target, text)


def lef_opening_closed(source, target):
    text = replace_once(read(source), r"(    LAYER M5 ;\n)(      RECT [^\n]*\n)+", r"\1      RECT 0 0 217.836 130.68 ;\n",
                        "lef_opening_closed")
    write(target, text)


def lef_pad_moved(source, target):
    # VDD's M9 straps cut away under the VDD bump pad north-east of the die centre (50 um pitch,
    # 16 um pad), as if the pad had left its straps
    text = read(source)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not size:
        raise CaseError("lef_pad_moved: no SIZE")
    pad_x0, pad_y0 = float(size.group(1)) / 2 + 25.0 - 8.0, float(size.group(2)) / 2 + 25.0 - 8.0
    pad_x1, pad_y1 = pad_x0 + 16.0, pad_y0 + 16.0
    cuts = []

    def cut(found):
        x0, y0, x1, y1 = (float(value) for value in found.group(2, 3, 4, 5))
        if x1 <= pad_x0 or x0 >= pad_x1 or y1 <= pad_y0 or y0 >= pad_y1:
            return found.group(0)
        cuts.append(found.group(0))
        kept = [(x0, y0, x1, min(y1, pad_y0)), (x0, max(y0, pad_y1), x1, y1)]
        return "".join(f"{found.group(1)}RECT {left:g} {bottom:.3f} {right:g} {top:.3f} ;\n"
                       for left, bottom, right, top in kept if top > bottom)

    def straps(found):
        return found.group(1) + re.sub(r"( +)RECT (\S+) (\S+) (\S+) (\S+) ;\n", cut, found.group(2))

    text = replace_once(text, r"(PIN VDD.*?      LAYER M9 ;\n)((?:        RECT [^\n]*\n)+)", straps, "lef_pad_moved")
    if not cuts:
        raise CaseError("lef_pad_moved: no VDD strap on M9 under the pad")
    write(target, text)


def lib_arc_changed(source, target):
    # the first setup value of idx_valid 40 ps smaller, an optimistic model
    def lowered(found):
        return f"{found.group(1)}{float(found.group(2)) - 40.0:g}"
    text = replace_once(read(source), r'(pin\("idx_valid"\).*?timing_type : setup_rising;.*?values\(")([-\d.]+)', lowered,
                        "lib_arc_changed")
    write(target, text)


def lib_arc_missing(source, target):
    text = replace_once(read(source), r'(pin\("idx_valid"\).*?related_pin : )"clk"(;\s*timing_type : setup_rising)',
                        r'\1"pclk"\2', "lib_arc_missing")
    write(target, text)


def spef_net_renamed(source, target):
    text = read(source)
    found = re.search(r"^\*D_NET (\*\d+) ", text, re.M)
    if not found:
        raise CaseError("spef_net_renamed: no D_NET")
    text = replace_once(text, r"(?m)^(%s )(\S+)$" % re.escape(found.group(1)), r"\1\2_renamed", "spef_net_renamed")
    write(target, text)


def spef_net_dropped(source, target):
    text = replace_once(read(source), r"\n\*D_NET .*?\*END\n", "\n", "spef_net_dropped")
    write(target, text)


def sdc_changed(source, target):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    with open(os.path.join(target, "ports.sdc"), "a") as stream:
        stream.write("set_load 12 [all_outputs]\n")


def ir_worst_changed(source, target):
    text = replace_once(read(source), r"(VDD all instances: worst )([\d.]+)%",
                        lambda found: f"{found.group(1)}{float(found.group(2)) - 0.1:.3f}%", "ir_worst_changed")
    write(target, text)
    for net in ("VDD", "VSS"):
        shutil.copy(os.path.join(os.path.dirname(source), f"{net}_drop.png"), os.path.dirname(target))


def netlist_gate_changed(source, target):
    # one two-input AND of the logic becomes an OR
    text = replace_once(read(source), r"\bAND2x2_ASAP7_75t_L\b", "OR2x2_ASAP7_75t_L", "netlist_gate_changed")
    write(target, text)


CASES = {function.__name__: function for function in (
    lef_pin_moved, lef_supply_layer_missing, lef_opening_closed, lef_pad_moved, lib_arc_changed, lib_arc_missing,
    spef_net_renamed, spef_net_dropped, sdc_changed, ir_worst_changed, netlist_gate_changed)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    try:
        CASES[args.case](args.source, args.target)
    except (OSError, CaseError) as error:
        print(f"view cases: {error}")
        return 1
    print(f"view cases: {args.case} in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
