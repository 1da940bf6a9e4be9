import json
import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "crossing_check.py"
CASES = ROOT / "tests" / "cases" / "crossings"
LIBRARY = [ROOT / "rtl" / "lib" / "sync_bit.sv", ROOT / "rtl" / "lib" / "reset_sync.sv"]
BUILD = Path(os.environ.get("BUILD", ROOT / "build")) / "crossings" / "unit"

# each design case with its table and the violations it must raise
STRUCTURAL_CASES = {
    "unlisted": ("crossing_unlisted", {"unlisted", "unused"}),
    "logic": ("crossing_logic", {"logic"}),
    "two_domains": ("crossing_two_domains", {"logic"}),
    "fanout": ("crossing_fanout", {"fanout"}),
    "hold": ("crossing_hold", {"hold"}),
    "async_pin": ("crossing_async_pin", {"async_pin"}),
    "reset_data": ("crossing_reset_data", {"reset_data"}),
    "reset_chain": ("crossing_reset_chain", {"reset_chain"}),
    "unused": ("crossing_good", {"unused"}),
    "gated_clock": ("crossing_gated_clock", {"error"}),
    "bad_bound": ("crossing_good", {"error"}),
}

ROUTED_TABLE = ("--table", CASES / "routed_table.tsv", "--domains", CASES / "routed_domains.tsv")
ROUTED_CASES = {
    "routed_over.json": {"over"},
    "routed_second_over.json": {"over"},
    "routed_unbounded.json": {"unbounded"},
    "routed_unmatched.json": {"unmatched"},
    "routed_renamed.json": {"unmatched", "unrouted"},
    "routed_unrouted.json": {"unrouted"},
    "routed_incomplete.json": {"incomplete"},
    "routed_declared.json": {"declared"},
    "routed_unknown_clock.json": {"error"},
    "routed_no_crossing.json": {"error"},
    "routed_no_paths.json": {"error"},
    "routed_no_detail.json": {"error"},
    "routed_no_setup.json": {"error"},
    "routed_missing_delay.json": {"error"},
    "routed_unparsed.json": {"error"},
    "routed_truncated.json": {"error"},
}


def run_check(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)
    tags = {line.split("[", 1)[1].split("]", 1)[0] for line in result.stderr.splitlines()
            if line.startswith("crossing_check: [")}
    return result, tags


ELABORATED = set()


def netlist(design):
    path = BUILD / design / "netlist.json"
    if design not in ELABORATED:
        arguments = ["elaborate", "--out", path, "--top", design]
        for source in [CASES / f"{design}.sv"] + LIBRARY:
            arguments += ["--source", source]
        result, _ = run_check(*arguments)
        if result.returncode != 0:
            raise AssertionError(f"elaboration of {design} failed: {result.stderr}")
        ELABORATED.add(design)
    return path


def structural(design, table):
    return run_check("--table", CASES / table, "--domains", CASES / "domains.tsv", "structural",
                     "--netlist", netlist(design), "--top", design, "--listing", BUILD / design / "listing.tsv")


class StructuralTest(unittest.TestCase):
    def test_good_design_passes(self):
        result, tags = structural("crossing_good", "crossing_good.tsv")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertFalse(tags)
        self.assertIn("structural check passed", result.stdout)

    def test_bad_cases_fail(self):
        for case, (design, expected) in STRUCTURAL_CASES.items():
            with self.subTest(case=case):
                result, tags = structural(design, f"crossing_{case}.tsv")
                self.assertNotEqual(result.returncode, 0, f"{case} passed")
                self.assertEqual(tags, expected, result.stderr)

    def test_every_case_is_listed(self):
        tables = {path.stem[len("crossing_"):] for path in CASES.glob("crossing_*.tsv")}
        self.assertEqual(tables, set(STRUCTURAL_CASES) | {"good"})

    def test_missing_netlist_fails(self):
        result, tags = run_check("structural", "--netlist", CASES / "no_such_netlist.json",
                                 "--listing", BUILD / "missing.tsv")
        self.assertNotEqual(result.returncode, 0)
        self.assertEqual(tags, {"error"})

    def test_missing_source_fails(self):
        result, tags = run_check("elaborate", "--out", BUILD / "missing" / "netlist.json", "--top", "missing",
                                 "--source", CASES / "no_such_design.sv")
        self.assertNotEqual(result.returncode, 0)
        self.assertEqual(tags, {"error"})


