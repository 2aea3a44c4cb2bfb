#!/usr/bin/env python3
"""The constraints view against the constraints that sign-off reads: every mode's files and all that they source."""

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")
BESIDE = re.compile(r"^\[file join \$constraints_dir (\S+?)\]$")


class ViewError(Exception):
    pass


def checksum(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def modes(config):
    with open(config, "rb") as stream:
        entries = tomllib.load(stream).get("mode", [])
    files = [path for entry in entries for path in entry.get("sdc", [])]
    if not files:
        raise ViewError(f"{config} names no mode constraints")
    return files


def sourced(files):
    """Every file that the mode files read, in the project and outside it, by a walk of their source lines."""
    inside, outside = [], []
    waiting = list(files)
    while waiting:
        path = waiting.pop(0)
        if path in inside:
            continue
        if not os.path.isfile(path):
            raise ViewError(f"{path} does not exist")
        inside.append(path)
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                found = SOURCE.match(line)
                if not found:
                    continue
                target = found.group(1)
                beside = BESIDE.match(target)
                if beside:
                    waiting.append(os.path.join(os.path.dirname(path), beside.group(1)))
                elif os.path.isabs(target) and not re.search(r"[$\[]", target):
                    if target not in outside:
                        outside.append(target)
                else:
                    raise ViewError(f"{path}:{number}: a source line that this check cannot follow: {line.strip()}")
    return inside, outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration, whose modes name their constraints")
    parser.add_argument("--view", help="folder of the constraints view")
    parser.add_argument("--signoff", help="a sign-off run folder, whose report names the checksums of the mode files")
    parser.add_argument("--list", action="store_true", help="print the project's files that the modes read, and stop")
    args = parser.parse_args()
    try:
        files = modes(args.config)
        inside, outside = sourced(files)
    except (OSError, ValueError, ViewError) as error:
        print(f"check_sdc_view: FAIL: {error}")
        return 1
    if args.list:
        print(" ".join(inside))
        return 0
    if not args.view:
        print("check_sdc_view: FAIL: no view folder given")
        return 1

    problems = []
    for path in inside:
        copy = os.path.join(args.view, os.path.basename(path))
        if not os.path.isfile(copy):
            problems.append(f"{copy} is missing")
        elif checksum(copy) != checksum(path):
            problems.append(f"{copy} differs from {path}")
    expected = {os.path.basename(path) for path in inside}
    extra = sorted(set(os.listdir(args.view)) - expected) if os.path.isdir(args.view) else []
    if extra:
        problems.append(f"the view holds files that no mode reads: {', '.join(extra)}")
    for path in outside:
        if not os.path.isfile(path):
            problems.append(f"{path}, which the constraints source from outside the project, does not exist")

    if args.signoff:
        report = os.path.join(args.signoff, "report.json")
        try:
            with open(report) as stream:
                read = json.load(stream).get("inputs", {})
        except (OSError, ValueError) as error:
            problems.append(f"no sign-off report to compare with: {error}")
            read = None
        if read is not None:
            for path in files:
                copy = os.path.join(args.view, os.path.basename(path))
                if path not in read:
                    problems.append(f"sign-off run {args.signoff} did not read {path}")
                elif os.path.isfile(copy) and checksum(copy) != read[path]:
                    problems.append(f"{copy} differs from the {path} that sign-off run {args.signoff} read")

    print(f"check_sdc_view: {len(files)} modes read {len(inside)} files of the project ({', '.join(inside)}) "
          f"and {len(outside)} outside it ({', '.join(outside)})")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"check_sdc_view: FAIL: {len(problems)} problems in {args.view}")
        return 1
    print(f"check_sdc_view: PASS, {args.view} holds exactly these files, byte for byte")
    return 0


if __name__ == "__main__":
    sys.exit(main())
