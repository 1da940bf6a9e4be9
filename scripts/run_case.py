#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import random
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DRAIN_NS = 30000
CLOCKS = ("osc", "beam_left", "beam_right", "pos", "rgmii")


class CaseError(Exception):
    pass


def case_path(name):
    if os.path.isdir(name):
        return os.path.abspath(name)
    path = os.path.join(ROOT, "tests", "cases", name)
    if not os.path.isdir(path):
        raise CaseError(f"case {name}: no folder {os.path.relpath(path, ROOT)}")
    return path


def read_info(path):
    info_path = os.path.join(path, "case.json")
    if not os.path.isfile(info_path):
        raise CaseError(f"{info_path}: missing")
    with open(info_path) as handle:
        return json.load(handle)


def count_slots(path):
    beam = os.path.join(path, "beam.txt")
    pos = os.path.join(path, "pos.txt")
    for name in (beam, pos, os.path.join(path, "regs.txt"), os.path.join(path, "events.txt")):
        if not os.path.isfile(name):
            raise CaseError(f"{name}: missing")
    size = os.path.getsize(beam)
    if size == 0 or size % 64:
        raise CaseError(f"{beam}: not a whole number of 16-word slot lines")
    with open(pos) as handle:
        pos_slots = sum(1 for text in handle if text.strip())
    return size // 64, pos_slots


def last_times(path):
    """Latest register write and latest event end, in ns."""
    latest = 0
    with open(os.path.join(path, "regs.txt")) as handle:
        for text in handle:
            fields = text.split()
            if fields and not fields[0].startswith("#"):
                latest = max(latest, int(fields[0]))
    with open(os.path.join(path, "events.txt")) as handle:
        for text in handle:
            fields = text.split()
            if fields and not fields[0].startswith("#"):
                # a clock stop and a soft reset last for their duration, the other events are moments
                duration = int(fields[-1]) if fields[1] in ("clock_stop", "soft_reset") else 0
                latest = max(latest, int(fields[0]) + duration)
    return latest


def clock_plan(name, info, starts=None):
    """Drift of every clock: offset and sinusoidal wander in ppm, wander period in us, phase, start.

    The plan follows from the case name, so a case always runs with the same clocks, and the two
    beamlet sides drift in opposite directions."""
    generator = random.Random(int(hashlib.sha256(name.encode()).hexdigest()[:16], 16))
    sign = generator.choice((-1, 1))
    plan = {}
    for clock in CLOCKS:
        if clock == "beam_left":
            offset, wander = sign * generator.uniform(40, 80), generator.uniform(5, 20)
        elif clock == "beam_right":
            offset, wander = -sign * generator.uniform(40, 80), generator.uniform(5, 20)
        elif clock == "pos":
            offset, wander = generator.uniform(-80, 80), generator.uniform(5, 20)
        elif clock == "osc":
            offset, wander = generator.uniform(-20, 20), generator.uniform(0, 5)
        else:
            offset, wander = generator.uniform(-50, 50), 0.0
        plan[clock] = [offset, wander, generator.uniform(50, 400), generator.uniform(0, 360),
                       generator.uniform(0, 20000)]
    for clock, values in info.get("clocks", {}).items():
        if clock not in plan or len(values) != 5:
            raise CaseError(f"case.json: bad clock entry {clock}")
        plan[clock] = [float(v) for v in values]
    for clock, start_ps in (starts or {}).items():
        if clock not in plan:
            raise CaseError(f"no clock {clock} to start later")
        plan[clock][4] = float(start_ps)
    return plan


