#!/usr/bin/env python3
"""Check every clock crossing in a nextpnr report against the listed crossings and their bounds."""

import argparse
import json
import re
import sys


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"check_crossings: FAIL unparsed table line '{line.strip()}'")
            source, target, method, bound = fields
            rows.append((source, target, method, None if bound == "none" else float(bound)))
    return rows


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def clock_name(text):
    match = re.fullmatch(r"(?:posedge|negedge) (\S+)|(<async>)", text.strip())
    if not match:
        sys.exit(f"check_crossings: FAIL unparsed clock '{text}'")
    return match.group(1) or match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("table")
    args = parser.parse_args()

    rows = read_table(args.table)
    with open(args.report) as handle:
        report = json.load(handle)
    if "critical_paths" not in report:
        sys.exit("check_crossings: FAIL no critical_paths section in the report")

    failures = checked = unchecked = 0
    for path in report["critical_paths"]:
        source, target = clock_name(path["from"]), clock_name(path["to"])
        if source == target:
            continue
        delay = sum(step["delay"] for step in path["path"])
        endpoint = f'{path["path"][-1]["to"]["cell"]}.{path["path"][-1]["to"]["port"]}'
        row = next((r for r in rows if matches(source, r[0]) and matches(target, r[1])),
                   None)
        if row is None:
            print(f"check_crossings: FAIL {source} -> {target} {delay:.2f} ns is not a listed crossing ({endpoint})")
            failures += 1
        elif row[3] is None:
            print(f"check_crossings: {source} -> {target} {delay:.2f} ns, {row[2]}, not bounded here")
            unchecked += 1
        elif delay > row[3]:
            print(f"check_crossings: FAIL {source} -> {target} {delay:.2f} ns over its bound {row[3]} ns ({endpoint})")
            failures += 1
        else:
            print(f"check_crossings: {source} -> {target} {delay:.2f} ns within {row[3]} ns")
            checked += 1
    if checked == 0:
        print("check_crossings: FAIL no crossing found in the report")
        failures += 1
    print(f"{checked} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
