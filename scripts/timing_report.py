#!/usr/bin/env python3
"""Clock results of a nextpnr-ecp5 run."""

import argparse
import json
import re
import sys
from pathlib import Path

# Targets in MHz. Every clock of the design must appear in the report.
TARGETS = {
    "clk_bunch": 40.0,
    "clk_core": 80.0,
    "clk_link": 120.0,
    "clk_eth": 125.0,
    "clk_eth_tx90": 125.0,
    "clk_eth_rx": 125.0,
}
TARGETS.update({f"clk_node[{n}]": 80.0 for n in range(8)})

# Nets nextpnr may report instead of the top-level clock names
ALIASES = {
    "rgmii_rxc": "clk_eth_rx",
}
ALIASES.update({f"node_clk[{n}]": f"clk_node[{n}]" for n in range(8)})


def canonical(name):
    name = re.sub(r"^\$glbnet\$", "", name)
    return ALIASES.get(name, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="JSON report of nextpnr (--report)")
    parser.add_argument("log", type=Path, help="log of the same nextpnr run")
    args = parser.parse_args()

    errors = []
    for path in (args.report, args.log):
        if not path.is_file():
            print(f"timing_report: FAIL missing file {path}")
            return 1
    report = json.loads(args.report.read_text())
    log = args.log.read_text()

    # Read setup results
    if "fmax" not in report or not report["fmax"]:
        print("timing_report: FAIL the report has no fmax section")
        return 1
    achieved = {}
    for name, entry in report["fmax"].items():
        if "achieved" not in entry or "constraint" not in entry:
            errors.append(f"unparsed fmax entry for {name}")
            continue
        achieved[canonical(name)] = (entry["achieved"], entry["constraint"])

    # Note clocks that only reach I/O registers
    no_paths = {canonical(name) for name in re.findall(r"Clock '([^']+)' has no interior paths", log)}

    print(f"timing_report: {'clock':16} {'target':>8} {'achieved':>9}")
    for name in sorted(set(TARGETS) | set(achieved)):
        target = TARGETS.get(name)
        if name not in achieved and name in no_paths:
            print(f"timing_report: {name:16} {target:8.2f} {'-':>9} no interior paths")
            continue
        if name not in achieved:
            errors.append(f"clock {name} is missing from the report")
            continue
        fmax, constraint = achieved[name]
        if target is None:
            errors.append(f"clock {name} is not a clock of the design")
            target = constraint
        if constraint + 0.05 < target:
            errors.append(f"clock {name} was constrained at {constraint:.2f} MHz, below {target:g} MHz")
        verdict = "met" if fmax >= target else "FAILED"
        print(f"timing_report: {name:16} {target:8.2f} {fmax:9.2f} {verdict}")
        if fmax < target:
            errors.append(f"clock {name} reaches {fmax:.2f} MHz, below {target:g} MHz")

    # Read hold results. nextpnr prints hold lines only when it finds a violation,
    # so the final timing section is required to prove that the analysis ran.
    if "Max frequency for clock" not in log:
        errors.append("the log has no final timing section")
    holds = [line for line in log.splitlines() if "Hold/min time violation" in line]
    for line in holds:
        errors.append(f"hold: {line.strip()}")
    print(f"timing_report: hold violations {len(holds)}")

    for error in errors:
        print(f"timing_report: {error}")
    if errors:
        print(f"timing_report: FAIL, {len(errors)} error(s)")
        return 1
    print("timing_report: every clock met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
