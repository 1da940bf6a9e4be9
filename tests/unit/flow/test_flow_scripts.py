"""The timing table, the utilisation summary and the out-of-context summary on made-up inputs."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CLOCKS = {
    "$glbnet$proc_clk": 112.51,
    "$glbnet$rx_clk[0]": 125.0,
    "$glbnet$rx_clk[1]": 125.0,
    "$glbnet$tx_clk[0]": 125.0,
    "$glbnet$tx_clk[1]": 125.0,
    "$glbnet$pos_link_clk$TRELLIS_IO_IN": 200.0,
    "$glbnet$rgmii_rxc$TRELLIS_IO_IN": 125.0,
    "$glbnet$eth_tx_clk": 125.0,
    "osc_global": 25.0,
}


def write_run(folder, achieved=None, constraint=None, extra="", drop=None, crossing="passed", bitstream=True):
    folder.mkdir(parents=True, exist_ok=True)
    if crossing is not None:
        (folder / "crossing.txt").write_text(f"crossing_check: 1547 cross-domain endpoint arrivals\n"
                                             f"crossing_check: routed check {crossing}\n")
    if bitstream:
        (folder / "line_assembler.sha256").write_text("e60b8456" * 8 + "  line_assembler.bit\n")
    lines = ["Info: Routing globals...", "Info: Router2 time 12.0s"]
    for net, target in CLOCKS.items():
        if net == drop:
            continue
        value = (achieved or {}).get(net, target * 1.3)
        limit = (constraint or {}).get(net, target)
        verdict = "PASS" if value >= limit else "FAIL"
        lines.append(f"Info: Max frequency for clock '{net}': {value:.2f} MHz ({verdict} at {limit:.2f} MHz)")
    lines.append("Info: Max delay posedge $glbnet$proc_clk -> posedge $glbnet$tx_clk[0]: 1.20 ns")
    lines.append(extra)
    (folder / "pnr.log").write_text("\n".join(lines) + "\n")


def table(committed, *others):
    command = [sys.executable, str(ROOT / "flow/timing_table.py"), "--committed", str(committed)]
    return subprocess.run(command + [str(other) for other in others], capture_output=True, text=True).returncode


def good_runs(folder, count=3):
    names = [folder / f"good{index}" for index in range(count)]
    for name in names:
        write_run(name)
    return names


def test_committed_and_one_other_met(tmp_path):
    write_run(tmp_path / "seed1")
    write_run(tmp_path / "seed2", achieved={"$glbnet$proc_clk": 100.0})
    write_run(tmp_path / "seed3")
    write_run(tmp_path / "seed4", achieved={"$glbnet$eth_tx_clk": 120.0})
    assert table(tmp_path / "seed1", tmp_path / "seed2", tmp_path / "seed3", tmp_path / "seed4") == 0


def test_fewer_than_three_counted_seeds(tmp_path):
    write_run(tmp_path / "seed1")
    assert table(tmp_path / "seed1", *good_runs(tmp_path, 2)) == 1


def test_committed_seed_missed(tmp_path):
    write_run(tmp_path / "seed1", achieved={"$glbnet$tx_clk[1]": 120.0})
    assert table(tmp_path / "seed1", *good_runs(tmp_path)) == 1


def test_every_other_seed_missed(tmp_path):
    write_run(tmp_path / "seed1")
    write_run(tmp_path / "seed2", achieved={"osc_global": 20.0})
    write_run(tmp_path / "seed3", extra="ERROR: Hold/min time violation for clock 'osc_global':")
    write_run(tmp_path / "seed4", achieved={"$glbnet$proc_clk": 100.0})
    assert table(tmp_path / "seed1", tmp_path / "seed2", tmp_path / "seed3", tmp_path / "seed4") == 1


def test_six_seeds_with_misses_pass_on_the_bar(tmp_path):
    write_run(tmp_path / "seed6")
    write_run(tmp_path / "seed1", achieved={"$glbnet$proc_clk": 106.3}, bitstream=False)
    write_run(tmp_path / "seed3", crossing="failed")
    write_run(tmp_path / "seed2")
    write_run(tmp_path / "seed4", crossing=None)
    write_run(tmp_path / "seed5", extra="ERROR: Hold/min time violation for clock 'osc_global':")
    seeds = [tmp_path / name for name in ("seed6", "seed1", "seed3", "seed2", "seed4", "seed5")]
    table_file = tmp_path / "timing.txt"
    command = [sys.executable, str(ROOT / "flow/timing_table.py"), "--committed", str(seeds[0]), "--table",
               str(table_file)] + [str(seed) for seed in seeds[1:]]
    assert subprocess.run(command, capture_output=True, text=True).returncode == 0
    text = table_file.read_text()
    assert "seed1: proc_clk 106.3 MHz, below 112.5" in text and "seed1: no bitstream" in text
    assert "seed3: routed crossing check failed" in text and "seed4: no routed crossing check" in text
    assert "seed5: 1 hold violation lines" in text
    assert text.count("MISSED") == 4 and text.count("       met") == 2
    assert "release bar: met by seed6 (committed) and seed2" in text
    assert text.split("counted")[1].split()[:6] == ["yes", "yes", "yes", "yes", "shown", "shown"]


def test_only_a_shown_seed_met(tmp_path):
    # the three other seeds after the committed one count, the rest are only shown
    write_run(tmp_path / "seed6")
    for name in ("seed1", "seed3", "seed2", "seed5"):
        write_run(tmp_path / name, achieved={"$glbnet$proc_clk": 110.0})
    write_run(tmp_path / "seed4")
    seeds = [tmp_path / name for name in ("seed6", "seed1", "seed3", "seed2", "seed4", "seed5")]
    table_file = tmp_path / "timing.txt"
    command = [sys.executable, str(ROOT / "flow/timing_table.py"), "--committed", str(seeds[0]), "--table",
               str(table_file)] + [str(seed) for seed in seeds[1:]]
    assert subprocess.run(command, capture_output=True, text=True).returncode == 1
    assert "release bar: missed" in table_file.read_text()


def test_crossing_check_or_bitstream_missed(tmp_path):
    write_run(tmp_path / "seed1", crossing="failed")
    write_run(tmp_path / "seed2")
    write_run(tmp_path / "seed3", bitstream=False)
    write_run(tmp_path / "seed4", crossing=None)
    assert table(tmp_path / "seed1", *good_runs(tmp_path)) == 1
    assert table(tmp_path / "seed3", *good_runs(tmp_path)) == 1
    assert table(tmp_path / "seed2", tmp_path / "seed1", tmp_path / "seed3", tmp_path / "seed4") == 1


def test_clock_constrained_too_low(tmp_path):
    write_run(tmp_path / "seed1", constraint={"$glbnet$proc_clk": 12.0})
    assert table(tmp_path / "seed1", *good_runs(tmp_path)) == 1


def test_unknown_or_missing_clock(tmp_path):
    write_run(tmp_path / "seed1", extra="Info: Max frequency for clock 'mystery': 300.00 MHz (PASS at 12.00 MHz)")
    write_run(tmp_path / "seed2", drop="$glbnet$rx_clk[1]")
    write_run(tmp_path / "seed3")
    write_run(tmp_path / "seed4", drop="$glbnet$proc_clk")
    assert table(tmp_path / "seed1", *good_runs(tmp_path)) == 1
    assert table(tmp_path / "seed3", tmp_path / "seed2", tmp_path / "seed1", tmp_path / "seed4") == 1


def test_missing_or_unrouted_log(tmp_path):
    assert table(tmp_path / "seed1", *good_runs(tmp_path)) == 1
    (tmp_path / "seed3").mkdir()
    (tmp_path / "seed3" / "pnr.log").write_text("Info: Max frequency for clock 'osc_global': 90.00 MHz "
                                                "(PASS at 25.00 MHz)\nERROR: placement failed\n")
    assert table(tmp_path / "seed3", *good_runs(tmp_path)) == 1


def test_utilisation(tmp_path):
    stat = tmp_path / "stat.txt"
    stat.write_text("=== design hierarchy ===\n\n     100   CCU2C\n      64   DP16KD\n    4000   LUT4\n"
                    "      84   MULT18X18D\n      10   TRELLIS_DPR16X4\n    3000   TRELLIS_FF\n")
    result = subprocess.run([sys.executable, str(ROOT / "flow/utilisation.py"), str(stat)],
                            capture_output=True, text=True)
    assert result.returncode == 0
    assert "LUT4            4240" in result.stdout
    stat.write_text("nothing here\n")
    assert subprocess.run([sys.executable, str(ROOT / "flow/utilisation.py"), str(stat)]).returncode == 1


def test_out_of_context_summary(tmp_path):
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"fmax": {"clk": {"achieved": 170.0, "constraint": 167.0}},
                                  "utilization": {"TRELLIS_COMB": {"used": 10, "available": 100}}}))
    command = [sys.executable, str(ROOT / "flow/ooc/core_summary.py"), str(report), "unit"]
    assert subprocess.run(command).returncode == 0
    report.write_text(json.dumps({"fmax": {"clk": {"achieved": 160.0, "constraint": 167.0}},
                                  "utilization": {}}))
    assert subprocess.run(command).returncode == 1
    report.write_text(json.dumps({"fmax": {"mystery": {"achieved": 300.0, "constraint": 12.0}},
                                  "utilization": {}}))
    assert subprocess.run(command).returncode == 1
    report.write_text("{")
    assert subprocess.run(command).returncode == 1
