import math
from dataclasses import dataclass, field
from fractions import Fraction

from .arith import wrap_signed

CONTROL = 0x001
ERRORS = 0x003
SWATH_ROWS = 0x004
SOFT_RESET = 0x006
Y_ORIGIN = 0x008
Y_SCALE = 0x009
X_ORIGIN = 0x00A
X_SCALE = 0x00B
POS_LATENCY = 0x00C
SEAM_DX_LIMIT = 0x00D
FILL_VALUE = 0x00E
PIXEL_SLOPE = 0x00F
SLEW_RATE = 0x010
STAGGER = 0x020
OFFSET = 0x030
GAIN = 0x040
BAD_COLUMNS = 0x200

BEAMLETS = 16
MAP_WORDS = 4
STAGGER_LIMIT = 48
PIXEL_SLOPE_LIMIT = 516
SLEW_RATE_RESET = 0x00045E7B

# Worst row time T in proc_clk cycles, derived for an owner of both seams with nine normalised columns
# (Correction and resampler, Cycle budget). SLEW_LIMIT keeps 2 % of margin on it at +5 % velocity.
ROW_TIME = Fraction("271.0")
ROW_MARGIN = Fraction(102, 100)
PEAK_ROWS_PER_LINE = Fraction(105, 100)
LINE_CYCLES = 300
SLEW_LIMIT = math.floor(2**32 * (1 / (ROW_MARGIN * ROW_TIME) - PEAK_ROWS_PER_LINE / LINE_CYCLES))

RESET_VALUES = {
    SWATH_ROWS: 0,
    Y_ORIGIN: 0,
    Y_SCALE: 0x10000,
    X_ORIGIN: 0,
    X_SCALE: 0x10000,
    POS_LATENCY: 0,
    SEAM_DX_LIMIT: 128,
    FILL_VALUE: 0,
    PIXEL_SLOPE: 492,
    SLEW_RATE: SLEW_RATE_RESET,
}
for _b in range(BEAMLETS):
    RESET_VALUES[STAGGER + _b] = 0
    RESET_VALUES[OFFSET + _b] = 0
    RESET_VALUES[GAIN + _b] = 0x4000
    for _w in range(MAP_WORDS):
        RESET_VALUES[BAD_COLUMNS + MAP_WORDS * _b + _w] = 0


def stored(address, data):
    # the value that a register keeps for a write, with the clamps of the register bank
    data &= 0xFFFFFFFF
    if STAGGER <= address < STAGGER + BEAMLETS:
        return min(data, STAGGER_LIMIT)
    if address == PIXEL_SLOPE:
        return min(data, PIXEL_SLOPE_LIMIT)
    if address == SLEW_RATE:
        return min(data, SLEW_LIMIT)
    return data


def is_start(address, data):
    # ABORT in the same write wins, and that START copies nothing
    return address == CONTROL and data & 1 and not data & 2


@dataclass
class SwathSettings:
    swath_rows: int
    y_origin: int
    y_scale: int
    x_origin: int
    x_scale: int
    pos_latency: int
    seam_dx_limit: int
    fill_value: int
    pixel_slope: int
    slew_rate: int
    stagger: list = field(default_factory=list)
    offset: list = field(default_factory=list)
    gain: list = field(default_factory=list)
    bad_columns: list = field(default_factory=lambda: [0] * BEAMLETS)
    start_ns: int = 0

    def owner(self, seam):
        return seam + 1 if self.stagger[seam + 1] >= self.stagger[seam] else seam

    def bad(self, beamlet):
        # the map in force of one beamlet, one flag per column
        word = self.bad_columns[beamlet]
        return [bool(word >> column & 1) for column in range(128)]

    def bad_list(self, beamlet):
        return [column for column in range(128) if self.bad_columns[beamlet] >> column & 1]


def settings_from(values, start_ns=0):
    return SwathSettings(
        swath_rows=values[SWATH_ROWS] & 0xFFFFFF,
        y_origin=wrap_signed(values[Y_ORIGIN], 28),
        y_scale=values[Y_SCALE] & 0x3FFFF,
        x_origin=wrap_signed(values[X_ORIGIN], 24),
        x_scale=values[X_SCALE] & 0x3FFFF,
        pos_latency=wrap_signed(values[POS_LATENCY], 16),
        seam_dx_limit=values[SEAM_DX_LIMIT] & 0x3FF,
        fill_value=values[FILL_VALUE] & 0xFF,
        pixel_slope=values[PIXEL_SLOPE] & 0x3FF,
        slew_rate=values[SLEW_RATE] & 0xFFFFFFFF,
        stagger=[values[STAGGER + b] & 0x3F for b in range(BEAMLETS)],
        offset=[values[OFFSET + b] & 0x3FF for b in range(BEAMLETS)],
        gain=[values[GAIN + b] & 0xFFFF for b in range(BEAMLETS)],
        bad_columns=[sum(values[BAD_COLUMNS + MAP_WORDS * b + w] << (32 * w) for w in range(MAP_WORDS))
                     for b in range(BEAMLETS)],
        start_ns=start_ns,
    )


def settings_of_swaths(writes):
    # shadow values and bad-column maps of every swath by the order in which the bank took the writes, so a swath
    # takes every write listed before its START and a write taken after it belongs to the next swath
    values = dict(RESET_VALUES)
    swaths = []
    for time, address, data in writes:
        if is_start(address, data):
            swaths.append(settings_from(values, time))
        elif address in values:
            values[address] = stored(address, data)
    if not swaths:
        raise ValueError("no START among the register writes")
    return swaths


def settings_at_start(writes):
    return settings_of_swaths(writes)[0]


def value_at_end(writes, address):
    # what a read returns after the last write, the value stored and not the one in force
    value = RESET_VALUES[address]
    for _, written, data in writes:
        if written == address:
            value = stored(address, data)
    return value
