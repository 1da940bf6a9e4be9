#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The synthesis flow's own script is run, with the observation wires, the completion pointer, the swath
# pulse and the position answers of the core kept so that the testbench can record the stamps, row modes,
# row completion times, START and line placements that the model needs, and a Verilog netlist written in
# place of the JSON one.
FLOW = "flow/synth.tcl"
KEPT_WIRES = ["*obs_*", "completion", "swath_start", "query_stamp", "answer_valid", "answer_y", "answer_invalid"]
KEEP = "yosys setattr -set keep 1 " + " ".join(f"{{line_assembler_core*/w:{name}}}" for name in KEPT_WIRES)


def synth_script(build):
    text = open(os.path.join(ROOT, FLOW)).read().splitlines()
    synth = [n for n, line in enumerate(text) if line.strip().startswith("synth_ecp5")]
    write = [n for n, line in enumerate(text) if line.strip().startswith("write_json")]
    if len(synth) != 1 or len(write) != 1:
        sys.exit(f"sim-netlist: FAIL ({FLOW} has not exactly one synth_ecp5 and one write_json line)")
    text[write[0]] = f"write_verilog -noattr {build}/netlist.v"
    text.insert(synth[0], KEEP)
    path = os.path.join(build, "synth.tcl")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return path


# The netlist and the cell library are generated or installed code, not lint targets, so the
# waivers are by rule: the cell models' specify blocks are ignored (the netlist runs with zero
# delays), their distributed RAMs form loops that are false paths through the write port, they
# assign in initial blocks without delays, their flip-flop wrappers leave the M input open, and
# they compare string parameters with literals of other lengths.
WAIVERS = """\
`verilator_config
lint_off -rule SPECIFYIGN
lint_off -rule UNOPTFLAT
lint_off -rule INITIALDLY
lint_off -rule PINMISSING
lint_off -rule WIDTHEXPAND
lint_off -rule WIDTHTRUNC
lint_off -rule ZERODLY -file "*tests/tb/*"
"""

BEAMLET_SIGNALS = ["obs_line", "obs_line_stamp", "obs_line_number", "obs_line_crc_ok", "obs_line_first", "obs_row",
                   "obs_row_number", "obs_row_fill"]
POSITION_SIGNALS = ["obs_sample", "obs_sample_stamp", "obs_sample_counter", "obs_sample_y", "obs_sample_x",
                    "obs_locked", "obs_locked_stamp"]


def run(command, log, cwd=ROOT):
    started = time.time()
    with open(log, "w") as handle:
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if code != 0:
        tail = open(log).read().splitlines()[-30:]
        print("\n".join(tail))
        sys.exit(f"sim-netlist: FAIL ({os.path.basename(command[0])} exit code {code}, log {log})")
    return time.time() - started


def core_wires(netlist):
    """Wire names declared in the core module of the netlist."""
    text = open(netlist).read()
    start = re.search(r"^module \\?line_assembler_core\S*", text, re.M)
    if not start:
        sys.exit("sim-netlist: FAIL (no module line_assembler_core in the netlist)")
    end = text.index("endmodule", start.end())
    names = set()
    for match in re.finditer(r"^\s*(?:wire|reg|output|input)\s+(?:\[[^\]]+\]\s+)?(\\\S+|\w+)", text[start.end():end],
                             re.M):
        names.add(match[1])
    return names


def reference(names, *candidates):
    for name in candidates:
        if name in names:
            return f"dut.core.{name} " if name.startswith("\\") else f"dut.core.{name}"
    sys.exit(f"sim-netlist: FAIL (the netlist's core has none of {', '.join(candidates)})")


