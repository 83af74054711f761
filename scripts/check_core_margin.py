#!/usr/bin/env python3
"""Compare clk_core of every routed seed with the specification's margin target of 95 MHz."""

import argparse
import json
import sys
from pathlib import Path

from timing_report import canonical

# clk_core runs at 80 MHz; the specification asks for at least 95 MHz on every seed, because a
# full device placed again can take back part of the margin of any one layout
CLOCK = "clk_core"
BAR_MHZ = 95.0


def core_fmax(report_path):
    """Return clk_core's achieved frequency from a nextpnr JSON report, or an error text."""
    if not report_path.is_file():
        return None, f"no report {report_path}"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        return None, f"unreadable report {report_path}: {error}"
    fmax = report.get("fmax")
    if not isinstance(fmax, dict) or not fmax:
        return None, f"the report {report_path} has no fmax section"
    for name, entry in fmax.items():
        if canonical(name) != CLOCK:
            continue
        if not isinstance(entry, dict) or not isinstance(entry.get("achieved"), (int, float)):
            return None, f"unparsed {CLOCK} entry in {report_path}"
        return float(entry["achieved"]), None
    return None, f"{CLOCK} is missing from {report_path}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="folder holding seedN/report.json")
    parser.add_argument("seeds", nargs="+", help="seed numbers")
    args = parser.parse_args()

    failures = 0
    for seed in args.seeds:
        achieved, error = core_fmax(args.build / f"seed{seed}" / "report.json")
        if error:
            print(f"check_core_margin: FAIL seed {seed}: {error}")
            failures += 1
        elif achieved < BAR_MHZ:
            print(f"check_core_margin: FAIL seed {seed}: {CLOCK} {achieved:.2f} MHz, below {BAR_MHZ:g} MHz")
            failures += 1
        else:
            print(f"check_core_margin: seed {seed}: {CLOCK} {achieved:.2f} MHz, at least {BAR_MHZ:g} MHz")
    if failures:
        print(f"check_core_margin: FAIL, {failures} of {len(args.seeds)} seeds")
        return 1
    print(f"check_core_margin: {CLOCK} at least {BAR_MHZ:g} MHz on all {len(args.seeds)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
