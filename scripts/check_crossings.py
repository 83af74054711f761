#!/usr/bin/env python3
"""Check every routed clock crossing against its listed method and bound."""

import argparse
import json
import re
import sys
from pathlib import Path

from tsv_rows import read_rows

ROOT = Path(__file__).resolve().parent.parent
CLOCK_FILES = [ROOT / "constraints" / "merger.lpf", ROOT / "constraints" / "route_clocks.lpf"]
ALIGNMENT = ("alignment buffer write", "alignment buffer")

# Bounds of these methods are the least figure allowed, and each needs at least one routed row
LOWER_BOUNDS = ("same-edge hold",)
REQUIRED = ("crossing mark", "half-cycle sampler", "same-edge hold")
FALLING_EDGE = ("half-cycle sampler",)


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def canonical(text):
    match = re.fullmatch(r"(?:posedge|negedge) (\S+)|(<async>)", text.strip())
    if not match:
        sys.exit(f"check_crossings: FAIL unparsed clock '{text}' in the report")
    name = re.sub(r"^\$glbnet\$", "", match.group(1) or match.group(2))
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    if name == "rgmii_rxc":
        return "clk_eth_rx"
    node = re.fullmatch(r"node_clk\[(\d)\]", name)
    return f"clk_node[{node.group(1)}]" if node else name