def observe_file(names, path):
    lines = ["  always @(negedge dut.core.proc_clk) begin"]
    unknown = []
    for b in range(16):
        signal = {s: reference(names, f"\\beamlet[{b}].{s}", f"\\beamlet[{b}].resampler_b.{s}")
                  for s in BEAMLET_SIGNALS}
        lines.append(f"    if ({signal['obs_line']} === 1'b1)")
        lines.append(f"      on_line({b}, {signal['obs_line_stamp']}, {signal['obs_line_number']}, "
                     f"{signal['obs_line_crc_ok']}, {signal['obs_line_first']});")
        lines.append(f"    if ({signal['obs_row']} === 1'b1)")
        lines.append(f"      on_row({b}, {signal['obs_row_number']}, {signal['obs_row_fill']});")
        unknown.append(f"  assign observe_unknown[{b}] = $isunknown({signal['obs_line']}) || "
                       f"$isunknown({signal['obs_row']});")
    signal = {s: reference(names, s, f"\\pos_interp_0.{s}") for s in POSITION_SIGNALS}
    lines.append(f"    if ({signal['obs_sample']} === 1'b1)")
    lines.append(f"      on_sample({signal['obs_sample_stamp']}, {signal['obs_sample_counter']}, "
                 f"{signal['obs_sample_y']}, {signal['obs_sample_x']});")
    lines.append(f"    if ({signal['obs_locked']} === 1'b1) on_locked({signal['obs_locked_stamp']});")
    lines.append("  end")
    unknown.append(f"  assign observe_unknown[16] = $isunknown({signal['obs_sample']}) || "
                   f"$isunknown({signal['obs_locked']});")

    # completion pointer, written as the RTL build writes it
    completion = reference(names, "completion", "\\completion")
    lines += ["",
              "  int netlist_completion_next = 0;",
              "",
              "  always @(negedge dut.core.proc_clk)",
              f"    if (dut.core.proc_reset !== 1'b0 || $isunknown({completion})) begin",
              "      netlist_completion_next = 0;",
              "    end else begin",
              f"      if (int'({completion}) < netlist_completion_next) netlist_completion_next = 0;",
              f"      while (netlist_completion_next < int'({completion})) begin",
              '        $fdisplay(fd_completion, "%0d %0d", netlist_completion_next, ps(proc_last));',
              "        netlist_completion_next++;",
              "      end",
              "    end"]

    # START as the core takes it, and each answer paired with the query stamp that it holds
    start = reference(names, "swath_start", "\\swath_start")
    answer = {s: reference(names, s, f"\\{s}") for s in ("answer_valid", "query_stamp", "answer_y", "answer_invalid")}
    lines += ["",
              "  always @(negedge dut.core.proc_clk) begin",
              f"    if ({start} === 1'b1) $fdisplay(fd_starts, \"%0d %0d\", ps(proc_last), proc_count);",
              "    for (int b = 0; b < BEAMLETS; b++)",
              f"      if ({answer['answer_valid']}[b] === 1'b1)",
              f"        $fdisplay(fd_placements, \"%0d %04h %010h %0d %0d\", b, {answer['query_stamp']}[16*b+:16], "
              f"{answer['answer_y']}, {answer['answer_invalid']}, ps(proc_last));",
              "  end"]
    with open(path, "w") as handle:
        handle.write("// written by scripts/sim_netlist.py from the netlist\n")
        handle.write("\n".join(lines + unknown) + "\n")


def cell_library(build, netlist=None):
    """Yosys's ECP5 cells with their includes expanded. The I/O buffers come from sim/ecp5 like the
    clock cells, and so does the block RAM, which Yosys ships only as a black box that would leave
    every memory read at zero. Yosys's own gate cells that synth_ecp5 leaves for nextpnr to pack (the
    tristate driver of MDIO) are taken from its simulation library."""
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    source = os.path.join(datdir, "ecp5")

    # cells_sim.v includes cells_ff.vh twice, so every file goes in once
    seen = {"cells_io.vh"}

    def expand(name):
        seen.add(name)
        text = open(os.path.join(source, name)).read()
        return re.sub(r'^`include "([^"]+)"', lambda m: "" if m[1] in seen else expand(m[1]), text, flags=re.M)

    text = expand("cells_sim.v")
    for name in ("TRELLIS_IO", "DP16KD"):
        text, count = re.subn(rf"^(?:\(\* blackbox \*\)\s*)?module {name}\b.*?^endmodule\s*$", "", text,
                              flags=re.M | re.S)
        if count != 1:
            sys.exit(f"sim-netlist: FAIL (the cell library has {count} modules {name}, expected one)")

    gates = open(os.path.join(datdir, "simcells.v")).read()
    used = open(netlist).read() if netlist else ""
    for name in sorted(set(re.findall(r"^\s*\\(\$_\w+_)\s", used, re.M))):
        match = re.search(rf"^module \\{re.escape(name)} .*?^endmodule\s*$", gates, re.M | re.S)
        if not match:
            sys.exit(f"sim-netlist: FAIL (the netlist uses {name}, which the Yosys simulation library lacks)")
        text += "\n" + match[0]
    path = os.path.join(build, "cells_sim.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ps / 1ps\n" + text)
    return path


