#!/usr/bin/env python3
"""The drop maps' worst figures, as the drawing script printed them, against the IR figures of the sign-off report."""

import argparse
import json
import os
import re
import sys

PRINTED = re.compile(r"^(VDD|VSS) all instances: worst ([\d.]+)% \(([\d.]+) mV\)")
REPORTED = re.compile(r"^([\d.]+) %.*?, ([\d.]+) mV")
PNG = b"\x89PNG\r\n\x1a\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of scripts/ir_clock_macro.py --maps")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run whose voltages were drawn")
    args = parser.parse_args()
    problems = []

    printed = {}
    with open(args.log) as stream:
        for line in stream:
            found = PRINTED.match(line)
            if found:
                printed[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    folder = os.path.dirname(args.log)
    for net in ("VDD", "VSS"):
        if net not in printed:
            problems.append(f"{args.log} prints no worst drop of {net}")
        picture = os.path.join(folder, f"{net}_drop.png")
        if not os.path.isfile(picture):
            problems.append(f"no map {picture}")
        else:
            with open(picture, "rb") as stream:
                if stream.read(8) != PNG:
                    problems.append(f"{picture} is no PNG picture")

    try:
        with open(args.report) as stream:
            check = json.load(stream)["checks"]["ir"]
        items = {item["name"]: item for item in check["items"]}
        figures = {name: entry["value"] for name, entry in check["figures"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"check_ir_maps: FAIL: no IR check in {args.report}: {error}")
        return 1

    # the script prints to 0.001 % and 0.01 mV, the report's items to 0.0001 % and 0.1 mV
    for net, (percent, millivolts) in sorted(printed.items()):
        item = items.get(f"drop/{net}")
        found = REPORTED.match(item["text"]) if item else None
        if found is None:
            problems.append(f"the report has no readable item drop/{net}")
            continue
        reported = float(found.group(1)), float(found.group(2))
        if abs(percent - reported[0]) > 0.0006 or abs(millivolts - reported[1]) > 0.055:
            problems.append(f"{net}: the map's worst is {percent:.3f} % ({millivolts:.2f} mV), the report's "
                            f"{reported[0]:.4f} % ({reported[1]:.1f} mV)")
    if len(printed) == 2:
        worst = max(printed.values())
        if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
            problems.append("the report has no ir_drop_pct or ir_drop_mv figure")
        elif abs(worst[0] - figures["ir_drop_pct"]) > 0.0006 or abs(worst[1] - figures["ir_drop_mv"]) > 0.006:
            problems.append(f"the maps' worst {worst[0]:.3f} % ({worst[1]:.2f} mV) is not the report's figure "
                            f"{figures['ir_drop_pct']:.4f} % ({figures['ir_drop_mv']:.3f} mV)")

    print("check_ir_maps: " + ", ".join(f"{net} worst {value[0]:.3f} % ({value[1]:.2f} mV)" for net, value in sorted(printed.items()))
          + f"; report {figures.get('ir_drop_pct', float('nan')):.4f} % ({figures.get('ir_drop_mv', float('nan')):.3f} mV)")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"check_ir_maps: FAIL: {len(problems)} problems")
        return 1
    print(f"check_ir_maps: PASS, the maps' worst drops are sign-off's figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
