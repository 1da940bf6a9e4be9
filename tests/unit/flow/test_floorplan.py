"""The whole-design floorplan on a made-up device and netlist, in place of nextpnr's context."""

from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
SCRIPT = (ROOT / "flow/floorplan.py").read_text()

EBR_ROWS = (22, 46, 70, 82)
MULT_ROWS = (10, 34, 58)
OTHER_CELLS = ["core.registers.gain_TRELLIS_FF_Q_3", "core.position.interp.history_LUT4_Z_2"]
INTERPOLATOR_RAMS = ["history.0.0", "history.0.1", "history.0.2", "history.0.3", "raw_history.0.0", "raw_history.0.1",
                     "reciprocals.0.0"]
INTERPOLATOR_PRODUCTS = ["convert.multiply", "fraction_multiply", "guess_multiply", "guess_multiply_prev",
                         "rewrite_low_multiply", "rewrite_high_multiply", "x_mac.multiplier", "y_mac.multiplier"]


class Location:
    def __init__(self, x, y, z):
        self.x, self.y, self.z = x, y, z


class Cell:
    def __init__(self, cell_type):
        self.type = cell_type
        self.attrs = {}

    def setAttr(self, key, value):
        self.attrs[key] = value


class Cells(dict):
    def __iter__(self):
        return iter(list(self.items()))


class Context:
    def __init__(self, names):
        self.bels = []
        for y in EBR_ROWS:
            self.bels += [("DP16KD", x, y, 0) for x in range(4, 124, 2)]
        for y in MULT_ROWS:
            self.bels += [("MULT18X18D", x, y, 0) for x in range(4, 124, 2)]
        self.cells = Cells({name: Cell(kind) for name, kind in names})

    def getBels(self):
        return self.bels

    def getBelType(self, bel):
        return bel[0]

    def getBelLocation(self, bel):
        return Location(*bel[1:])


def netlist(drop=None):
    names = []
    for side in range(2):
        for link in range(8):
            names.append((f"core.receive[{side}].links.beamlet[{link}].line_fifo.ram", "DP16KD"))
    for beamlet in range(16):
        prefix = f"core.beamlet[{beamlet}].resampler_b"
        for part in ("history.copy_a", "history.copy_b", "weight_table", "row_buffer.copy_a", "row_buffer.copy_b"):
            names.append((f"{prefix}.{part}.ram", "DP16KD"))
        for bank_index in range(4):
            names.append((f"core.buffer.segment[{beamlet}].store.bank[{bank_index}].ram", "DP16KD"))
        names.append((f"{prefix}.intake.product", "MULT18X18D"))
        names.append((f"{prefix}.seams.product", "MULT18X18D"))
        for index in range(2):
            names.append((f"{prefix}.along.product_{index}", "MULT18X18D"))
            names.append((f"{prefix}.across.product_{index}", "MULT18X18D"))
    for seam in range(15):
        names.append((f"core.seam[{seam}].halo.ram", "DP16KD"))
    names += [(f"core.pos_interp_0.{memory}", "DP16KD") for memory in INTERPOLATOR_RAMS]
    names += [(f"core.pos_interp_0.{product}", "MULT18X18D") for product in INTERPOLATOR_PRODUCTS]
    names += [(name, "TRELLIS_FF") for name in OTHER_CELLS]
    return [(name, kind) for name, kind in names if name != drop]


def run(names):
    context = Context(names)
    exec(compile(SCRIPT, "floorplan.py", "exec"), {"ctx": context})
    return context


def test_every_block_ram_and_multiplier_of_the_strips_is_fixed():
    context = run(netlist())
    fixed = [name for name, cell in context.cells if "BEL" in cell.attrs]
    assert len(fixed) == 48 + 31 + 48 + 48 + 16 + 32 + 48 + 7 + 8
    for name in OTHER_CELLS:
        assert "BEL" not in context.cells[name].attrs
    assert len({cell.attrs["BEL"] for name, cell in context.cells if "BEL" in cell.attrs}) == len(fixed)


def test_strips_follow_the_beamlet_order():
    context = run(netlist())
    columns = []
    for beamlet in range(16):
        bel = context.cells[f"core.beamlet[{beamlet}].resampler_b.history.copy_a.ram"].attrs["BEL"]
        columns.append(eval(bel)[1])
    assert columns == sorted(columns) and len(set(columns)) == 16


def test_a_missing_block_ram_fails():
    with pytest.raises(RuntimeError, match="expected 48"):
        run(netlist(drop="core.beamlet[3].resampler_b.history.copy_b.ram"))


def test_the_interpolator_sits_at_the_centre():
    context = run(netlist())
    for names, kind, row in ((INTERPOLATOR_RAMS, "DP16KD", 46), (INTERPOLATOR_PRODUCTS, "MULT18X18D", 34)):
        bels = [eval(context.cells[f"core.pos_interp_0.{name}"].attrs["BEL"]) for name in names]
        assert {bel[0] for bel in bels} == {kind} and {bel[2] for bel in bels} == {row}
        assert max(abs(bel[1] - 62) for bel in bels) <= len(names) + 1


def test_a_missing_interpolator_cell_fails():
    with pytest.raises(RuntimeError, match="interpolator cells of MULT18X18D, expected 8"):
        run(netlist(drop="core.pos_interp_0.guess_multiply"))
