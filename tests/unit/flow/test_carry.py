"""The carry chain mapping and trim, proved equal to the RTL with every opened carry-in free."""

import importlib.util
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
ADDERS = ROOT / "tests/cases/carry/adders.v"
MAP = ROOT / "flow/cells/carry_map.v"
TRIM = ROOT / "flow/carry_trim.py"
WIDTHS = [5, 6, 7, 8, 9, 12, 13]


def load_trim():
    spec = importlib.util.spec_from_file_location("carry_trim", TRIM)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=ROOT, capture_output=True, text=True)
    return result.returncode


def synthesize(tmp_path, width, carry_map=MAP, mapped=True):
    """The flow's mapping of adders.v at one width; without `mapped`, synth_ecp5's standard mapping alone."""
    out = tmp_path / f"adders{width}.json"
    if mapped:
        # the flow's own script, with the carry map swapped for a planted one where asked
        flow_script = (ROOT / "flow/map_ecp5.ys").read_text()
        assert "techmap -map flow/cells/carry_map.v" in flow_script
        script_path = tmp_path / f"map_ecp5_{width}.ys"
        script_path.write_text(flow_script.replace("flow/cells/carry_map.v", str(carry_map)))
        mapping = f"synth_ecp5 -top adders -run :map_gates; script {script_path}"
    else:
        mapping = "synth_ecp5 -top adders"
    script = f"read_verilog {ADDERS}; chparam -set W {width} adders; {mapping}; write_json {out}"
    assert yosys(script, tmp_path / f"synth{width}.log") == 0
    return out


