#!/usr/bin/env python3
"""Check the routed register bus route of the input subsystem, hop by hop and node by node."""

import argparse
import json
import re
import sys

from tsv_rows import read_rows

NODES = range(8)

# nextpnr and the routed walk use the same delays, so they may differ only by rounding
REPORT_TOLERANCE = 0.05


def worst_eth_path(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"check_boundary_routes: FAIL cannot read the report {path}: {error}")
    if "critical_paths" not in report:
        sys.exit("check_boundary_routes: FAIL no critical_paths section in the report")
    clock = r"posedge (\$glbnet\$)?clk_eth"
    for entry in report["critical_paths"]:
        if re.fullmatch(clock, entry["from"]) and re.fullmatch(clock, entry["to"]):
            steps = entry["path"]
            return (sum(step["delay"] for step in steps), steps[0]["from"]["cell"], steps[-1]["to"]["cell"])
    sys.exit("check_boundary_routes: FAIL no clk_eth to clk_eth path in the report")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="table written by constraints/route_boundary.py")
    parser.add_argument("bounds", help="constraints/boundary_routes.tsv")
    parser.add_argument("--report", help="nextpnr JSON report of the same run, to compare its worst clk_eth path")
    args = parser.parse_args()

    bounds = {}
    for hop, bound in read_rows("check_boundary_routes", args.bounds, 2, "bounds"):
        try:
            bounds[hop] = float(bound)
        except ValueError:
            sys.exit(f"check_boundary_routes: FAIL unparsed bound of {hop} in {args.bounds}")
    table = {}
    for node, hop, *figures, start, end in read_rows("check_boundary_routes", args.routed, 7, "routed table"):
        try:
            key = (int(node), hop)
            delay, routing, endpoints = float(figures[0]), float(figures[1]), int(figures[2])
        except ValueError:
            sys.exit(f"check_boundary_routes: FAIL unparsed figure of node {node} {hop} in {args.routed}")
        if key in table:
            sys.exit(f"check_boundary_routes: FAIL node {node} {hop} appears twice in {args.routed}")
        table[key] = (delay, routing, endpoints, start, end)
    print(f"check_boundary_routes: {len(table)} routed rows from {args.routed}, {len(bounds)} hops from {args.bounds}")

    passed = failed = 0

    # Show every hop of every node against its bound
    print("check_boundary_routes: %-20s%s  bound (ns)" % ("hop", "".join(f"  node {n}" for n in NODES)))
    for hop, bound in bounds.items():
        figures = "".join("%8.2f" % table[(n, hop)][0] if (n, hop) in table else "%8s" % "-" for n in NODES)
        print(f"check_boundary_routes: {hop:20s}{figures}  {bound:g}")

    # Check every row, then the worst node of each hop
    for key in sorted(set(table) - {(n, hop) for n in NODES for hop in bounds}):
        print(f"check_boundary_routes: FAIL node {key[0]} {key[1]} is not an expected hop")
        failed += 1
    worst = None
    for hop, bound in bounds.items():
        hop_worst = None
        for n in NODES:
            if (n, hop) not in table:
                print(f"check_boundary_routes: FAIL node {n} {hop} is missing from the routed table")
                failed += 1
                continue
            delay, routing, endpoints, start, end = table[(n, hop)]
            label = f"node {n} {hop} {delay:.2f} ns ({routing:.2f} ns routed) from {start} to {end}"
            if endpoints < 1 or not 0.0 <= routing <= delay:
                print(f"check_boundary_routes: FAIL {label}, {endpoints} endpoints, not a timed path")
                failed += 1
            elif delay > bound:
                print(f"check_boundary_routes: FAIL {label}, over {bound:g} ns")
                failed += 1
            else:
                passed += 1
            if hop_worst is None or delay > hop_worst[0]:
                hop_worst = (delay, f"node {n} {delay:.2f} ns ({routing:.2f} ns routed) from {start} to {end}")
            if worst is None or delay > worst[0]:
                worst = (delay, n, hop, start, end)
        if hop_worst is not None:
            print(f"check_boundary_routes: {hop} worst {hop_worst[1]}")
    if worst is None:
        print("check_boundary_routes: FAIL no routed hop found")
        failed += 1
    else:
        print(f"check_boundary_routes: worst hop node {worst[1]} {worst[2]} {worst[0]:.2f} ns, bound {bounds[worst[2]]:g} ns")

    # The worst hop cannot be longer than nextpnr's worst clk_eth path, and equals it when that
    # path is the hop's own
    if args.report and worst is not None:
        reported, start, end = worst_eth_path(args.report)
        same = [row for row in table.values() if row[3] == start and row[4].rsplit(".", 1)[0] == end]
        if same and abs(same[0][0] - reported) > REPORT_TOLERANCE:
            print(f"check_boundary_routes: FAIL nextpnr times {start} to {end} at {reported:.2f} ns, "
                  f"the routed table at {same[0][0]:.2f} ns")
            failed += 1
        elif worst[0] > reported + REPORT_TOLERANCE:
            print(f"check_boundary_routes: FAIL worst hop {worst[0]:.2f} ns is longer than nextpnr's worst "
                  f"clk_eth path, {reported:.2f} ns from {start} to {end}")
            failed += 1
        else:
            print(f"check_boundary_routes: worst hop {worst[0]:.2f} ns within nextpnr's worst clk_eth path, "
                  f"{reported:.2f} ns from {start} to {end}{', the same path' if same else ''}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
