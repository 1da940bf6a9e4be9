#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(arguments, job):
    name, start_ps = job
    label = name if start_ps is None else f"{name}@{start_ps / 1000:.2f}ns"
    run_dir = os.path.join(arguments.runs, name if start_ps is None else f"{name}_pos{start_ps}")
    command = [sys.executable, os.path.join(ROOT, "scripts", "run_case.py"), name, "--sim", arguments.sim,
               "--run", run_dir, "--timeout", str(arguments.timeout)]
    if start_ps is not None:
        command += ["--clock-start", f"pos={start_ps}", "--breakdown"]
    started = time.time()
    output = subprocess.run(command, capture_output=True, text=True)
    lines = (output.stdout + output.stderr).strip().splitlines()
    summary_path = os.path.join(run_dir, "summary.json")
    summary = {}
    if os.path.isfile(summary_path):
        with open(summary_path) as handle:
            summary = json.load(handle)
    passed = output.returncode == 0 and summary.get("pass") is True
    reason = summary.get("reason") or (lines[-1] if lines else "no output")
    if start_ps is not None:
        reason = f"worst latency {worst_latency(run_dir)}, {reason or 'passed'}"
    return label, passed, reason, time.time() - started, summary.get("simulated_us", 0.0)


def worst_latency(run_dir):
    # the model comparison's figure, the latest row end after its last contributing line
    path = os.path.join(run_dir, "compare.log")
    if not os.path.isfile(path):
        return "not compared"
    for text in reversed(open(path).read().splitlines()):
        if "worst latency " in text:
            return text.split("worst latency ")[1].strip()
    return "not reported"


def listed_misses():
    # cases that fail a stated check for a reason in the known issues; any other failure still fails
    misses = {}
    with open(os.path.join(ROOT, "tests", "listed_misses.tsv")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["case", "failure", "known issue"]:
            raise SystemExit("tests/listed_misses.tsv: unexpected header")
        for line in handle:
            if line.strip():
                case, failure, issue = line.rstrip("\n").split("\t")
                misses[case] = (failure, issue)
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="testbench executable")
    parser.add_argument("--runs", required=True, help="folder for the run folders")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    parser.add_argument("--timeout", type=int, default=600, help="time limit of one case in s")
    parser.add_argument("--position-starts", help="comma-separated starts of the position clock in ps: every case "
                                                   "runs once at each, and listed misses are not excused")
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()
    arguments.sim = os.path.abspath(arguments.sim)
    arguments.runs = os.path.abspath(arguments.runs)
    os.makedirs(arguments.runs, exist_ok=True)

    started = time.time()
    if arguments.position_starts:
        starts = [int(text) for text in arguments.position_starts.split(",")]
        jobs = [(name, start) for name in arguments.cases for start in starts]
    else:
        jobs = [(name, None) for name in arguments.cases]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: run(arguments, job), jobs))

    misses = {} if arguments.position_starts else listed_misses()
    width = max(len(label) for label, *_ in results)
    print(f"{'case':{width}s}  result  sim us  wall s  reason")
    failed = listed = 0
    for name, passed, reason, seconds, simulated in results:
        verdict = "pass"
        if not passed and name in misses and misses[name][0] in reason:
            verdict = "miss"
            listed += 1
        elif not passed:
            verdict = "FAIL"
            failed += 1
        elif name in misses:
            reason = "passes although listed as a miss"
        print(f"{name:{width}s}  {verdict:6s}  {simulated:6.0f}  {seconds:6.0f}  "
              f"{reason if verdict != 'pass' or name in misses or arguments.position_starts else ''}")
    for name in sorted(set(misses) & set(arguments.cases)):
        print(f"listed miss {name}: {misses[name][1]}")
    print(f"wall time {time.time() - started:.0f} s on {arguments.jobs} jobs")
    print(f"{len(results) - failed - listed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
