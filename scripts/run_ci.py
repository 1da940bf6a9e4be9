#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The phase sweep judges position_drop alone: it passes when every phase passes within LATENCY_LIMIT_US, or when at
# least FALLBACK_PHASES phases do and every other phase fails on latency alone, at most FALLBACK_WORST_US, with no
# line lost.
JUDGED_CASE = "position_drop"
LATENCY_LIMIT_US = 20.0
FALLBACK_WORST_US = 23.313
FALLBACK_PHASES = 4
# the testbench lets late rows pass in the sweep, so that every run reaches the comparison and its figures
SWEEP_LATE_ROWS = 100000


def run(arguments, job):
    name, start_ps = job
    label = name if start_ps is None else f"{name}@{start_ps / 1000:.2f}ns"
    run_dir = os.path.join(arguments.runs, name if start_ps is None else f"{name}_pos{start_ps}")
    command = [sys.executable, os.path.join(ROOT, "scripts", "run_case.py"), name, "--sim", arguments.sim,
               "--run", run_dir, "--timeout", str(arguments.timeout)]
    if start_ps is not None:
        command += ["--clock-start", f"pos={start_ps}", "--breakdown", "--bench", f"late_rows {SWEEP_LATE_ROWS}"]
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
        figure = phase_figures(run_dir)["worst_us"]
        reason = f"worst latency {'not reported' if figure is None else f'{figure:.3f} us'}, {reason or 'passed'}"
    return label, passed, reason, time.time() - started, summary.get("simulated_us", 0.0)


def read_text(path):
    return open(path).read() if os.path.isfile(path) else None


def phase_figures(run_dir):
    """Worst row latency, failure groups and lost lines of one run of the phase sweep.

    The worst latency is the comparison's, or a late row that the testbench reported above it. It is None when
    the run did not reach the comparison or the figure cannot be read.
    """
    summary = json.loads(read_text(os.path.join(run_dir, "summary.json")) or "{}")
    compared = read_text(os.path.join(run_dir, "compare.log")) or ""
    simulated = read_text(os.path.join(run_dir, "sim.log")) or ""
    reason = summary.get("reason", "")
    worst = None
    found = re.findall(r"^case \S+: .*worst latency ([0-9.]+) us$", compared, re.MULTILINE)
    if found:
        worst = float(found[-1])
        late = [float(value) for value in re.findall(r"late row \d+ of \d+ allowed: row \d+ (?:not )?complete "
                                                      r"([0-9.]+) us", simulated)]
        worst = max([worst] + late)
    groups = re.match(r"model comparison failed \(([^)]*)\)", reason)
    lost = "never reached its resampler" in reason or "never reached its resampler" in simulated or \
        re.search(r"^FAIL lines: .* is missing from lines\.txt", compared, re.MULTILINE) is not None
    return {"passed": summary.get("pass") is True, "reason": reason or "no summary", "worst_us": worst,
            "groups": groups.group(1).split(", ") if groups else None, "lost": lost}


def judge_phases(arguments, jobs):
    # per-phase table of every swept case and the verdict on the judged one
    verdicts = {}
    for name in dict.fromkeys(name for name, _ in jobs):
        rows = []
        for _, start_ps in [job for job in jobs if job[0] == name]:
            figures = phase_figures(os.path.join(arguments.runs, f"{name}_pos{start_ps}"))
            worst = figures["worst_us"]
            if figures["lost"]:
                result = "line lost"
            elif worst is None:
                result = f"no figure ({figures['reason']})"
            elif figures["passed"] and worst <= LATENCY_LIMIT_US:
                result = "pass"
            elif figures["passed"] or figures["groups"] == ["latency"]:
                result = "late"
            else:
                result = f"fail ({figures['reason']})"
            rows.append((start_ps, worst, result))
        print(f"\n{name} at {len(rows)} phases of the position clock")
        print(f"{'phase ns':>8s}  {'worst us':>8s}  result")
        for start_ps, worst, result in rows:
            print(f"{start_ps / 1000:8.2f}  {'-' if worst is None else f'{worst:.3f}':>8s}  {result}")
        passing = sum(1 for _, _, result in rows if result == "pass")
        figures = [worst for _, worst, _ in rows if worst is not None]
        worst_text = f"{max(figures):.3f} us" if figures else "no figure"
        if name != JUDGED_CASE:
            print(f"{name}: {passing} of {len(rows)} phases pass, worst {worst_text} (not judged)")
            continue
        every = passing == len(rows)
        fallback = passing >= FALLBACK_PHASES and all(
            result in ("pass", "late") and worst <= FALLBACK_WORST_US for _, worst, result in rows)
        verdicts[name] = every or fallback
        if every:
            outcome = f"passes, every phase within {LATENCY_LIMIT_US:g} us"
        elif fallback:
            outcome = (f"passes on the fallback only: {passing} of {len(rows)} phases within {LATENCY_LIMIT_US:g} "
                       f"us, the others late by latency alone up to {worst_text}, so the {LATENCY_LIMIT_US:g} us "
                       f"bound is not met on every phase")
        else:
            outcome = (f"FAILS: {passing} of {len(rows)} phases within {LATENCY_LIMIT_US:g} us, worst {worst_text}; "
                       f"it needs every phase within {LATENCY_LIMIT_US:g} us, or at least {FALLBACK_PHASES} with "
                       f"every other phase late by latency alone, at most {FALLBACK_WORST_US} us, and no line lost")
        print(f"{name}: {outcome}")
    if JUDGED_CASE in dict(jobs) and JUDGED_CASE not in verdicts:
        verdicts[JUDGED_CASE] = False
    return verdicts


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
    if arguments.position_starts:
        verdicts = judge_phases(arguments, jobs)
        if JUDGED_CASE not in verdicts:
            print(f"the phase sweep judges {JUDGED_CASE}, which it did not run")
            return 1
        return 0 if all(verdicts.values()) else 1
    print(f"{len(results) - failed - listed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
