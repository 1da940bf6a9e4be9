import bisect
from dataclasses import dataclass, field

import numpy

from . import datapath as dp
from .crc import crc16_bytes
from .link_rx import SYNC
from .position import UNPLACED, Placer
from .regs import BEAMLETS, settings_at_start

PACKET_SYNC = (0xB5, 0x4C)
ZONE_LEFT = (0, 1, 2)
ZONE_RIGHT = (125, 126, 127)


class ModelError(Exception):
    pass


@dataclass
class Line:
    beamlet: int
    stamp: int
    number: int
    crc_ok: int
    first: int
    slot: int
    q: numpy.ndarray
    y: int
    x: int
    pos_invalid: bool
    placement: object
    taken_ps: int = None


@dataclass
class SegmentRow:
    beamlet: int
    row: int
    fill: bool
    k: int = None
    d: int = None
    u0: int = None
    dx8: int = 0
    flags: int = 0
    along: numpy.ndarray = None
    pixels: numpy.ndarray = None
    seam_flags: int = 0


@dataclass
class RowResult:
    row: int
    segments: list
    degraded: list = field(default_factory=list)

    def packet(self, lane):
        segment = self.segments[lane]
        flags = segment.flags | segment.seam_flags
        head = bytes(PACKET_SYNC) + self.row.to_bytes(3, "big")
        body = head + bytes(int(v) for v in segment.pixels) + bytes([flags])
        return body + crc16_bytes(body).to_bytes(2, "big")


def pair_lines(beam, beamlet, records):
    # slot of the sent line behind each recorded line, matched by line number in order
    words = beam[:, beamlet]
    syncs = numpy.flatnonzero(words[:-1] == SYNC)
    numbers = words[syncs + 1]
    slots, position = [], 0
    for record in records:
        number = record[2]
        while position < len(syncs) and numbers[position] != number:
            position += 1
        if position >= len(syncs) or syncs[position] + 132 > len(words):
            raise ModelError(f"beamlet {beamlet}: recorded line {number} after slot "
                             f"{slots[-1] if slots else 0} is not in beam.txt")
        slots.append(int(syncs[position]))
        start = syncs[position] + 132
        position = int(numpy.searchsorted(syncs, start))
    return slots