class RoutedTest(unittest.TestCase):
    def routed(self, name, *table):
        BUILD.mkdir(parents=True, exist_ok=True)
        return run_check(*(table or ROUTED_TABLE), "routed", "--report", CASES / name,
                         "--summary", BUILD / f"{Path(name).stem}.tsv")

    def test_good_report_passes(self):
        result, tags = self.routed("routed_good.json")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertFalse(tags)
        summary = (BUILD / "routed_good.tsv").read_text()
        self.assertIn("completion\tpath\t2\tproc_clk -> tx_clk[0]\t8.000\t3.700\t", summary)
        self.assertIn("control\tpath\t2\t(launch not named) -> tx_clk[0]\t8.000\t2.500\t", summary)
        self.assertIn("row_pixels\tmemory\t0\t", summary)

    def test_bad_reports_fail(self):
        for name, expected in ROUTED_CASES.items():
            with self.subTest(case=name):
                result, tags = self.routed(name)
                self.assertNotEqual(result.returncode, 0, f"{name} passed")
                self.assertEqual(tags, expected, result.stderr)

    def test_bound_cut_below_the_routed_delay_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            table = Path(folder) / "table.tsv"
            text = (CASES / "routed_table.tsv").read_text()
            table.write_text(text.replace("\tpath\tmin(src,dst)\tone bit in flight\n", "\tpath\t3.0\tone bit in flight\n", 1))
            result, tags = self.routed("routed_good.json", "--table", table, "--domains", CASES / "routed_domains.tsv")
            self.assertNotEqual(result.returncode, 0)
            self.assertEqual(tags, {"over"}, result.stderr)
            self.assertIn("completion: proc_clk -> tx_clk[0]", result.stderr)

    def test_timing_column_is_checked(self):
        with tempfile.TemporaryDirectory() as folder:
            table = Path(folder) / "table.tsv"
            table.write_text((CASES / "routed_table.tsv").read_text().replace("\tmemory\t", "\tram\t"))
            result, tags = self.routed("routed_good.json", "--table", table, "--domains", CASES / "routed_domains.tsv")
            self.assertNotEqual(result.returncode, 0)
            self.assertEqual(tags, {"error"})

    def test_unit_report_needs_its_prefix(self):
        result, tags = run_check(*ROUTED_TABLE, "routed", "--report", CASES / "routed_unit.json",
                                 "--prefix", "core.buffer.", "--summary", BUILD / "routed_unit.tsv")
        self.assertEqual(result.returncode, 0, result.stderr)
        result, tags = self.routed("routed_unit.json")
        self.assertNotEqual(result.returncode, 0)
        self.assertEqual(tags, {"unmatched", "unrouted"})

    def test_every_case_is_listed(self):
        present = {path.name for path in CASES.glob("routed_*.json")}
        self.assertEqual(present, set(ROUTED_CASES) | {"routed_good.json", "routed_unit.json"})

    def test_cases_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = Path(folder) / "make_routed_cases.py"
            copy.write_text((CASES / "make_routed_cases.py").read_text())
            subprocess.run([sys.executable, str(copy)], check=True)
            for path in Path(folder).glob("routed_*.json"):
                self.assertEqual(path.read_text(), (CASES / path.name).read_text(), path.name)


class TableTest(unittest.TestCase):
    def test_committed_tables_load(self):
        BUILD.mkdir(parents=True, exist_ok=True)
        result, tags = run_check("rst", "--out", BUILD / "crossings_table.rst")
        self.assertEqual(result.returncode, 0, result.stderr)
        text = (BUILD / "crossings_table.rst").read_text()
        self.assertTrue(text.startswith(".. generated by scripts/crossing_check.py"))

    def test_bound_expression_is_checked(self):
        with tempfile.TemporaryDirectory() as folder:
            table = Path(folder) / "table.tsv"
            rows = (CASES / "crossing_good.tsv").read_text().replace("\t2*dst\t", "\t__import__('os')\t")
            table.write_text(rows)
            result, tags = run_check("--table", table, "--domains", CASES / "domains.tsv", "rst",
                                     "--out", Path(folder) / "out.rst")
            self.assertNotEqual(result.returncode, 0)
            self.assertEqual(tags, {"error"})


if __name__ == "__main__":
    unittest.main()
