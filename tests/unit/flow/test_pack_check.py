"""The packed area check on made-up nextpnr logs."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]


def log(tmp_path, comb=55452, ebr=181, mult=100, drop=None, header=True):
    rows = {"TRELLIS_IO": (55, 365), "DP16KD": (ebr, 208), "MULT18X18D": (mult, 156),
            "TRELLIS_FF": (52868, 83640), "TRELLIS_COMB": (comb, 83640), "TRELLIS_RAMW": (827, 10455)}
    lines = ["Info: Logic utilisation before packing:", "Info: \t     TRELLIS_COMB:   1/  2   50%"]
    if header:
        lines.append("Info: Device utilisation:")
    for cell, (used, total) in rows.items():
        if cell != drop:
            lines.append(f"Info: \t{cell:>20s}:  {used:6d}/ {total:6d}    {100 * used // total}%")
    lines += ["", "Info: Program finished normally."]
    path = tmp_path / "pack.log"
    path.write_text("\n".join(lines) + "\n")
    return path


def check(path, *extra):
    command = [sys.executable, str(ROOT / "flow/pack_check.py"), str(path), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_a_design_within_its_budgets_passes(tmp_path):
    result = check(log(tmp_path))
    assert result.returncode == 0, result.stderr
    assert "TRELLIS_COMB     55452  budget   60000  within" in result.stdout


def test_a_design_over_60000_cells_fails(tmp_path):
    assert check(log(tmp_path, comb=60001)).returncode == 1


def test_too_many_block_rams_fail(tmp_path):
    assert check(log(tmp_path, ebr=191)).returncode == 1


def test_a_tighter_limit_fails_the_same_log(tmp_path):
    assert check(log(tmp_path), "--comb-limit", "50000").returncode == 1


def test_a_missing_count_fails(tmp_path):
    result = check(log(tmp_path, drop="TRELLIS_COMB"))
    assert result.returncode == 1 and "TRELLIS_COMB missing" in result.stderr


def test_a_log_without_the_packed_figures_fails(tmp_path):
    result = check(log(tmp_path, header=False))
    assert result.returncode == 1 and "no device utilisation" in result.stderr


def test_a_missing_log_fails(tmp_path):
    assert check(tmp_path / "absent.log").returncode == 1
