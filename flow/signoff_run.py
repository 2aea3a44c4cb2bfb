#!/usr/bin/env python3
"""Whether a sign-off run folder holds a run on this layout, judged by the checksum of the DEF it read."""

import argparse
import hashlib
import json
import os
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def of_layout(run, layout_def):
    """None if the run read this DEF, else the reason why not."""
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        return f"no sign-off run in {run}"
    try:
        with open(report) as stream:
            inputs = json.load(stream).get("inputs", {})
    except (OSError, ValueError) as error:
        return f"{report} is unreadable: {error}"
    if checksum(layout_def) not in inputs.values():
        return f"sign-off run {run} read another layout than {layout_def}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run")
    parser.add_argument("layout_def")
    parser.add_argument("--with", dest="needed", nargs="*", default=[], help="files the run must hold")
    args = parser.parse_args()
    reason = of_layout(args.run, args.layout_def)
    missing = [name for name in args.needed if not os.path.isfile(os.path.join(args.run, name))]
    if reason is None and missing:
        reason = f"sign-off run {args.run} holds no {', '.join(missing)}"
    if reason:
        print(reason)
        return 1
    print(f"sign-off run {args.run} read {args.layout_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
