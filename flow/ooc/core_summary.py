#!/usr/bin/env python3
"""Fmax per clock and cell use of one out-of-context run, failing on a missed or unknown target."""

import json
import sys

TARGETS = {
    "proc_clk": 150.0,
    "clk": 167.0,
    "tx_clk[0]": 167.0,
    "tx_clk[1]": 167.0,
    "rx_clk[0]": 167.0,
    "rx_clk[1]": 167.0,
    "pos_clk": 267.0,
    "eth_rx_clk": 167.0,
}
CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


def main(report_path, unit):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"{unit}: cannot read {report_path}: {error}", file=sys.stderr)
        return 1
    fmax = report.get("fmax")
    utilization = report.get("utilization")
    if not fmax or utilization is None:
        print(f"{unit}: report has no fmax or utilization section", file=sys.stderr)
        return 1
    status = 0
    for clock, values in sorted(fmax.items()):
        target = TARGETS.get(clock)
        if target is None:
            print(f"{unit}: clock {clock} has no target", file=sys.stderr)
            status = 1
            continue
        achieved = values["achieved"]
        verdict = "met" if achieved >= target else "MISSED"
        if achieved < target:
            status = 1
        print(f"{unit} {clock}: {achieved:.1f} MHz against {target:.0f} MHz, {verdict}")
    use = ", ".join(f"{name} {utilization[name]['used']}" for name in CELLS if name in utilization)
    print(f"{unit} cells: {use}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