def trim(source, target):
    result = subprocess.run([sys.executable, str(TRIM), str(source), str(target)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    found = re.search(r"(\d+) unused COUT opened, (\d+) unused carry-in opened", result.stdout)
    assert found, result.stdout
    return int(found.group(1)), int(found.group(2))


def prove(tmp_path, netlist, width):
    """0 when the netlist equals the RTL for every input and every value of its opened carry-ins."""
    data = json.loads(Path(netlist).read_text())
    module = data["modules"]["adders"]
    # an opened output drives a net of its own with no load; an opened carry-in stays x and is made free below
    last = max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for k, bit in enumerate(bits):
                    if bit == "x":
                        last += 1
                        bits[k] = last
    proof_netlist = tmp_path / f"proof{width}.json"
    proof_netlist.write_text(json.dumps({"creator": data.get("creator", ""), "modules": {"adders": module}}))
    script = (f"read_json {proof_netlist}; rename adders gate; setattr -mod -unset top gate; "
              f"read_verilog {ADDERS}; chparam -set W {width} adders; rename adders gold; "
              "read_verilog -D NO_INCLUDES +/lattice/cells_sim_ecp5.v; hierarchy -check; setundef -anyseq gate; "
              "flatten; proc; techmap; opt -fast; miter -equiv -flatten -make_assert gold gate miter; "
              "hierarchy -top miter; sat -verify -prove-asserts miter")
    return yosys(script, tmp_path / f"proof{width}.log")


def comb_cells(netlist, log):
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--out-of-context", "--pack-only",
                             "--json", str(netlist), "-l", str(log)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr[-2000:]
    found = re.search(r"TRELLIS_COMB:\s+(\d+)/", Path(log).read_text())
    assert found, "no TRELLIS_COMB figure in the nextpnr log"
    return int(found.group(1))


@pytest.mark.parametrize("width", WIDTHS)
def test_mapped_and_trimmed_adders_equal_rtl(tmp_path, width):
    netlist = synthesize(tmp_path, width)
    trimmed = tmp_path / "trimmed.json"
    opened_cout, opened_cin = trim(netlist, trimmed)
    assert opened_cout > 0 and opened_cin > 0
    assert prove(tmp_path, trimmed, width) == 0


def test_wrong_generated_carry_fails(tmp_path):
    text = MAP.read_text()
    assert ": carry_in;" in text
    planted = tmp_path / "carry_map_planted.v"
    planted.write_text(text.replace(": carry_in;", ": !carry_in;"))
    netlist = synthesize(tmp_path, 7, carry_map=planted)
    trimmed = tmp_path / "trimmed.json"
    trim(netlist, trimmed)
    assert prove(tmp_path, trimmed, 7) != 0


def test_carry_in_still_used_fails(tmp_path):
    # every constant carry-in of the standard mapping is read by its chain's low half
    netlist = synthesize(tmp_path, 8, mapped=False)
    module = load_trim()
    module.carry_in_unused = lambda *args: True
    data = json.loads(netlist.read_text())
    module.trim(data)
    planted = tmp_path / "planted.json"
    planted.write_text(json.dumps(data))
    assert prove(tmp_path, planted, 8) != 0


def test_feed_cells_gone(tmp_path):
    standard = synthesize(tmp_path, 12, mapped=False)
    mapped = synthesize(tmp_path, 12)
    trimmed = tmp_path / "trimmed.json"
    trim(mapped, trimmed)
    before = comb_cells(standard, tmp_path / "standard.log")
    after = comb_cells(trimmed, tmp_path / "trimmed.log")
    # ten adders of 12 or 13 bits: at least a feed-out on each of the seven with no carry out, a feed-in on each
    # of the eight with a constant carry-in and a constant BI, less a LUT for each low sum bit
    assert after <= before - 20, (before, after)


def cell(cout=1, cin="0", s0=2, init="0000000000001000", inject="NO", pins=("1", "1", "1", "1")):
    connections = {"COUT": [cout], "CIN": [cin], "S0": [s0], "S1": [9]}
    connections.update({pin + "0": [bit] for pin, bit in zip("ABCD", pins)})
    directions = {port: "output" if port in ("COUT", "S0", "S1") else "input" for port in connections}
    return {"type": "CCU2C", "parameters": {"INIT0": init, "INJECT1_0": inject}, "port_directions": directions,
            "connections": connections}


def netlist_of(cells, outputs=()):
    return {"modules": {"top": {"ports": {"y": {"direction": "output", "bits": list(outputs)}}, "cells": cells,
                                "netnames": {}}}}


def test_trim_keeps_what_is_used():
    module = load_trim()
    data = netlist_of({
        "gen": cell(cout=10, s0=11),                               # generating half, carry out leaves by a port
        "used_sum": cell(cout=12, s0=13),                          # S0 read by the LUT below
        "half_used": cell(cout=14, s0=15, init="1001011010101010"),  # an adder's low half reads its carry-in
        "lut": {"type": "LUT4", "parameters": {}, "port_directions": {"A": "input", "Z": "output"},
                "connections": {"A": [13], "Z": [16]}},
    }, outputs=[10])
    module.trim(data)
    cells = data["modules"]["top"]["cells"]
    assert cells["gen"]["connections"]["COUT"] == [10] and cells["gen"]["connections"]["CIN"] == ["x"]
    assert cells["used_sum"]["connections"]["CIN"] == ["0"]
    assert cells["used_sum"]["connections"]["COUT"] == ["x"]
    assert cells["half_used"]["connections"]["CIN"] == ["0"]


@pytest.mark.parametrize("broken", ["no_init", "no_cin", "no_modules", "not_json", "missing"])
def test_trim_fails_on_bad_netlists(tmp_path, broken):
    source = tmp_path / "in.json"
    data = netlist_of({"c": cell()})
    if broken == "no_init":
        del data["modules"]["top"]["cells"]["c"]["parameters"]["INIT0"]
    elif broken == "no_cin":
        del data["modules"]["top"]["cells"]["c"]["connections"]["CIN"]
    elif broken == "no_modules":
        data = {"modules": {}}
    if broken == "not_json":
        source.write_text("{ not json")
    elif broken != "missing":
        source.write_text(json.dumps(data))
    result = subprocess.run([sys.executable, str(TRIM), str(source), str(tmp_path / "out.json")],
                            capture_output=True, text=True)
    assert result.returncode == 1 and "carry_trim: FAIL" in result.stderr
    assert not (tmp_path / "out.json").exists()


def test_tools_present():
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is not on PATH"