def write_bench(case, run, name, info, end_ns=None, extra=(), starts=None):
    beam_slots, pos_slots = count_slots(case)
    if end_ns is None:
        stimulus = max(beam_slots * 20 * (1 + 2e-4), pos_slots * 100 * (1 + 2e-4))
        end_ns = int(info.get("end_ns", max(stimulus, last_times(case)) + DRAIN_NS))
    lines = [f"case {case}", f"run {run}", f"beam_slots {beam_slots}", f"pos_slots {pos_slots}",
             f"end_ns {end_ns}"]
    for clock, values in clock_plan(name, info, starts).items():
        lines.append(f"clock {clock} " + " ".join(f"{v:.4f}" for v in values))
    # relock checks for the links that the case drops and expects back
    relocked = set(info.get("expect", {}).get("relocked", []))
    for drop in info.get("drops", []):
        if drop.get("end_ns") is not None and drop["beamlet"] in relocked:
            lines.append(f"relock {1 << drop['beamlet']:05x} {drop['end_ns']}")
    for drop in info.get("position_drops", []):
        lines.append(f"relock 10000 {drop['start_ns'] + drop['duration_ns']}")
    for stop in info.get("clock_stops", []):
        if stop["side"] == "position":
            lines.append(f"relock 10000 {stop['start_ns'] + stop['duration_ns']}")
    # the testbench lets this many rows be late, and the model comparison judges them
    allowance = info.get("latency_allowance")
    if allowance is not None:
        lines.append(f"late_rows {int(allowance['late_rows'])}")
    lines.extend(info.get("bench", []))
    lines.extend(extra)
    path = os.path.join(run, "bench.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path, end_ns


def compare(case, run, breakdown=False):
    script = os.path.join(ROOT, "scripts", "compare_run.py")
    if not os.path.isfile(script):
        return "scripts/compare_run.py is missing", ""
    log_path = os.path.join(run, "compare.log")
    with open(log_path, "w") as log:
        process = subprocess.run([sys.executable, script, case, run] + (["--breakdown"] if breakdown else []),
                                 stdout=log, stderr=subprocess.STDOUT)
    if process.returncode != 0:
        # the groups that failed name the reason, so that a listed miss matches only its own failure
        lines = open(log_path).read().strip().splitlines()
        groups = []
        for text in lines:
            if text.startswith("FAIL ") and ":" in text:
                group = text[5:text.index(":")]
                group = "lanes" if group.split()[-2:-1] == ["lane"] else group
                if group not in groups:
                    groups.append(group)
        tail = lines[-1:]
        return "model comparison failed" + (f" ({', '.join(groups)})" if groups else "") + \
            (f": {tail[0]}" if tail else ""), ""
    return None, "model comparison passed"


def rates(run):
    """Row and lane rates over the middle half of the rows, and the line rate of beamlet 0."""
    ends = []
    with open(os.path.join(run, "packets.txt")) as handle:
        for text in handle:
            fields = text.split()
            if fields and fields[0] == "0":
                ends.append(int(fields[1]))
    lines = []
    with open(os.path.join(run, "line_times.txt")) as handle:
        for text in handle:
            fields = text.split()
            if fields and fields[0] == "0":
                lines.append(int(fields[2]))
    if len(ends) < 8 or len(lines) < 8:
        return "too few packets or lines for rates"
    middle = ends[len(ends) // 4:3 * len(ends) // 4]
    row_rate = (len(middle) - 1) / ((middle[-1] - middle[0]) * 1e-12)
    line_rate = (len(lines) - 1) / ((lines[-1] - lines[0]) * 1e-12)
    return (f"{row_rate:,.0f} rows/s and {row_rate * 1088 / 1e6:.1f} Mb/s per lane over rows "
            f"{len(ends) // 4} to {3 * len(ends) // 4}, {line_rate:,.0f} lines/s on beamlet 0")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--run", help="run folder (default build/sim/runs/CASE)")
    parser.add_argument("--sim", required=True, help="testbench executable, or a .vvp file for Icarus")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--end-ns", type=int, help="stop the run early (short runs only)")
    parser.add_argument("--bench", action="append", default=[], help="extra bench file line")
    parser.add_argument("--plusarg", action="append", default=[], help="extra simulator plusarg")
    parser.add_argument("--no-compare", action="store_true", help="skip the model comparison (stand-in runs)")
    parser.add_argument("--rates", action="store_true", help="report the row, lane and line rates")
    parser.add_argument("--clock-start", action="append", default=[], metavar="CLOCK=PS",
                        help="start one clock of the case's plan at another time")
    parser.add_argument("--breakdown", action="store_true", help="latency breakdown of every row in compare.log")
    arguments = parser.parse_args()

    started = time.time()
    name = os.path.basename(os.path.normpath(arguments.case))
    try:
        case = case_path(arguments.case)
        info = read_info(case)
        run = os.path.abspath(arguments.run or os.path.join(ROOT, "build", "sim", "runs", name))
        if os.path.isdir(run):
            shutil.rmtree(run)
        for epoch in range(1, 4):
            os.makedirs(os.path.join(run, f"epoch{epoch}"))
        starts = {}
        for text in arguments.clock_start:
            clock, _, start_ps = text.partition("=")
            starts[clock] = float(start_ps)
        bench, end_ns = write_bench(case, run, name, info, arguments.end_ns, arguments.bench, starts)
    except (CaseError, ValueError, json.JSONDecodeError) as error:
        print(f"case {name}: FAIL ({error})")
        return 1

    arguments.sim = os.path.abspath(arguments.sim)
    if not os.path.isfile(arguments.sim):
        print(f"case {name}: FAIL (no testbench executable {arguments.sim})")
        return 1
    if arguments.sim.endswith(".vvp"):
        command = ["vvp", "-n", arguments.sim, f"+bench={bench}"]
    else:
        command = [arguments.sim, f"+bench={bench}", f"+verilator+coverage+file+{run}/coverage.dat"]
    path = info.get("register_path", "backdoor")
    if path not in ("backdoor", "rgmii"):
        print(f"case {name}: FAIL (case.json: register_path must be backdoor or rgmii)")
        return 1
    if path == "backdoor":
        command.append("+backdoor")
    command += [f"+{text}" for text in arguments.plusarg]
    log_path = os.path.join(run, "sim.log")
    with open(log_path, "w") as log:
        try:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=run,
                                     timeout=arguments.timeout)
            code = process.returncode
        except subprocess.TimeoutExpired:
            code = None
    simulated = time.time() - started

    verdict = None
    result_path = os.path.join(run, "result.txt")
    result = open(result_path).read().strip() if os.path.isfile(result_path) else ""
    if code is None:
        verdict = f"time-out after {arguments.timeout} s"
    elif result.startswith("FAIL"):
        verdict = result[5:]
    elif code != 0:
        verdict = f"simulator exit code {code}"
    elif result != "PASS":
        verdict = "no result from the testbench"

    compared = "not compared"
    measured = ""
    if verdict is None and arguments.rates:
        measured = rates(run)
        print(f"case {name}: {measured}")
    if verdict is None and not arguments.no_compare:
        verdict, compared = compare(case, run, arguments.breakdown)

    seconds = time.time() - started
    summary = {"case": name, "pass": verdict is None, "reason": verdict or "", "wall_s": round(seconds, 1),
               "sim_s": round(simulated, 1), "simulated_us": end_ns / 1000.0, "rates": measured}
    with open(os.path.join(run, "summary.json"), "w") as handle:
        json.dump(summary, handle)
        handle.write("\n")
    if verdict is None:
        print(f"case {name}: PASS ({end_ns / 1000:.0f} us in {simulated:.0f} s, {compared})")
        return 0
    print(f"case {name}: FAIL ({verdict}; log {os.path.relpath(log_path, ROOT)})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