def synthesize(build):
    script = synth_script(build)
    environment = dict(os.environ, SYNTH_OUT=build)
    started = time.time()
    with open(os.path.join(build, "yosys.out"), "w") as handle:
        code = subprocess.run(["yosys", "-q", "-l", os.path.join(build, "synth.log"), "-c", script], cwd=ROOT,
                              env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    if code != 0:
        print("\n".join(open(os.path.join(build, "yosys.out")).read().splitlines()[-20:]))
        sys.exit(f"sim-netlist: FAIL (yosys exit code {code}, log {build}/synth.log)")
    print(f"synthesis: {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--case", required=True, nargs="+")
    parser.add_argument("--jobs", type=int, default=0, help="Verilator threads, 0 for every core")
    parser.add_argument("--timeout", type=int, default=14400)
    parser.add_argument("--netlist", help="use this netlist instead of synthesizing")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    for tool in ("yosys", "yosys-config", "verilator"):
        if shutil.which(tool) is None:
            sys.exit(f"sim-netlist: FAIL (missing tool {tool})")
    kept = None
    if arguments.netlist:
        kept = os.path.join(os.path.dirname(build), "netlist_kept.v")
        shutil.copy(arguments.netlist, kept)
    if os.path.isdir(build):
        shutil.rmtree(build)
    os.makedirs(build)

    if kept:
        shutil.move(kept, os.path.join(build, "netlist.v"))
    else:
        synthesize(build)
    netlist = os.path.join(build, "netlist.v")
    observe_file(core_wires(netlist), os.path.join(build, "netlist_observe.svh"))
    cells = cell_library(build, netlist)
    waivers = os.path.join(build, "netlist.vlt")
    with open(waivers, "w") as handle:
        handle.write(WAIVERS.format(build=build))
    models = sorted(glob.glob(os.path.join(ROOT, "sim", "ecp5", "*.v")))
    command = ["verilator", "--binary", "--timing", "-O2", "--top-module", "tb_top", "-j", str(arguments.jobs),
               "+define+NETLIST",
               "--timescale", "1ps/1ps", "--output-split", "20000", "--output-split-cfuncs", "2000", f"-I{build}",
               "--build-jobs", str(arguments.jobs),
               "-MAKEFLAGS", "OPT_FAST=-O2", "-MAKEFLAGS", "OPT_SLOW=-O2",
               "-MAKEFLAGS", "OPT_GLOBAL=-O2", "-Mdir", os.path.join(build, "verilator"), "-o", "Vtb", waivers,
               cells, os.path.join(ROOT, "tests", "tb", "netlist", "mult18x18d.v")] + models + \
              [netlist] + [os.path.join(ROOT, "tests", "tb", name) for name in ("rgmii_host.sv", "tb_top.sv")]
    seconds = run(command, os.path.join(build, "verilator.log"))
    print(f"netlist testbench build: {seconds:.0f} s")

    failed = []
    for case in arguments.case:
        case_run = [sys.executable, os.path.join(ROOT, "scripts", "run_case.py"), case, "--sim",
                    os.path.join(build, "verilator", "Vtb"), "--run", os.path.join(build, "run", os.path.basename(case)),
                    "--timeout", str(arguments.timeout)]
        result = subprocess.run(case_run, capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            print(result.stderr.strip())
            failed.append(case)
    print("sim-netlist: " + (f"FAIL ({', '.join(failed)})" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
