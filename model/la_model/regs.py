from dataclasses import dataclass, field

from .arith import wrap_signed

CONTROL = 0x001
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

BEAMLETS = 16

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
    SLEW_RATE: 0x00045E7B,
}
for _b in range(BEAMLETS):
    RESET_VALUES[STAGGER + _b] = 0
    RESET_VALUES[OFFSET + _b] = 0
    RESET_VALUES[GAIN + _b] = 0x4000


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
    start_ns: int = 0

    def owner(self, seam):
        return seam + 1 if self.stagger[seam + 1] >= self.stagger[seam] else seam


def settings_at_start(writes):
    # shadow registers as the first START write takes them
    return settings_of_swaths(writes)[0]


def settings_of_swaths(writes, events=()):
    # shadow registers as each START takes them: a START of regs.txt takes the writes before it in the file, and
    # a START made at the end of a swath (start_at_done) the writes queued before the event
    marks = [(index, time_ns) for index, (time_ns, address, data) in enumerate(writes)
             if address == CONTROL and data & 1]
    marks += [(None, time_ns) for time_ns, kind, _ in events if kind == "start_at_done"]
    if not marks:
        raise ValueError("regs.txt has no START write")
    swaths = []
    for mark, start_ns in sorted(marks, key=lambda entry: entry[1]):
        values = dict(RESET_VALUES)
        for index, (time_ns, address, data) in enumerate(writes):
            if index == mark or (mark is None and time_ns >= start_ns):
                break
            if address in values:
                values[address] = data & 0xFFFFFFFF
        swaths.append(SwathSettings(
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
            stagger=[min(values[STAGGER + b] & 0x3F, 48) for b in range(BEAMLETS)],
            offset=[values[OFFSET + b] & 0x3FF for b in range(BEAMLETS)],
            gain=[values[GAIN + b] & 0xFFFF for b in range(BEAMLETS)],
            start_ns=start_ns,
        ))
    return swaths
