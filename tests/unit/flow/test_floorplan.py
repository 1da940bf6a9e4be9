"""The whole-design floorplan on a made-up device and netlist, in place of nextpnr's context."""

from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[3]
SCRIPT = (ROOT / "flow/floorplan.py").read_text()

EBR_ROWS = (22, 46, 70, 82)
MULT_ROWS = (10, 34, 58)
OTHER_CELLS = ["core.registers.gain_TRELLIS_FF_Q_3", "core.position.interp.history_LUT4_Z_2"]


class Location:
    def __init__(self, x, y, z):
        self.x, self.y, self.z = x, y, z


class Cell:
    def __init__(self, name, cell_type):
        self.name = name
        self.type = cell_type
        self.attrs = {}
        self.ports = Ports()

    def setAttr(self, key, value):
        self.attrs[key] = value


class PortRef:
    def __init__(self, cell):
        self.cell = cell


class Net:
    def __init__(self, name):
        self.name = name
        self.driver = PortRef(None)
        self.users = []


class Port:
    def __init__(self, net):
        self.net = net


class Ports(dict):
    def __iter__(self):
        return iter(list(self.items()))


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
        self.cells = Cells({name: Cell(name, kind) for name, kind, _ in names})
        self.nets = {}
        self.regions = {}
        self.constrained = {}
        for name, kind, pins in names:
            for pin, (net_name, driving) in pins.items():
                net = self.nets.setdefault(net_name, Net(net_name))
                cell = self.cells[name]
                cell.ports[pin] = Port(net)
                if driving:
                    net.driver = PortRef(cell)
                else:
                    net.users.append(PortRef(cell))

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        assert region in self.regions
        self.constrained[cell] = region

    def getBels(self):
        return self.bels

    def getBelType(self, bel):
        return bel[0]

    def getBelLocation(self, bel):
        return Location(*bel[1:])


# the capture side of the position link on pos_clk, and its proc_clk side, which stays out of the box
CAPTURE_CELLS = ["core.link_pos_reset_copy.local_reset_TRELLIS_FF_Q", "core.position_link.second_TRELLIS_FF_Q",
                 "core.position_link.word_fifo.memory.0.0"] + \
                [f"core.position_link.word_fifo.write_count_TRELLIS_FF_Q_{i}" for i in range(20)]
CAPTURE_LOGIC = "core.position_link.word_fifo.write_step_LUT4_Z"
PROC_CELLS = ["core.position_link.receiver.mode_TRELLIS_FF_Q", "core.position_link.receiver.snap_LUT4_Z"]


def position_cells(fifo_clock):
    cells = []
    for name in CAPTURE_CELLS:
        kind = "TRELLIS_DPR16X4" if "memory" in name else "TRELLIS_FF"
        clock = fifo_clock if "word_fifo" in name else "pos_clk"
        pins = {"WCK" if kind == "TRELLIS_DPR16X4" else "CLK": (clock, False)}
        if name.endswith("write_count_TRELLIS_FF_Q_0"):
            pins["DI"] = ("write_step", False)
        cells.append((name, kind, pins))
    cells.append((CAPTURE_LOGIC, "LUT4", {"Z": ("write_step", True)}))
    cells.append((PROC_CELLS[0], "TRELLIS_FF", {"CLK": ("proc_clk", False), "DI": ("snap", False)}))
    cells.append((PROC_CELLS[1], "LUT4", {"Z": ("snap", True)}))
    return cells


def netlist(drop=None, fifo_clock="pos_clk"):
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
    names += [(name, "TRELLIS_FF") for name in OTHER_CELLS]
    cells = [(name, kind, {}) for name, kind in names if name != drop]
    cells += [cell for cell in position_cells(fifo_clock) if cell[0] != drop]
    return cells


def run(names):
    context = Context(names)
    exec(compile(SCRIPT, "floorplan.py", "exec"), {"ctx": context})
    return context


def test_every_block_ram_and_multiplier_of_the_strips_is_fixed():
    context = run(netlist())
    fixed = [name for name, cell in context.cells if "BEL" in cell.attrs]
    assert len(fixed) == 48 + 31 + 48 + 48 + 16 + 32 + 48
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


def test_the_capture_side_of_the_position_link_is_boxed_beside_its_pins():
    context = run(netlist())
    assert set(context.constrained) == set(CAPTURE_CELLS) | {CAPTURE_LOGIC}
    x0, y0, x1, y1 = context.regions["position_capture"]
    assert y0 <= 29 <= y1 and x0 <= 8
    for name, cell in context.cells:
        if "BEL" in cell.attrs:
            _, x, y, _ = eval(cell.attrs["BEL"])
            assert not (x0 <= x <= x1 and y0 <= y <= y1)
    assert not any(y0 <= row <= y1 for row in EBR_ROWS + MULT_ROWS)


def test_a_missing_position_reset_copy_fails():
    with pytest.raises(RuntimeError, match="core.link_pos_reset_copy"):
        run(netlist(drop=CAPTURE_CELLS[0]))


def test_a_capture_side_on_another_clock_fails():
    with pytest.raises(RuntimeError, match="position capture cells"):
        run(netlist(fifo_clock="proc_clk"))
