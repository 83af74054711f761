#!/usr/bin/env python3
"""Check the routed accept and BCR input window against its bounds."""

import argparse
import sys

from tsv_rows import read_rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="window table written by constraints/route_crossings.py")
    parser.add_argument("bounds", help="constraints/input_window.tsv")
    args = parser.parse_args()

    bounds = {}
    for pad, clock, low, high in read_rows("check_input_window", args.bounds, 4, "bounds"):
        try:
            bounds[pad] = (clock, float(low), float(high))
        except ValueError:
            sys.exit(f"check_input_window: FAIL unparsed bound of {pad} in {args.bounds}")
    rows = []
    for pad, register, clock, *figures in read_rows("check_input_window", args.routed, 9, "routed table"):
        try:
            rows.append((pad, register, clock, *map(float, figures)))
        except ValueError:
            sys.exit(f"check_input_window: FAIL unparsed figure of {pad} in {args.routed}")
    print(f"check_input_window: {len(rows)} routed rows from {args.routed}, {len(bounds)} bounds from {args.bounds}")

    passed = failed = 0

    # Every bounded pad must reach a register
    for pad in sorted(set(bounds) - {row[0] for row in rows}):
        print(f"check_input_window: FAIL {pad} reaches no register in the routed table")
        failed += 1

    # Check the earliest and latest figure of every register
    for pad, register, clock, data_min, data_max, clock_min, clock_max, early, late in rows:
        label = (f"{pad} -> {register} ({clock}): data {data_min:.2f} to {data_max:.2f} ns, "
                 f"clock {clock_min:.2f} to {clock_max:.2f} ns, window figure {early:.2f} to {late:.2f} ns")
        if pad not in bounds:
            print(f"check_input_window: FAIL {label}, {pad} has no bound")
            failed += 1
            continue
        bound_clock, low, high = bounds[pad]
        if clock != bound_clock:
            print(f"check_input_window: FAIL {label}, sampled in {clock} instead of {bound_clock}")
            failed += 1
        elif early < low or late > high:
            print(f"check_input_window: FAIL {label}, outside {low:g} to {high:g} ns")
            failed += 1
        else:
            print(f"check_input_window: {label}, within {low:g} to {high:g} ns")
            passed += 1

    if passed + failed == 0:
        print("check_input_window: FAIL no bounded pad found")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
