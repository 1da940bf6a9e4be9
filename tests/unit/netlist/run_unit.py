#!/usr/bin/env python3
"""Runs the synthesized memory and multiplier shapes beside their RTL with the cell models, and each once with a
cell model that must fail: the shipped black box of the block RAM and a multiplier without its output register."""
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import sim_netlist  # noqa: E402

RESULT = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)
MULTIPLIER_MODEL = os.path.join(ROOT, "tests", "tb", "netlist", "mult18x18d.v")

# each shape: its sources, the cell that it must map to and how many, and the flip-flops left beside them
SHAPES = {
    "memory_shapes": {"sources": [os.path.join(HERE, "memory_shapes.sv")], "cell": "DP16KD", "count": 3,
                      "models": [os.path.join(ROOT, "sim", "ecp5", "dp16kd.v")], "flip_flops": None},
    "multiply_shapes": {"sources": [os.path.join(HERE, "multiply_shapes.sv"),
                                    os.path.join(ROOT, "rtl", "lib", "dsp_multiply.sv")],
                        "cell": "MULT18X18D", "count": 3, "models": [MULTIPLIER_MODEL], "flip_flops": 0},
}


def run(command, log, environment=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment).returncode


def verdict(log):
    """Pass count and failure count of a testbench log, or None without its closing line."""
    found = RESULT.findall(open(log).read())
    return (int(found[-1][0]), int(found[-1][1])) if found else None


def cell_count(stat, cell):
    found = re.search(rf"^\s*(\d+)\s+{cell}\s*$", stat, re.M)
    return int(found[1]) if found else 0


def synthesize(build, top):
    shape = SHAPES[top]
    environment = dict(os.environ, UNIT_TOP=top, UNIT_SOURCES=" ".join(shape["sources"]), UNIT_OUT=build)
    log = os.path.join(build, "synth.log")
    if run(["yosys", "-q", "-l", log, "-c", os.path.join(HERE, "synth_unit.tcl")], log + ".out", environment):
        sys.exit(f"netlist unit: FAIL (yosys, see {log})")
    stat = open(os.path.join(build, "synth_stat.txt")).read()
    if cell_count(stat, shape["cell"]) != shape["count"]:
        sys.exit(f"netlist unit: FAIL (expected {shape['count']} {shape['cell']} in {top}, "
                 f"found {cell_count(stat, shape['cell'])})")
    if shape["flip_flops"] is not None and cell_count(stat, "TRELLIS_FF") != shape["flip_flops"]:
        sys.exit(f"netlist unit: FAIL ({top} keeps {cell_count(stat, 'TRELLIS_FF')} TRELLIS_FF beside its "
                 f"{shape['cell']}, expected {shape['flip_flops']})")
    return os.path.join(build, "netlist.v")


def blackbox_library(build):
    """Yosys's cell library as shipped, with its DP16KD black box, for the run that must fail."""
    text = open(sim_netlist.cell_library(build)).read()
    path = os.path.join(build, "cells_sim_blackbox.v")
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    shipped = open(os.path.join(datdir, "ecp5", "cells_sim.v")).read()
    box = re.search(r"^\(\* blackbox \*\)\s*module DP16KD\b.*?^endmodule\s*$", shipped, re.M | re.S)
    if not box:
        sys.exit("netlist unit: FAIL (the shipped cell library has no DP16KD black box to plant)")
    with open(path, "w") as handle:
        handle.write(text + "\n" + box[0] + "\n")
    return path


def multiplier_without_output_register(build):
    """The multiplier model with its product taken before the output register, for the run that must fail."""
    text = open(MULTIPLIER_MODEL).read()
    registered = "= REGISTER_P ? product_held : product;"
    if text.count(registered) != 1:
        sys.exit("netlist unit: FAIL (the multiplier model has no single output register select to plant)")
    path = os.path.join(build, "mult18x18d_unregistered.v")
    with open(path, "w") as handle:
        handle.write(text.replace(registered, "= product;"))
    return path


def simulate(build, top, name, cells, models, netlist, verilator):
    folder = os.path.join(build, name)
    os.makedirs(folder)
    testbench = os.path.join(HERE, f"tb_{top}.sv")
    rtl = SHAPES[top]["sources"]
    log = os.path.join(folder, "sim.log")
    if verilator:
        waivers = os.path.join(folder, "netlist.vlt")
        with open(waivers, "w") as handle:
            handle.write(sim_netlist.WAIVERS)
        command = ["verilator", "--binary", "--timing", "-O2", "--top-module", f"tb_{top}",
                   "-MAKEFLAGS", "OPT_FAST=-O2", "-MAKEFLAGS", "OPT_SLOW=-O2", "-MAKEFLAGS", "OPT_GLOBAL=-O2",
                   "-Mdir", os.path.join(folder, "obj"), "-o", "tb", waivers, cells] + models + \
                  [netlist] + rtl + [testbench]
        if run(command, os.path.join(folder, "build.log")):
            return None, "does not build"
        code = run([os.path.join(folder, "obj", "tb")], log)
    else:
        image = os.path.join(folder, "tb.vvp")
        command = ["iverilog", "-g2012", "-Wno-timescale", "-s", f"tb_{top}", "-o", image, cells] + models + \
                  [netlist] + rtl + [testbench]
        if run(command, os.path.join(folder, "build.log")):
            return None, "does not build"
        code = run(["vvp", "-n", image], log)
    counts = verdict(log)
    if counts is None:
        return None, f"no result line (exit code {code})"
    return counts, f"{counts[0]} passed, {counts[1]} failed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    for tool in ("yosys", "yosys-config", "iverilog", "vvp", "verilator"):
        if shutil.which(tool) is None:
            sys.exit(f"netlist unit: FAIL (missing tool {tool})")
    build = os.path.abspath(arguments.build)
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)

    good = True
    for top, shape in SHAPES.items():
        folder = os.path.join(build, top)
        os.makedirs(folder)
        netlist = synthesize(folder, top)
        cells = sim_netlist.cell_library(folder)
        for name, verilator in (("icarus", False), ("verilator", True)):
            counts, text = simulate(folder, top, name, cells, shape["models"], netlist, verilator)
            ok = counts is not None and counts[0] > 0 and counts[1] == 0
            good &= ok
            print(f"netlist unit {top} {name}: {text} ({'pass' if ok else 'FAIL'})")

    # the planted runs take a wrong cell model, which the check must catch
    memory = os.path.join(build, "memory_shapes")
    planted = (("memory_shapes", "blackbox", "the shipped black box", blackbox_library(memory), []),
               ("multiply_shapes", "unregistered", "a multiplier without its output register",
                sim_netlist.cell_library(os.path.join(build, "multiply_shapes")),
                [multiplier_without_output_register(build)]))
    for top, name, what, cells, models in planted:
        folder = os.path.join(build, top)
        counts, text = simulate(folder, top, name, cells, models, os.path.join(folder, "netlist.v"), False)
        caught = counts is not None and counts[1] > 0
        good &= caught
        print(f"netlist unit {top} with {what}: {text} ({'caught' if caught else 'NOT CAUGHT'})")

    print("netlist unit: " + ("PASS" if good else "FAIL"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
