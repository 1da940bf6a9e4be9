import os
import re
from dataclasses import dataclass

from .files import FormatError

ERRORS = 0x003
STATUS = 0x002
SWATH_ROWS = 0x004
ROW_COMPLETE = 0x005
SLEW_RATE = 0x010
LINK_STATUS = 0x080
LINE_COUNT = 0x090
CRC_ERRORS = 0x0A0
LOSS_COUNT = 0x0B0
POS_SAMPLES = 0x0C0
POS_ERRORS = 0x0C1
POS_LOSSES = 0x0C2
ROWS_SENT = 0x0D0
ROWS_DROPPED = 0x0D2
PARITY_ERRORS = 0x0D4
FIFO_OVERFLOWS = 0x0E0
BUFFER_FULL_STALLS = 0x0F0

LOCKED, LOST = 1, 2
OFFSET_MASK = 0xF00


@dataclass
class Expected:
    name: str
    low: int
    high: int
    mask: int = 0xFFFFFFFF

    def holds(self, value):
        value &= self.mask
        return self.low & self.mask <= value <= self.high & self.mask

    def text(self):
        wanted = f"{self.low:08x}" if self.low == self.high else f"{self.low} to {self.high}"
        return wanted + ("" if self.mask == 0xFFFFFFFF else f" under mask {self.mask:08x}")


def read_registers(path):
    # the end-of-run readback: addr data status, 3 hex, 8 hex, decimal
    if not os.path.isfile(path):
        raise FormatError(f"{path}: missing (the register readback at the end of the run)")
    values = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            stripped = text.strip()
            if not stripped:
                continue
            match = re.fullmatch(r"([0-9a-fA-F]{3})\s+([0-9a-fA-F]{8})\s+(\d)", stripped)
            if not match:
                raise FormatError(f"{path}:{number}: cannot parse '{text.rstrip()[:80]}'")
            values[int(match[1], 16)] = (int(match[2], 16), int(match[3]))
    return values


@dataclass
class LinkRecord:
    # what the receiver model gives for one beamlet, over every release that matches the run
    good_low: int
    good_high: int
    bad: int
    losses: int
    locked_at_end: bool


@dataclass
class PositionRecord:
    samples_low: int
    samples_high: int
    errors: int
    losses: int
    locked_at_end: bool


def expected_registers(settings, links, position, sides, clocks_at_end, slew_rate):
    # expected end-of-run value of the link-health state and of every counter
    # sides: per transmit side (rows sent, rows dropped, in reset at the end)
    expected = {
        ERRORS: Expected("ERRORS", 0, 0, ~0x8 & 0xFFFFFFFF),
        BUFFER_FULL_STALLS: Expected("BUFFER_FULL_STALLS", 0, 0),
        SWATH_ROWS: Expected("SWATH_ROWS", settings.swath_rows, settings.swath_rows),
        ROW_COMPLETE: Expected("ROW_COMPLETE", settings.swath_rows, settings.swath_rows),
        SLEW_RATE: Expected("SLEW_RATE", slew_rate, slew_rate),
    }
    # bit 3 (position invalid) is left out, because the registers do not say whether it follows the link
    # state or the last line placed
    status = 0x2
    status |= 0x4 if position.locked_at_end else 0
    status |= (clocks_at_end[0] << 4) | (clocks_at_end[1] << 5)
    status |= (sides[0][2] << 6) | (sides[1][2] << 7)
    expected[STATUS] = Expected("STATUS", status, status, ~0x8 & 0xFFFFFFFF)

    for b, link in enumerate(links):
        state = LOCKED if link.locked_at_end else LOST
        expected[LINK_STATUS + b] = Expected(f"LINK_STATUS_{b}", state, state, ~OFFSET_MASK & 0xFFFFFFFF)
        expected[LINE_COUNT + b] = Expected(f"LINE_COUNT_{b}", link.good_low, link.good_high)
        expected[CRC_ERRORS + b] = Expected(f"CRC_ERRORS_{b}", link.bad, link.bad)
        expected[LOSS_COUNT + b] = Expected(f"LOSS_COUNT_{b}", link.losses, link.losses)
        expected[FIFO_OVERFLOWS + b] = Expected(f"FIFO_OVERFLOWS_{b}", 0, 0)

    expected[POS_SAMPLES] = Expected("POS_SAMPLES", position.samples_low, position.samples_high)
    expected[POS_ERRORS] = Expected("POS_ERRORS", position.errors, position.errors)
    expected[POS_LOSSES] = Expected("POS_LOSSES", position.losses, position.losses)

    for side, name in enumerate("LR"):
        sent, dropped, _ = sides[side]
        expected[ROWS_SENT + side] = Expected(f"ROWS_SENT_{name}", sent, sent)
        expected[ROWS_DROPPED + side] = Expected(f"ROWS_DROPPED_{name}", dropped, dropped)
        expected[PARITY_ERRORS + side] = Expected(f"PARITY_ERRORS_{name}", 0, 0)
    return expected


def check_registers(expected, values):
    # (message or None) per register, in address order
    results = []
    for address in sorted(expected):
        want = expected[address]
        if address not in values:
            results.append(f"{want.name} ({address:03x}) was not read at the end of the run")
            continue
        value, status = values[address]
        if status != 0:
            results.append(f"{want.name} ({address:03x}) read with status {status}")
        elif not want.holds(value):
            results.append(f"{want.name} ({address:03x}) reads {value:08x}, model expects {want.text()}")
        else:
            results.append(None)
    return results