class Model:
    def __init__(self, case, run, settings=None):
        self.case = case
        if settings is None:
            taken = [(time_ps // 1000, address, data) for time_ps, address, data in run.writes] \
                if run.writes is not None else case.writes
            settings = settings_at_start(taken)
        self.settings = settings
        if self.settings.swath_rows == 0:
            raise ModelError("SWATH_ROWS is zero at START")
        self.placer = Placer(self.settings, run.samples, run.locked)
        self.lines = [[] for _ in range(BEAMLETS)]
        self.errors = []

        by_beamlet = [[] for _ in range(BEAMLETS)]
        for record in run.lines:
            if not 0 <= record[0] < BEAMLETS:
                raise ModelError(f"lines.txt: beamlet {record[0]} out of range")
            by_beamlet[record[0]].append(record)
        for b in range(BEAMLETS):
            slots = pair_lines(case.beam, b, by_beamlet[b])
            offset, gain = self.settings.offset[b], self.settings.gain[b]
            stagger = self.settings.stagger[b] << 16
            for record, slot in zip(by_beamlet[b], slots):
                placement = self.placer.place(record[1])
                q = dp.correct(case.beam[slot + 2:slot + 130, b], offset, gain)
                self.lines[b].append(Line(b, record[1], record[2], record[3], record[4], slot, q,
                                          placement.y - stagger, placement.x, placement.invalid, placement,
                                          record[5] if len(record) > 5 else None))
            ys = [line.y for line in self.lines[b] if line.placement.mode != UNPLACED]
            if any(later < earlier for earlier, later in zip(ys, ys[1:])):
                raise ModelError(f"beamlet {b}: line positions are not monotonic")
        # a line before the first sample sorts below every row, so no row takes it
        self.ys = [[-2**39 if line.placement.mode == UNPLACED else line.y for line in self.lines[b]]
                   for b in range(BEAMLETS)]
        self.history_start = []
        for b in range(BEAMLETS):
            starts, current = [], 0
            for index, line in enumerate(self.lines[b]):
                if line.first:
                    current = index
                starts.append(current)
            self.history_start.append(starts)

        self.bad = [numpy.array(self.settings.bad(b), dtype=bool) for b in range(BEAMLETS)]
        self.row_mode = [dict() for _ in range(BEAMLETS)]
        self.row_time = [dict() for _ in range(BEAMLETS)]
        for b, row, fill, *time_ps in run.rows:
            if not 0 <= b < BEAMLETS:
                raise ModelError(f"rows.txt: beamlet {b} out of range")
            if row in self.row_mode[b]:
                self.errors.append(f"beamlet {b} wrote row {row} twice")
            self.row_mode[b][row] = bool(fill)
            self.row_time[b][row] = time_ps[0] if time_ps else None
        self._segment_cache = {}

    def taps_for(self, b, row):
        # index k of the row's base line, or None when lines k - 2 to k + 2 are not all in one history
        ys = self.ys[b]
        k = bisect.bisect_right(ys, row << 16) - 1
        if k < 2 or k + 2 >= len(ys):
            return None
        if self.history_start[b][k + 2] > k - 2:
            return None
        return k

    def segment(self, b, row):
        key = (b, row)
        if key in self._segment_cache:
            return self._segment_cache[key]
        settings = self.settings
        fill = self.row_mode[b].get(row)
        if fill is None:
            raise ModelError(f"beamlet {b} did not write row {row}")
        result = SegmentRow(b, row, fill)
        if fill:
            result.flags = dp.SEGMENT_INVALID
            result.pixels = numpy.full(dp.PIXELS, settings.fill_value, dtype=numpy.int64)
        else:
            k = self.taps_for(b, row)
            if k is None:
                raise ModelError(f"beamlet {b} wrote row {row} in normal mode without lines k-2 to k+2 since lock")
            lines = self.lines[b][k - 2:k + 3]
            d, u0 = dp.along_fraction(lines[2].y, lines[3].y, row)
            along = dp.along_row([line.q for line in lines], u0, settings.pixel_slope)
            dx8, clamped = dp.shift_of(lines[2].x)
            flags = 0
            if not all(line.crc_ok for line in lines):
                flags |= dp.SEGMENT_INVALID
            if any(line.pos_invalid for line in lines):
                flags |= dp.POSITION_INVALID
            if clamped:
                flags |= dp.SHIFT_CLAMPED
            result.k, result.d, result.u0, result.dx8, result.flags = k, d, u0, dx8, flags
            result.along = along
            result.pixels = dp.across_inner(along, dx8, self.bad[b], settings.fill_value)
        self._segment_cache[key] = result
        return result

    def seam_plan(self, seam, row):
        # who writes the two zones of a seam and how, as (owner, other, halo, degraded)
        owner = self.settings.owner(seam)
        other = seam if owner == seam + 1 else seam + 1
        own = self.segment(owner, row)
        neighbour = self.segment(other, row)
        halo = not neighbour.fill
        if not own.fill and halo:
            degraded = abs(own.dx8 - neighbour.dx8) > self.settings.seam_dx_limit
        else:
            degraded = True
        return owner, other, halo, degraded

    def zone_value(self, b, row, c, detail=False):
        # value of column c of segment b, with the rule that produced it
        segment = self.segment(b, row)
        fill_value = self.settings.fill_value
        seam = None
        if c in ZONE_LEFT and b > 0:
            seam = b - 1
        elif c in ZONE_RIGHT and b < BEAMLETS - 1:
            seam = b
        if seam is None:
            if segment.fill:
                return (fill_value, {"rule": "fill"}) if detail else fill_value
            if detail:
                value, info = dp.across_column(c, segment.along, segment.dx8, None, True, self.bad[b], fill_value)
                info["rule"] = "own"
                return value, info
            return int(segment.pixels[c])

        owner, other, halo, _ = self.seam_plan(seam, row)
        own = self.segment(owner, row)
        near = self.segment(other, row)
        if b == owner:
            if own.fill:
                rule, args = "fill", None
            elif halo:
                rule, args = "seam", (segment.along, segment.dx8, (near.along, near.dx8, self.bad[other]))
            else:
                rule, args = "fill taps", (segment.along, segment.dx8, None)
        else:
            if not halo:
                rule, args = "fill", None
            elif own.fill:
                rule, args = "halo, owner filled", (segment.along, segment.dx8, None)
            else:
                rule, args = "halo", (segment.along, segment.dx8, (own.along, own.dx8, self.bad[owner]))
        if args is None:
            return (fill_value, {"rule": rule}) if detail else fill_value
        result = dp.across_column(c, args[0], args[1], args[2], detail, self.bad[b], fill_value)
        if detail:
            result[1]["rule"] = rule
            result[1]["neighbour_beamlet"] = other if b == owner else owner
        return result

    def row(self, row):
        segments = [self.segment(b, row) for b in range(BEAMLETS)]
        finished = []
        for segment in segments:
            copy = SegmentRow(**{**segment.__dict__})
            copy.pixels = segment.pixels.copy()
            finished.append(copy)
        degraded = []
        for seam in range(BEAMLETS - 1):
            _, _, _, bad = self.seam_plan(seam, row)
            degraded.append(bad)
            for b, columns in ((seam, ZONE_RIGHT), (seam + 1, ZONE_LEFT)):
                for c in columns:
                    finished[b].pixels[c] = self.zone_value(b, row, c)
                if bad:
                    finished[b].seam_flags |= dp.SEAM_DEGRADED
        return RowResult(row, finished, degraded)

    def explain(self, b, row, c):
        segment = self.segment(b, row)
        text = [f"beamlet {b} row {row} column {c}: {'fill' if segment.fill else 'normal'}"]
        if not segment.fill:
            lines = self.lines[b][segment.k - 2:segment.k + 3]
            text.append("  lines k-2..k+2: " + ", ".join(
                f"#{line.number} stamp {line.stamp:08x} y {line.y / 65536:.5f} crc {line.crc_ok} "
                f"{line.placement.mode}{' invalid' if line.pos_invalid else ''}" for line in lines))
            uc, late, phase = dp.column_phases(segment.u0, self.settings.pixel_slope)
            text.append(f"  d {segment.d} u0 {segment.u0} dx8 {segment.dx8} flags {segment.flags:02x}")
            for m in sorted({max(0, min(127, c + segment.dx8 // 256 + j)) for j in (-1, 0, 1, 2)}):
                taps = [int(line.q[m]) for line in lines]
                text.append(f"  along[{m}] = {int(segment.along[m])}: uc {int(uc[m])} base "
                            f"{'k-1' if late[m] else 'k'} phase {int(phase[m])} q {taps}")
        value, info = self.zone_value(b, row, c, detail=True)
        rule = info.pop("rule")
        taps = info.pop("taps", None)
        if taps is not None:
            other = info.pop("neighbour_beamlet", None)
            bad, substituted = info.pop("bad"), info.pop("substituted")
            text.append("  taps: " + ", ".join(
                f"{b if source == 'own' else other}:{column} {kind} {tap_value} w {weight} "
                f"{'bad ' if bad[j] else ''}-> {substituted[j] if substituted else 'none'}"
                for j, (_, kind, tap_value, weight, source, column) in enumerate(taps)))
        text.append(f"  output {value} by rule '{rule}' {info}")
        return "\n".join(text)
