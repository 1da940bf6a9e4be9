#!/usr/bin/env python3
"""Achieved frequency of every clock, hold, the routed crossing check and the bitstream of each seed, in one table.

The first three seeds after the committed one are counted, and any further seeds are shown but not counted. Passes
when the committed seed and at least one counted seed meet every clock and hold, pass the routed crossing check and
have a bitstream, and fails with fewer than three counted seeds. A run whose log lacks the final timing report, a clock that the table does not know,
a clock constrained below its frequency in Clocks and resets, a known clock missing from a run, a crossing check
without its closing line and a missing bitstream all count as misses.
"""

import argparse
import re
import sys
from pathlib import Path

# clock nets of the routed design and their frequencies (MHz), as in Clocks and resets
TARGETS = {
    "proc_clk": 112.5,
    "rx_clk[0]": 125.0,
    "rx_clk[1]": 125.0,
    "tx_clk[0]": 125.0,
    "tx_clk[1]": 125.0,
    "pos_link_clk": 200.0,
    "rgmii_rxc": 125.0,
    "eth_tx_clk": 125.0,
    "osc_global": 25.0,
}
ROUNDING = 0.05
COUNTED = 3

FREQUENCY = re.compile(r"(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz "
                       r"\((PASS|FAIL) at ([0-9.]+) MHz\)")
CROSSING = re.compile(r"Info: Max delay (.+?)\s+->\s+(.+?)\s*: ([0-9.]+) ns")
HOLD = re.compile(r"Hold/min time violation")
CROSSING_PASSED = "crossing_check: routed check passed"


def clock_name(net):
    name = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return name.split(".")[-1] if name.split(".")[-1] in TARGETS else name


def read_run(folder):
    log = Path(folder) / "pnr.log"
    run = {"name": Path(folder).name, "clocks": {}, "hold": 0, "crossings": {}, "problems": [],
           "crossing_check": "-", "bitstream": "-"}
    read_products(Path(folder), run)
    try:
        text = log.read_text()
    except OSError as error:
        run["problems"].append(f"no log ({error.strerror})")
        return run
    # the last report of each clock is the one after routing
    routed = text.rfind("Routing")
    if routed < 0:
        run["problems"].append("log has no routing report")
        return run
    for match in FREQUENCY.finditer(text, routed):
        run["clocks"][clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)))
    for match in CROSSING.finditer(text, routed):
        run["crossings"][(clock_name(match.group(1)), clock_name(match.group(2)))] = float(match.group(3))
    run["hold"] = len(HOLD.findall(text, routed))
    if not run["clocks"]:
        run["problems"].append("log has no frequency report after routing")
    for name, (achieved, constraint) in run["clocks"].items():
        target = TARGETS.get(name)
        if target is None:
            run["problems"].append(f"unknown clock {name}")
        elif constraint < target - ROUNDING:
            run["problems"].append(f"{name} constrained at {constraint} MHz, below {target}")
        elif achieved < target:
            run["problems"].append(f"{name} {achieved:.1f} MHz, below {target}")
    for name in TARGETS:
        if name not in run["clocks"]:
            run["problems"].append(f"no report for {name}")
    if run["hold"]:
        run["problems"].append(f"{run['hold']} hold violation lines")
    return run


def read_products(folder, run):
    try:
        lines = (folder / "crossing.txt").read_text().splitlines()
    except OSError:
        lines = None
    if lines is None:
        run["problems"].append("no routed crossing check")
    elif lines and lines[-1] == CROSSING_PASSED:
        run["crossing_check"] = "passed"
    else:
        run["crossing_check"] = "FAILED"
        run["problems"].append("routed crossing check failed")
    try:
        digest = (folder / "line_assembler.sha256").read_text().split()[0]
    except (OSError, IndexError):
        digest = None
    if digest and re.fullmatch(r"[0-9a-f]{64}", digest):
        run["bitstream"] = digest[:8]
    else:
        run["problems"].append("no bitstream")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--committed", required=True, help="run folder of the committed seed")
    parser.add_argument("--table", help="also write the table to this file")
    parser.add_argument("others", nargs="*", help="run folders of the other seeds, the counted ones first")
    arguments = parser.parse_args()

    runs = [read_run(arguments.committed)] + [read_run(folder) for folder in arguments.others]
    lines = [f"{'clock':<16}{'target':>8}" + "".join(f"{run['name']:>10}" for run in runs)]
    for name, target in TARGETS.items():
        row = f"{name:<16}{target:>8.1f}"
        for run in runs:
            value = run["clocks"].get(name)
            row += f"{value[0]:>9.1f}{'' if value[0] >= target else '*'}" if value else f"{'-':>10}"
        lines.append(row)
    lines.append(f"{'hold lines':<24}" + "".join(f"{run['hold']:>10}" for run in runs))
    lines.append(f"{'crossing check':<24}" + "".join(f"{run['crossing_check']:>10}" for run in runs))
    lines.append(f"{'bitstream SHA-256':<24}" + "".join(f"{run['bitstream']:>10}" for run in runs))
    lines.append(f"{'result':<24}" + "".join(f"{'met' if not run['problems'] else 'MISSED':>10}" for run in runs))
    lines.append(f"{'counted':<24}" + "".join(f"{'yes' if index <= COUNTED else 'shown':>10}"
                                              for index in range(len(runs))))
    crossings = sorted({key for run in runs for key in run["crossings"]})
    if crossings:
        lines.append("")
        lines.append("routed delay of each clock crossing, ns")
        for source, destination in crossings:
            row = f"{source + ' -> ' + destination:<48}"
            for run in runs:
                value = run["crossings"].get((source, destination))
                row += f"{value:>10.2f}" if value is not None else f"{'-':>10}"
            lines.append(row)
    for run in runs:
        for problem in run["problems"]:
            lines.append(f"{run['name']}: {problem}")

    counted = runs[1:1 + COUNTED]
    met = [run["name"] for run in counted if not run["problems"]]
    passed = not runs[0]["problems"] and len(counted) == COUNTED and bool(met)
    if len(counted) < COUNTED:
        lines.append(f"release bar: missed, {len(counted)} counted seeds given where {COUNTED} are needed")
    elif passed:
        lines.append(f"release bar: met by {runs[0]['name']} (committed) and {', '.join(met)}")
    else:
        lines.append(f"release bar: missed, the committed seed and at least one of "
                     f"{', '.join(run['name'] for run in counted)} must meet it")
    table = "\n".join(lines)
    print(table)
    if arguments.table:
        Path(arguments.table).write_text(table + "\n")

    if passed:
        return 0
    print(f"timing_table: the committed seed and at least one of the {COUNTED} counted seeds must meet every clock "
          "and hold, pass the routed crossing check and have a bitstream", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
