#!/usr/bin/env python3
"""Runs the resampler cases of this folder in Verilator, or each case against its planted faults."""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, HERE)
import check_spec  # noqa: E402

SOURCES = ["resampler.sv", "resampler_intake.sv", "resampler_sequencer.sv", "resampler_along.sv",
           "resampler_seams.sv", "resampler_across.sv", "resampler_history.sv", "resampler_row_buffer.sv",
           "resampler_weights.sv", "seam_store.sv"]
INCLUDES = ["cubic_table.svh"]
LIBRARY = [os.path.join(ROOT, "rtl", "lib", "dsp_multiply.sv")]

# units 0, 1 and 2 side by side, the larger stagger owning each seam
CASES = {
    "short_loss": {
        "staggers": [12, 12, 3], "rows": 170, "drop_unit": 0, "drop_line": 90, "relock_line": 110,
        "outer_owner": 1, "shift": 77,
        "expect": {"filled0": 20, "seam0_fill_zone": 18, "clean_after_relock": 40, "seam2_fill_zone": 170},
    },
    "long_loss": {
        "staggers": [6, 20, 3], "rows": 420, "drop_unit": 2, "drop_line": 40, "relock_line": 340, "shift": -90,
        "expect": {"filled2": 295, "seam1_fill_zone": 295, "clean_after_relock": 60, "second_rule_rows": 150},
    },
    "fill_rules": {
        "staggers": [6, 20, 3], "rows": 330, "drop_unit": 1, "drop_line": 40, "relock_line": 290,
        "expect": {"filled1": 240, "first_rule_rows": 90, "second_rule_rows": 100, "floor_paced_rows": 10},
    },
    "lost_owner": {
        "staggers": [10, 30, 25], "rows": 150, "drop_unit": 1, "drop_line": 60, "relock_line": 110, "ready": 50,
        "shift": 140,
        "expect": {"filled1": 45, "owner_fill_zone0": 45, "owner_fill_zone1": 45, "clean_after_relock": 30},
    },
    "start_limit": {
        "staggers": [6, 20, 3], "rows": 300, "hold_row": 200, "hold_lines": 80,
        "expect": {"limit_holds": 3, "buffer_full": 3},
    },
}

# planted faults of each case: (file, exact text, replacement, what it breaks)
FAULTS = {
    "short_loss": [
        ("resampler_seams.sv", " found[side] <= head_tagged && !halo_word[16];", " found[side] <= head_tagged;",
         "owner ignores the no-data mark"),
        ("resampler_seams.sv", "assign head_tagged = halo_word[17] && ", "assign head_tagged = ",
         "owner ignores the written mark"),
    ],
    "long_loss": [
        ("resampler_along.sv", "left_halo_write = HALO_LEFT && !owner_left && (head_write || pixel_left);",
         "left_halo_write = HALO_LEFT && !owner_left && ((head_write && !head_word[16]) || pixel_left);",
         "no head word for a filled row"),
    ],
    "fill_rules": [
        ("resampler_sequencer.sv", "fill_ready <= fill_tick_seen && (own_passed || behind_floor);",
         "fill_ready <= own_passed || behind_floor;", "one row per fill tick"),
        ("resampler_across.sv", "assign single = fill_column && !seam_column;", "assign single = 1'b0;",
         "one filled column per cycle"),
        ("resampler_sequencer.sv", "fill_ready <= fill_tick_seen && (own_passed || behind_floor);",
         "fill_ready <= fill_tick_seen && own_passed;", "catch-up behind the live floor"),
    ],
    "lost_owner": [
        ("resampler_across.sv", "assign fill_column = frame == OWN ? row_fill :",
         "assign fill_column = row_fill || frame == OWN ? row_fill :", "neighbour zones of a filled owner"),
    ],
    "start_limit": [
        ("resampler_sequencer.sv", "room <= !room_ahead[7] && room_ahead != 8'd0 && limit_guard == 3'd0;",
         "room <= !room_ahead[7] && limit_guard == 3'd0;", "row at the start limit"),
    ],
}


def settings_of(name, seed):
    case = dict(CASES[name])
    case.setdefault("fill", 1)
    case.setdefault("ready", 70)
    case["seed"] = seed
    return case


def plusargs(case, log):
    arguments = [f"+rows={case['rows']}", f"+fill={case['fill']}", f"+ready={case['ready']}", f"+log={log}",
                 f"+seed={case['seed']}", "+max_cycles=" + str(cycle_limit(case))]
    arguments += [f"+stagger{unit}={value}" for unit, value in enumerate(case["staggers"])]
    for key in ("drop_unit", "drop_line", "relock_line", "hold_row", "hold_lines", "outer_owner", "shift"):
        if key in case:
            arguments.append(f"+{key}={case[key]}")
    return arguments


