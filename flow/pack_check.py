#!/usr/bin/env python3
"""Packed cell use of the whole design against the area budget of Resources and area, from nextpnr's log."""

import argparse
import re
import sys

# budgets of Resources and area
LIMITS = {"TRELLIS_COMB": 60000, "DP16KD": 190, "MULT18X18D": 156}


def packed(text):
    """Cell counts of the device utilisation that nextpnr prints after packing, or None without one."""
    start = text.find("Device utilisation:")
    if start < 0:
        return None
    counts = {}
    for line in text[start:].splitlines()[1:]:
        match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%\s*$", line)
        if not match:
            break
        counts[match.group(1)] = int(match.group(2))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of nextpnr-ecp5 --pack-only")
    parser.add_argument("--comb-limit", type=int, default=LIMITS["TRELLIS_COMB"],
                        help="TRELLIS_COMB budget (default that of Resources and area)")
    args = parser.parse_args()
    limits = dict(LIMITS, TRELLIS_COMB=args.comb_limit)

    try:
        with open(args.log) as handle:
            counts = packed(handle.read())
    except OSError as error:
        print(f"pack_check: cannot read {args.log}: {error}", file=sys.stderr)
        return 1
    if counts is None:
        print(f"pack_check: no device utilisation in {args.log}", file=sys.stderr)
        return 1

    failed = False
    for cell, limit in limits.items():
        if cell not in counts:
            print(f"pack_check: {cell} missing from the device utilisation", file=sys.stderr)
            failed = True
            continue
        verdict = "within" if counts[cell] <= limit else "OVER"
        failed |= counts[cell] > limit
        print(f"{cell:14s} {counts[cell]:7d}  budget {limit:7d}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
