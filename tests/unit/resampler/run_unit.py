#!/usr/bin/env python3
"""Runs the resampler unit cases in Icarus, or each case against its planted fault, which it must catch."""
import argparse
import concurrent.futures
import glob
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import resampler_case  # noqa: E402
from run_ci import listed_misses  # noqa: E402

SOURCES = ["resampler.sv"] + sorted(os.path.basename(path) for path in
                                   glob.glob(os.path.join(ROOT, "rtl", "core", "resampler_*.sv"))) + ["seam_store.sv"]
INCLUDES = ["cubic_table.svh"]
LIBRARY = [os.path.join(ROOT, "rtl", "lib", "dsp_multiply.sv")]

# one planted fault per case: (file, exact text, replacement, what it breaks)
FAULTS = {
    "single": ("resampler_intake.sv", "15'(product[13])", "15'(1'b0)", "correction rounding"),
    "right_edge": ("resampler_intake.sv", "assign shift = shift_high ? 10'sd511", "assign shift = shift_high ? 10'sd510",
                   "shift clamp"),
    "pair": ("resampler_seams.sv", "assign reciprocal_interpolated = {reciprocal_low, 4'd8} - {7'd0, product[11:0]};",
             "assign reciprocal_interpolated = {reciprocal_low, 4'd8};", "reciprocal interpolation"),
    "flat": ("resampler_seams.sv", "assign pivot_weight = 14'(others);", "assign pivot_weight = 14'sd0;",
             "pivot weight of a seam set"),
    "short_loss": ("resampler_seams.sv", "assign other_tap = 4'(tap) + 4'(offset_frame) - 4'(offset_other);",
                   "assign other_tap = 4'(tap);", "neighbour tap weights"),
    "long_loss": ("resampler_along.sv", "(head_write || pixel_left)", "((head_write && !head_word[16]) || pixel_left)",
                  "head word of a filled row"),
    "lost_nonowner": ("resampler_seams.sv", "p_degraded_left <= p_fill || !found[0] || wide;",
                      "p_degraded_left <= p_fill || wide;", "degraded seam of a filled neighbour"),
    "lost_owner": ("resampler_across.sv", "assign halo_left = s2_frame == LEFT && s2_row_fill && !below;",
                   "assign halo_left = 1'b0;", "lost owner's repeated halo pixel"),
    "u_clamp": ("resampler_sequencer.sv", "      saturated <= distance_large;", "      saturated <= 1'b0;", "u clamp"),
    "relock_tie": ("resampler_seams.sv",
                   "assign neighbour_behind = neighbour_live && (neighbour_gap[7] || neighbour_gap == 8'd0);",
                   "assign neighbour_behind = 1'b0;", "owner rule"),
    "fill_rules": ("resampler_sequencer.sv", "fill_ready <= fill_tick_seen && (own_passed || behind_floor);",
                   "fill_ready <= own_passed || behind_floor;", "one row per fill tick"),
    "rate_wide": ("resampler_seams.sv", "      sum_clamped = 13'd1024;", "      sum_clamped = 13'd1040;",
                  "lower clamp of the weight sum"),
    "rate": ("resampler_across.sv", "assign take = !active && prepared;",
             "assign take = !active && prepared && !pending;", "row overlap (row time)"),
    "rate_nine": ("resampler_seams.sv", "if (sum_unity)", "if (sum_unity || side)",
                  "normalisation of the right seam (shortens the row)"),
    "bad_interior": ("resampler_across.sv", "+ 11'd1) >> 1", "+ 11'd0) >> 1", "rounding of the mean of two taps"),
    "bad_seams_0": ("resampler_seams.sv", "assign rowbuf_write_data = halo_word[10:0];",
                    "assign rowbuf_write_data = {1'b0, halo_word[9:0]};", "bad bit of a copied halo pixel"),
    "bad_seams_1": ("resampler_along.sv", "assign halo_data = head_write ? head_word : {7'd0, bad, value};",
                    "assign halo_data = head_write ? head_word : {8'd0, value};", "bad bit of a halo pixel word"),
    "bad_seams_2": ("resampler_along.sv", "assign rowbuf_data = {bad, value};", "assign rowbuf_data = {1'b0, value};",
                    "own bad bit of an along pixel"),
    "bad_seam_runs": ("resampler_across.sv", "assign no_good_tap = !(|good);", "assign no_good_tap = 1'b0;",
                      "fill decision of a window without a good tap"),
    "bad_left_edge": ("resampler_along.sv", "map_word[write_column[2:0]]", "map_word[write_column[2:0] + 3'd1]",
                      "bit of the map word chosen by the column"),
    "bad_right_edge": ("resampler_row_buffer.sv", "copy_a[write_address] <= write_data;",
                       "copy_a[write_address] <= {1'b0, write_data[9:0]};", "bad bit in the first row buffer copy"),
    "bad_filled_owner": ("resampler_row_buffer.sv", "copy_b[write_address] <= write_data;",
                         "copy_b[write_address] <= {1'b0, write_data[9:0]};", "bad bit in the second row buffer copy"),
    "bad_map_swaths": ("resampler.sv", "map[map_landed_address] <= map_landed_data;",
                       "map[map_landed_address] <= map[map_landed_address] | map_landed_data;",
                       "map in force kept from the swath before"),
}


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def run_case(name, rtl, build):
    case = resampler_case.CASES[name]
    folder = os.path.join(build, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    resampler_case.generate(name, folder, 1)
    image = os.path.join(folder, "tb.vvp")
    command = ["iverilog", "-g2012", "-I", rtl, f"-Ptb_resampler.INDEX_A={case['index']}",
               f"-Ptb_resampler.UNITS={case['units']}", "-o", image, os.path.join(HERE, "tb_resampler.sv"),
               os.path.join(HERE, "line_sender_model.sv")]
    command += LIBRARY + [os.path.join(rtl, source) for source in SOURCES]
    if run(command, os.path.join(folder, "compile.log")) != 0:
        return None, "does not compile, see compile.log", ["does not compile"]
    if run(["vvp", "-n", image, f"+case={folder}"], os.path.join(folder, "sim.log")) != 0:
        return False, "simulation failed, see sim.log", ["simulation failed"]
    with open(os.path.join(folder, "sim.log")) as handle:
        problems = [line.strip() for line in handle if line.startswith(("ERROR", "FATAL"))]
    if problems:
        return False, problems[0], problems
    try:
        errors, summary = resampler_case.check(folder)
    except resampler_case.Failure as failure:
        return False, str(failure), [str(failure)]
    figures = " ".join(f"{key} {value}" for key, value in summary.items() if key != "case")
    if errors:
        return False, f"{len(errors)} mismatches, first: {errors[0]}; {figures}", errors
    return True, figures, []


def planted(name, build):
    """A copy of the sources with the case's fault, or None when its text is not found exactly once."""
    source, text, replacement, _ = FAULTS[name]
    rtl = os.path.join(build, f"{name}_rtl")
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
    parser.add_argument("--jobs", type=int, default=os.cpu_count(), help="cases run side by side")
    parser.add_argument("cases", nargs="*", help="cases to run, all by default")
    args = parser.parse_args(argv)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} not found")
            print("0 passed, 1 failed")
            return 1
    names = args.cases or sorted(resampler_case.CASES)
    misses = listed_misses()

    # a listed case misses only when every problem it reports is its listed failure
    def only_listed(name, problems):
        return name in misses and bool(problems) and all(misses[name][0] in problem for problem in problems)

    def one(name):
        if args.faults:
            build = os.path.join(args.build, "faults", name)
            if name not in FAULTS:
                return "fail", f"FAIL {name}: the case has no planted fault"
            rtl = planted(name, build)
            if rtl is None:
                source, text = FAULTS[name][:2]
                return "fail", f"FAIL {name}: the planted fault's text '{text}' is not found exactly once in {source}"
            ok, detail, problems = run_case(name, rtl, build)
            caught = ok is False and not only_listed(name, problems)
            text = f"planted fault in {FAULTS[name][3]} {'caught' if caught else 'not caught'}: {detail}"
            return ("pass", f"PASS {name}: {text}") if caught else ("fail", f"FAIL {name}: {text}")
        ok, detail, problems = run_case(name, os.path.join(ROOT, "rtl", "core"), args.build)
        if ok and name in misses:
            return "pass", f"PASS {name}: {detail} (passes although listed as a miss)"
        if ok:
            return "pass", f"PASS {name}: {detail}"
        if only_listed(name, problems):
            return "miss", f"MISS {name}: {detail}"
        return "fail", f"FAIL {name}: {detail}"

    verdicts = []
    if not args.faults:
        problems = resampler_case.selftest()
        print(f"FAIL model: {problems[0]}" if problems else "PASS model: the worked examples of the bad-column rules")
        verdicts.append("fail" if problems else "pass")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for verdict, text in pool.map(one, names):
            print(text)
            verdicts.append(verdict)
    if not args.faults:
        for name in sorted(set(misses) & set(names)):
            print(f"listed miss {name}: {misses[name][1]}")
    failed = verdicts.count("fail")
    print(f"{verdicts.count('pass')} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