def cycle_limit(case):
    lines = case["rows"] + max(case["staggers"]) + 10 + case.get("hold_lines", 0)
    return check_spec.SCAN_START + check_spec.PITCH * lines + 20000


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def build(rtl, folder):
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-I{rtl}", "--top-module", "tb_resampler_spec", "-Mdir", os.path.join(folder, "obj"), "-o", "tb",
               os.path.join(HERE, "tb_resampler_spec.sv"), os.path.join(ROOT, "tests", "unit", "resampler",
               "line_sender_model.sv")] + LIBRARY + [os.path.join(rtl, source) for source in SOURCES]
    if run(command, os.path.join(folder, "build.log")) != 0:
        return None
    return os.path.join(folder, "obj", "tb")


def run_case(name, image, folder, seed):
    case = settings_of(name, seed)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "spec.log")
    if os.path.exists(log):
        os.remove(log)
    if run([image] + plusargs(case, log), os.path.join(folder, "sim.log")) != 0:
        return False, f"simulation failed, see {os.path.join(folder, 'sim.log')}", ["simulation failed"]
    try:
        problems, summary = check_spec.Case(case, check_spec.Log(log)).run()
    except (check_spec.Failure, OSError) as failure:
        return False, str(failure), [str(failure)]
    figures = " ".join(f"{key} {value}" for key, value in sorted(summary.items()))
    if problems:
        return False, f"{len(problems)} problems, first: {problems[0]}" + "".join(
            f"\n    {problem}" for problem in problems[1:6]) + f"\n    ({figures})", problems
    return True, figures, []


def new_problems(planted, clean):
    """Problems of the planted run that the clean run does not show, compared without their cycle numbers."""
    def plain(text):
        return re.sub(r"cycles? \d+( and \d+)?|^ERROR \d+", "cycle", text)
    known = {plain(problem) for problem in clean}
    return [problem for problem in planted if plain(problem) not in known]


def planted_copy(fault, folder):
    source, text, replacement, _ = fault
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    os.makedirs(rtl)
    for file in SOURCES + INCLUDES:
        shutil.copy(os.path.join(ROOT, "rtl", "core", file), rtl)
    path = os.path.join(rtl, source)
    with open(path) as handle:
        content = handle.read()
    if content.count(text) != 1:
        return None
    with open(path, "w") as handle:
        handle.write(content.replace(text, replacement))
    return rtl


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder for the runs")
    parser.add_argument("--faults", action="store_true", help="run each case against its planted fault")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random ready and answer delays")
    parser.add_argument("cases", nargs="*", help="cases to run, all by default")
    args = parser.parse_args(argv)
    if shutil.which("verilator") is None:
        print("FAIL verilator not found")
        print("0 passed, 1 failed")
        return 1
    names = args.cases or list(CASES)
    for name in names:
        if name not in CASES:
            print(f"FAIL unknown case {name}")
            print("0 passed, 1 failed")
            return 1

    if args.faults:
        for name in names:
            if not FAULTS.get(name):
                print(f"FAIL {name}: no planted fault")
                print(f"0 passed, {len(names)} failed")
                return 1
        image = build(os.path.join(ROOT, "rtl", "core"), os.path.join(args.build, "clean"))
        if image is None:
            print(f"FAIL the testbench does not build, see {os.path.join(args.build, 'clean', 'build.log')}")
            print(f"0 passed, {len(names)} failed")
            return 1
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(names)) as pool:
            clean = dict(zip(names, pool.map(
                lambda name: run_case(name, image, os.path.join(args.build, "clean", name), args.seed)[2], names)))
        jobs = [(name, number, fault) for name in names for number, fault in enumerate(FAULTS[name], 1)]

        # a fault is caught when its run shows a problem that the run of the clean sources does not
        def one(job):
            name, number, fault = job
            label = f"{name} fault {number} ({fault[3]})"
            folder = os.path.join(args.build, "faults", f"{name}_{number}")
            rtl = planted_copy(fault, folder)
            if rtl is None:
                return False, f"FAIL {label}: its text is not found exactly once in {fault[0]}"
            image = build(rtl, folder)
            if image is None:
                return False, f"FAIL {label}: the planted copy does not build, see {folder}/build.log"
            ok, detail, problems = run_case(name, image, folder, args.seed)
            caught = new_problems(problems, clean[name])
            if not caught:
                return False, f"FAIL {label} not caught: {detail}"
            return True, (f"PASS {label} caught, {len(caught)} new problems, first: {caught[0]}"
                          + (f" (the clean run has {len(clean[name])})" if clean[name] else ""))
        names = jobs
        workers = len(jobs)
    else:
        image = build(os.path.join(ROOT, "rtl", "core"), args.build)
        if image is None:
            print(f"FAIL the testbench does not build, see {os.path.join(args.build, 'build.log')}")
            print(f"0 passed, {len(names)} failed")
            return 1

        def one(name):
            ok, detail, _ = run_case(name, image, os.path.join(args.build, name), args.seed)
            return ok, f"{'PASS' if ok else 'FAIL'} {name}: {detail}"
        workers = len(names)

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        for ok, text in pool.map(one, names):
            print(text, flush=True)
            passed, failed = passed + ok, failed + (not ok)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