def clock_periods(paths):
    periods = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            sys.exit(f"check_crossings: FAIL cannot read clock constraints {path}: {error.strerror}")
        for name, value, unit in re.findall(r'^\s*FREQUENCY\s+NET\s+"([^"]+)"\s+([\d.]+)\s*(MHZ|KHZ)\s*;', text,
                                             re.M | re.I):
            period = (1e3 if unit.upper() == "MHZ" else 1e6) / float(value)
            if name in periods and abs(periods[name] - period) > 1e-6:
                sys.exit(f"check_crossings: FAIL {name} has two frequencies in {', '.join(map(str, paths))}")
            periods[name] = period
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="table written by constraints/route_crossings.py")
    parser.add_argument("bounds", help="constraints/crossings.tsv")
    parser.add_argument("--report", help="nextpnr JSON report of the same run, to compare its worst paths")
    parser.add_argument("--lpf", action="append",
                        help="LPF with the FREQUENCY NET of every clock, repeated for more files "
                             "(default constraints/merger.lpf and constraints/route_clocks.lpf)")
    args = parser.parse_args()

    bounds = []
    for source, target, method, bound in read_rows("check_crossings", args.bounds, 4, "bounds"):
        try:
            bounds.append((source, target, method, None if bound == "none" else float(bound)))
        except ValueError:
            sys.exit(f"check_crossings: FAIL unparsed bound '{bound}' in {args.bounds}")
    routed = []
    for source, target, method, delay, count, start, end in read_rows("check_crossings", args.routed, 7, "routed table"):
        try:
            routed.append((source, target, method, float(delay), int(count), start, end))
        except ValueError:
            sys.exit(f"check_crossings: FAIL unparsed delay '{delay}' in {args.routed}")
    print(f"check_crossings: {len(routed)} routed rows from {args.routed}, {len(bounds)} bounds from {args.bounds}")

    passed = failed = 0

    # Check each Gray pointer bound against the smaller period of its two clocks
    lpf_files = args.lpf or CLOCK_FILES
    periods = clock_periods(lpf_files)
    for source, target, method, bound in bounds:
        if method != "Gray pointer":
            continue
        sides = [[period for clock, period in periods.items() if matches(clock, pattern)] for pattern in (source, target)]
        label = f"{source} -> {target} Gray pointer bound {bound} ns"
        if not sides[0] or not sides[1]:
            missing = source if not sides[0] else target
            print(f"check_crossings: FAIL {label}, no frequency of {missing} in {', '.join(map(str, lpf_files))}")
            failed += 1
        elif bound is None or bound > min(sides[0] + sides[1]) + 0.005:
            print(f"check_crossings: FAIL {label} exceeds the smaller clock period, {min(sides[0] + sides[1]):.2f} ns")
            failed += 1
        else:
            print(f"check_crossings: {label} within the smaller clock period, {min(sides[0] + sides[1]):.2f} ns")

    # Check each crossing against the bound of its pair and method
    for source, target, method, delay, count, start, end in routed:
        row = next((b for b in bounds if matches(source, b[0]) and matches(target, b[1]) and b[2] == method), None)
        label = f"{source} -> {target} {method} {delay:.2f} ns ({count} endpoints)"
        if row is None:
            print(f"check_crossings: FAIL {label} is not a listed crossing, worst from {start} to {end}")
            failed += 1
        elif row[3] is None:
            print(f"check_crossings: {label}, not bounded here")
        elif method in LOWER_BOUNDS and delay < row[3]:
            print(f"check_crossings: FAIL {label} below its bound {row[3]} ns, from {start} to {end}")
            failed += 1
        elif method in LOWER_BOUNDS:
            print(f"check_crossings: {label} above {row[3]} ns, from {start} to {end}")
            passed += 1
        elif delay > row[3]:
            print(f"check_crossings: FAIL {label} over its bound {row[3]} ns, from {start} to {end}")
            failed += 1
        else:
            print(f"check_crossings: {label} within {row[3]} ns")
            passed += 1

    # Find a routed row for every crossing mark, half-cycle and same-edge bound
    for source, target, method, bound in bounds:
        if method in REQUIRED and not any(r[0] == source and r[1] == target and r[2] == method for r in routed):
            print(f"check_crossings: FAIL {source} -> {target} {method} has no routed row")
            failed += 1

    # Show the alignment buffer of every node, write side and read side
    nodes = sorted({re.sub(r"^clk_node\[(\d)\]$", r"\1", r[0]) for r in routed if r[2] in ALIGNMENT})
    for node in nodes:
        sides = {}
        for source, target, method, delay, *rest in routed:
            if source == f"clk_node[{node}]" and method in ALIGNMENT:
                sides[method] = delay
        write_side = sides.get(ALIGNMENT[0])
        read_side = sides.get(ALIGNMENT[1])
        limit = next((b[3] for b in bounds if b[2] == ALIGNMENT[1] and matches(f"clk_node[{node}]", b[0])), None)
        if write_side is None or read_side is None or limit is None:
            print(f"check_crossings: FAIL alignment buffer of node {node} lacks its write side, read side or bound")
            failed += 1
            continue
        print(f"check_crossings: alignment buffer node {node}: write side {write_side:.2f} ns, "
              f"read side {read_side:.2f} ns, read-side bound {limit:.2f} ns, margin {limit - read_side:.2f} ns")
    if len(nodes) != 8:
        print(f"check_crossings: FAIL alignment buffers of {len(nodes)} nodes found, expected 8")
        failed += 1

    # Compare with the worst path of each clock pair in the nextpnr report
    if args.report:
        try:
            with open(args.report) as handle:
                report = json.load(handle)
        except (OSError, json.JSONDecodeError) as error:
            sys.exit(f"check_crossings: FAIL cannot read the report {args.report}: {error}")
        if "critical_paths" not in report:
            sys.exit("check_crossings: FAIL no critical_paths section in the report")
        compared = 0
        for path in report["critical_paths"]:
            source, target = canonical(path["from"]), canonical(path["to"])
            if source == target:
                continue
            reported = sum(step["delay"] for step in path["path"])
            # Compare a path to a falling edge with the half-cycle rows alone
            falling = path["to"].strip().startswith("negedge")
            ours = [r[3] for r in routed
                    if r[0] == source and r[1] == target and r[2] not in ALIGNMENT and r[2] not in LOWER_BOUNDS
                    and (r[2] in FALLING_EDGE) == falling]
            if not ours or max(ours) + 0.01 < reported:
                found = f"{max(ours):.2f} ns" if ours else "nothing"
                edge = " (falling edge)" if falling else ""
                print(f"check_crossings: FAIL {source} -> {target}{edge}: nextpnr reports {reported:.2f} ns, "
                      f"the routed table {found}")
                failed += 1
            else:
                compared += 1
        print(f"check_crossings: {compared} clock pairs of the report agree with the routed table")

    if passed == 0:
        print("check_crossings: FAIL no bounded crossing found")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
