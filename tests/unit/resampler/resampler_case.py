#!/usr/bin/env python3
"""Stimulus and golden check for the resampler unit testbench.

The golden values follow the data path arithmetic of the specification directly. Row modes (normal or
fill) are taken from the observed obs_row pulses, as in the top-level flow, and checked for plausibility.
"""
import argparse
import bisect
import json
import math
import os
import random
import sys
from fractions import Fraction

UNITY = 4096
PIXELS = 128
WORDS = 130
SLOT_CYCLES = Fraction(9, 4)        # one 20 ns word slot at 112.5 MHz
SEGMENT_INVALID = 1
POSITION_INVALID = 2
SHIFT_CLAMPED = 4


# the largest mean row time at which the reset SLEW_RATE keeps 2 % of margin (Correction and resampler, Cycle budget)
MEAN_LIMIT = 274.8


def round_half_away(value):
    magnitude = abs(value)
    whole = int(magnitude)
    if magnitude - whole >= Fraction(1, 2):
        whole += 1
    return whole if value >= 0 else -whole


def cubic_row(phase):
    t = Fraction(phase, 64)
    w0 = round_half_away(UNITY * (-t**3 + 2 * t**2 - t) / 2)
    w2 = round_half_away(UNITY * (-3 * t**3 + 4 * t**2 + t) / 2)
    w3 = round_half_away(UNITY * (t**3 - t**2) / 2)
    return (w0, UNITY - w0 - w2 - w3, w2, w3)


CUBIC = [cubic_row(phase) for phase in range(64)]


def clamp(value, low, high):
    return max(low, min(high, value))


def correct(p, offset, gain):
    return clamp(((p - offset) * gain + 2**13) >> 14, 0, 1023)


def shift_of(x_line):
    raw = (x_line + 128) >> 8
    return clamp(raw, -511, 511), not -511 <= raw <= 511


def along_row(q, k, y_k, y_next, row, slope):
    d = clamp(y_next - y_k, 2**15, 2**17 - 1)
    u0 = min((((row << 16) - y_k) << 16) // d, 65535)
    values = []
    for c in range(PIXELS):
        uc = u0 - c * slope
        if uc >= 0:
            base, phase = k, uc >> 10
        else:
            base, phase = k - 1, (uc + 65536) >> 10
        total = sum(CUBIC[phase][j] * q[base + j - 1][c] for j in range(4))
        values.append(clamp((total + 2**11) >> 12, 0, 1023))
    return values, u0


RECIPROCAL = {h: (2**21 + h) // (2 * h) for h in range(64, 513)}


def normalised_set(weights):
    """Weights of a seam column scaled to a sum of exactly 4,096, the largest one (lowest j on a tie) as pivot."""
    total = sum(weights)
    if total == UNITY:
        return list(weights)
    clamped = clamp(total, 1024, 8191)
    h, low = clamped >> 4, clamped & 15
    nr = RECIPROCAL[h] + (((RECIPROCAL[h + 1] - RECIPROCAL[h]) * low + 8) >> 4)
    pivot = max(range(4), key=lambda j: (weights[j], -j))
    scaled = [(w * nr + 2**11) >> 12 for w in weights]
    scaled[pivot] = UNITY - sum(scaled[j] for j in range(4) if j != pivot)
    return scaled


def no_bad_columns(segment, column):
    return False


def substitute(pixels, sources, bad, tally=None):
    """Taps after the bad-column rules, or None when no tap of the window is good. A source is (segment,
    column, repeated), the column being that of the pixel read, also where a place repeats another."""
    good = [not bad(segment, column) for segment, column, _ in sources]
    count = tally if tally is not None else {}
    if not any(good):
        count["no_good_tap"] = count.get("no_good_tap", 0) + 1
        return None
    taps = []
    for j in range(4):
        if good[j]:
            taps.append(pixels[j])
            continue
        count[f"bad_tap_{j}"] = count.get(f"bad_tap_{j}", 0) + 1
        if sources[j][2]:
            count["repeated"] = count.get("repeated", 0) + 1
        if len({segment for segment, _, _ in sources}) > 1:
            count["two_segments"] = count.get("two_segments", 0) + 1
        same = [k for k in range(4) if good[k] and sources[k][0] == sources[j][0]]
        pool = same or [k for k in range(4) if good[k]]
        distance = min(abs(j - k) for k in pool)
        nearest = [k for k in pool if abs(j - k) == distance]
        if len(nearest) == 2 and not same:
            raise Failure(f"taps {sources}: a bad tap has two nearest good taps of the other segment")
        if len(nearest) == 2:
            taps.append((pixels[nearest[0]] + pixels[nearest[1]] + 1) >> 1)
            kind = "mean"
        else:
            taps.append(pixels[nearest[0]])
            kind = "nearest" if same else "other_segment"
        count[kind] = count.get(kind, 0) + 1
    return taps


def across_column(c, frame, neighbour, bad=no_bad_columns, fill_value=0, tally=None):
    """frame and neighbour are (segment, along, dx8); neighbour None repeats the frame's pixel nearest the
    edge into the neighbour's places. A window with no good tap gives fill_value."""
    segment, own, dx8 = frame
    s = (c << 8) + dx8
    i, phase = s >> 8, (s & 255) >> 2
    pixels, weights, sources = [], [], []
    for m in range(i - 1, i + 3):
        if 0 <= m < PIXELS:
            pixel, weight, source = own[m], CUBIC[phase][m - i + 1], (segment, m, False)
        elif neighbour is None:
            edge = 0 if m < 0 else PIXELS - 1
            pixel, weight, source = own[edge], CUBIC[phase][m - i + 1], (segment, edge, True)
        else:
            other, along, dx8_n = neighbour
            if other != (segment - 1 if m < 0 else segment + 1):
                raise Failure(f"segment {segment} column {c}: tap {m} does not lie in neighbour {other}")
            sn = (c << 8) + dx8_n
            i_n, phase_n = sn >> 8, (sn & 255) >> 2
            j = m - i_n + 1
            weight = CUBIC[phase_n][j] if 0 <= j <= 3 else 0
            column = m + PIXELS if m < 0 else m - PIXELS
            pixel, source = along[column], (other, column, False)
        pixels.append(pixel)
        weights.append(weight)
        sources.append(source)
    taps = substitute(pixels, sources, bad, tally)
    if taps is None:
        return fill_value
    acc = sum(n * a for n, a in zip(normalised_set(weights), taps))
    return clamp((acc + 2**13) >> 14, 0, 255)


def selftest():
    """The worked examples of the bad-column rules in the specification, through the model's own functions."""
    problems = []
    fill = 0x5A
    interior = [0] * PIXELS
    interior[40:44] = [400, 520, 600, 640]
    for columns, want in (((), 136), ((41,), 132), ((41, 42), 112), ((40, 41, 42, 43), fill)):
        got = across_column(41, (7, interior, 64), None, lambda segment, column: column in columns, fill)
        if got != want:
            problems.append(f"interior column 41 with bad {columns}: {got}, the specification gives {want}")
    own = [0] * PIXELS
    own[0:3] = [420, 440, 460]
    left = [0] * PIXELS
    left[127] = 300
    for marked, want in (((), 94), (((7, 0),), 97), (((6, 127),), 105)):
        got = across_column(0, (7, own, 0), (6, left, -128), lambda segment, column: (segment, column) in marked, fill)
        if got != want:
            problems.append(f"seam column 0 with bad {marked}: {got}, the specification gives {want}")
    sources = [(7, column, False) for column in range(40, 44)]
    taps = substitute([400, 0, 601, 640], sources, lambda segment, column: column == 41)
    if taps[1] != 501:
        problems.append(f"the mean of 400 and 601 is {taps[1]}, rounded half up it is 501")
    halo = list(range(300, 300 + PIXELS))
    repeated = lambda segment, column: (segment, column) == (4, 127)
    got = across_column(127, (4, halo, 320), None, repeated, fill)
    if got != fill:
        problems.append(f"column 127 of a filled owner's neighbour: {got}, the specification gives FILL_VALUE")
    got = across_column(126, (4, halo, 320), None, repeated, fill)
    if got != (UNITY * halo[126] + 2**13) >> 14:
        problems.append(f"column 126 of a filled owner's neighbour: {got}, not four taps of pixel 4:126")
    return problems


# stimulus

class Line:
    def __init__(self, cycle, pixels, y, x, crc_ok=True, first=False, pos_invalid=False, number=0, swath=0):
        self.cycle, self.pixels, self.y, self.x = cycle, pixels, y, x
        self.crc_ok, self.first, self.pos_invalid, self.number = crc_ok, first, pos_invalid, number
        self.swath = swath

    def words(self):
        header = (1 << 16) | (self.cycle & 0xFFFF)
        trailer = (2 << 16) | (int(self.crc_ok) << 15) | (int(self.first) << 14) | (self.number & 0x3FF)
        return [header] + list(self.pixels) + [trailer]


CASES = {
    # one resampler at the left swath edge, non-owner of its right seam
    "single": dict(units=1, index=0, rows=48, stagger=(5, 0), offset=(37, 0), gain=(17000, 16384), owners=(0, 0),
                   velocity=1.0, drift=(0.9, 0.0), ready=70, delay=9, pattern="random", bad_lines={14: 0},
                   invalid_lines={20: 0}),
    # the right swath edge, position shift beyond the correction range on some lines
    "right_edge": dict(units=1, index=15, rows=40, stagger=(48, 0), offset=(0, 0), gain=(16384, 16384), owners=(0, 0),
                       velocity=0.95, drift=(2.6, 0.0), ready=50, delay=3, pattern="random"),
    # two resamplers, the right one owns the seam, different shift and stagger
    "pair": dict(units=2, index=6, rows=64, stagger=(3, 20), offset=(10, 0), gain=(16000, 16900), owners=(0, 1),
                 velocity=1.05, drift=(-0.7, 1.3), ready=60, delay=5, pattern="random", outer=(1, 1)),
    # the left one owns (larger stagger), flat field with dx 0.5 and 0.1
    "flat": dict(units=2, index=3, rows=40, stagger=(30, 2), offset=(0, 0), gain=(16384, 16384), owners=(2, 0),
                 velocity=1.0, shift=(0.5, 0.1), ready=100, delay=2, pattern="flat", level=800, outer=(0, 0),
                 expect_value=200),
    # the non-owner loses its link mid swath and relocks
    "lost_nonowner": dict(units=2, index=8, rows=90, stagger=(0, 10), offset=(0, 0), gain=(16384, 16384), owners=(0, 1),
                          velocity=1.0, drift=(0.3, -0.4), ready=80, delay=4, pattern="random", outer=(1, 1),
                          loss=(0, 30, 60)),
    # the owner loses its link mid swath and relocks
    "lost_owner": dict(units=2, index=8, rows=90, stagger=(0, 10), offset=(0, 0), gain=(16384, 16384), owners=(0, 1),
                       velocity=1.0, drift=(0.3, -0.4), ready=80, delay=4, pattern="random", outer=(1, 1),
                       loss=(1, 30, 62)),
    # the non-owner stays lost for more than 256 rows, so a row tag of eight bits would match stale entries
    "long_loss": dict(units=2, index=2, rows=330, stagger=(1, 6), offset=(0, 0), gain=(16384, 16384), owners=(0, 1),
                      velocity=1.0, drift=(0.2, 0.5), ready=90, delay=3, pattern="random", outer=(1, 1),
                      loss=(0, 20, 300)),
    # rows at the top of a 134-word gap and a position jump that clamps u
    "u_clamp": dict(units=1, index=4, rows=40, stagger=(0, 0), offset=(0, 0), gain=(16384, 16384), owners=(0, 0),
                    velocity=1.0, drift=(0.0, 0.0), ready=100, delay=1, pattern="random", gaps="u_clamp", outer=(0, 0),
                    stalls=True),
    # the non-owner loses its link for eight lines and relocks, well inside the 64-row halo window
    "short_loss": dict(units=2, index=5, rows=70, stagger=(2, 9), offset=(0, 0), gain=(16384, 16384), owners=(0, 1),
                       velocity=1.0, drift=(0.4, -0.2), ready=85, delay=3, pattern="random", outer=(1, 1),
                       loss=(0, 25, 33)),
    # equal staggers: the non-owner relocks while the owner works on the same rows, so the owner's weight
    # sets, built while the neighbour was down, are built again once its entry arrives
    "relock_tie": dict(units=2, index=13, rows=80, stagger=(7, 7), offset=(0, 0), gain=(16384, 16384), owners=(0, 1),
                       velocity=1.0, drift=(0.6, -0.5), ready=90, delay=3, pattern="random", outer=(0, 0),
                       loss=(0, 30, 44)),
    # a lagging owner stays lost past its 100 line times: own position first, then one row per fill tick
    # behind the live floor until it has caught up, then relock
    "fill_rules": dict(units=2, index=11, rows=330, stagger=(0, 40), offset=(0, 0), gain=(16384, 16384), owners=(0, 1),
                       velocity=1.0, drift=(0.3, -0.3), ready=90, delay=3, pattern="random", outer=(0, 0),
                       loss=(1, 30, 300), pacing=True),
    # saturation with the shifts that give the most seam columns to normalise: own dx -1.5 px against a left
    # neighbour at +1.5 px, so no column of the left seam zones sums to 4,096 and the weight sum is clamped
    "rate_wide": dict(units=2, index=10, rows=120, stagger=(0, 4), offset=(0, 0), gain=(16384, 16384), owners=(0, 3),
                      velocity=2.0, shift=(1.5, -1.5), ready=70, delay=2, pattern="random", outer=(0, 0), measure=True,
                      stalls=True),
    # saturation: a resampler owning both seams at two rows per line, for the row time
    "rate": dict(units=2, index=10, rows=120, stagger=(0, 4), offset=(0, 0), gain=(16384, 16384), owners=(0, 3),
                 velocity=2.0, drift=(0.2, -0.2), ready=70, delay=2, pattern="random", outer=(0, 0), measure=True,
                 stalls=True),
    # saturation in the engine's worst case, the owner of both seams at integer offset 0 between neighbours at
    # +1 and -2 (dx8 +320, +64 and -448, all phase 16), which normalises nine seam columns
    "rate_nine": dict(units=3, index=9, rows=240, stagger=(0, 48, 24), offset=(0, 0, 0), gain=(16384, 16384, 16384),
                      owners=(0, 3, 0), velocity=2.0, shift=(1.25, 0.25, -1.75), ready=70, delay=2, pattern="random",
                      outer=(0, 0), measure=True, stalls=True, normalised=9, row_limit=285.7, recovery_limit=280.4),
    # bad columns inside a segment, with the shift swept over every offset and phase: single ones, which each
    # window meets at all four taps, a pair, a run of three, every other column and a run of four
    "bad_interior": dict(units=1, index=7, rows=48, stagger=(9, 0), offset=(12, 0), gain=(16700, 16384), owners=(0, 0),
                         velocity=1.0, drift=(1.9, 0.0), ready=80, delay=4, pattern="random",
                         bad_columns={0: (20, 40, 60, 61, 80, 81, 82, 100, 102, 110, 111, 112, 113)},
                         expect=("bad_tap_0", "bad_tap_1", "bad_tap_2", "bad_tap_3", "nearest", "mean",
                                 "no_good_tap")),
    # the middle resampler owns both seams at stagger 48 between neighbours at 0 and 24, which own the outer
    # seams without a neighbour; the three cases mark columns 0 to 2 and 125 to 127 of owner and non-owners
    "bad_seams_0": dict(units=3, index=4, rows=40, stagger=(0, 48, 24), offset=(0, 0, 0), gain=(16384, 16384, 16384),
                        owners=(1, 3, 2), velocity=1.0, drift=(1.6, -0.9, 1.3), ready=75, delay=3, pattern="random",
                        outer=(0, 0), bad_columns={0: (1, 125), 1: (0, 127), 2: (2, 126)},
                        expect=("two_segments", "nearest", "mean", "other_segment")),
    "bad_seams_1": dict(units=3, index=4, rows=40, stagger=(0, 48, 24), offset=(0, 0, 0), gain=(16384, 16384, 16384),
                        owners=(1, 3, 2), velocity=1.0, drift=(1.6, -0.9, 1.3), ready=75, delay=3, pattern="random",
                        outer=(0, 0), bad_columns={0: (0, 126), 1: (1, 126), 2: (1, 127)},
                        expect=("two_segments", "repeated", "nearest", "mean", "no_good_tap")),
    "bad_seams_2": dict(units=3, index=4, rows=40, stagger=(0, 48, 24), offset=(0, 0, 0), gain=(16384, 16384, 16384),
                        owners=(1, 3, 2), velocity=1.0, drift=(1.6, -0.9, 1.3), ready=75, delay=3, pattern="random",
                        outer=(0, 0), bad_columns={0: (2, 127), 1: (2, 125), 2: (0, 125)},
                        expect=("two_segments", "nearest", "mean", "other_segment")),
    # runs across both seams: windows with no good tap of their own segment, and with no good tap at all
    "bad_seam_runs": dict(units=3, index=4, rows=40, stagger=(0, 48, 24), offset=(0, 0, 0), gain=(16384, 16384, 16384),
                          owners=(1, 3, 2), velocity=1.0, drift=(1.6, -0.9, 1.3), ready=75, delay=3, pattern="random",
                          outer=(0, 0), bad_columns={0: (124, 125, 126, 127), 1: (0, 1, 2, 126, 127), 2: (0,)},
                          expect=("two_segments", "other_segment", "no_good_tap")),
    # the swath edges, where the edge pixel is repeated with its bad bit
    "bad_left_edge": dict(units=1, index=0, rows=40, stagger=(3, 0), offset=(0, 0), gain=(16384, 16384), owners=(0, 0),
                          velocity=1.0, drift=(1.9, 0.0), ready=80, delay=3, pattern="random", bad_columns={0: (0,)},
                          expect=("repeated", "nearest", "no_good_tap")),
    "bad_right_edge": dict(units=1, index=15, rows=40, stagger=(20, 0), offset=(0, 0), gain=(16384, 16384),
                           owners=(0, 0), velocity=1.0, drift=(1.9, 0.0), ready=80, delay=3, pattern="random",
                           bad_columns={0: (127,)}, expect=("repeated", "nearest", "no_good_tap")),
    # beamlet 5 owns seam 4 and is filled while beamlet 4 marks its column 127 bad, both at dx8 +320, so
    # column 127 of segment 4 reads four copies of the bad halo pixel
    "bad_filled_owner": dict(units=2, index=4, rows=80, stagger=(0, 10), offset=(0, 0), gain=(16384, 16384),
                             owners=(0, 1), velocity=1.0, shift=(1.25, 1.25), ready=80, delay=4, pattern="random",
                             outer=(1, 1), loss=(1, 20, 50), bad_columns={0: (127,)},
                             expect=("other_segment", "filled_owner_nearest", "filled_owner_no_good_tap")),
    # two swaths, each with the map that its own START copies; the second map reaches the strips only with
    # the second START, and its copy runs across the second swath_start
    "bad_map_swaths": dict(units=2, index=2, rows=32, stagger=(0, 6), offset=(0, 0), gain=(16384, 16384),
                           owners=(0, 1), velocity=1.0, drift=(0.8, -1.1), ready=80, delay=3, pattern="random",
                           outer=(1, 1), swaths=2, bad_columns={0: (30, 125, 126), 1: (1, 70, 71)},
                           second_bad_columns={0: (50, 127), 1: (0, 2, 90)},
                           expect=("two_segments", "nearest", "mean")),
}

# The register bank takes START this many cycles before swath_start. Its copy gives the strip of beamlet b
# byte a of the map as an event COPY_FIRST + 16 (b mod 2) + a cycles after the take, which the bench presents
# a cycle later, so the bytes of an even strip run across swath_start and those of an odd one follow it.
START_LEAD = 17
COPY_FIRST = 7


def column_mask(columns):
    return sum(1 << column for column in set(columns))


def map_events(index, units, masks, swath_start):
    take = swath_start - START_LEAD
    events = []
    for u in range(units):
        half = (index + u) % 2
        for address in range(16):
            cycle = take + COPY_FIRST + 16 * half + address
            events.append((cycle, f"M {u} {cycle} {address} {masks[u] >> 8 * address & 255}"))
    return events


def generate(name, directory, seed):
    case = CASES[name]
    rng = random.Random(seed)
    os.makedirs(directory, exist_ok=True)
    units = case["units"]
    start = 100
    first_cycle = 400
    stagger_span = max(case["stagger"][:units]) - min(case["stagger"][:units])
    count = int((case["rows"] + stagger_span) / case["velocity"]) + 14

    def timeline(first):
        # line times from 133 and 134 word gaps
        gaps = []
        for n in range(count):
            gaps.append(134 if (n % 3 == 2) != (rng.random() < 0.1) else 133)
        if case.get("gaps") == "u_clamp":
            gaps = [133 if n % 3 else 134 for n in range(count)]
        times = [first]
        for gap in gaps[:-1]:
            times.append(times[-1] + gap * SLOT_CYCLES)

        # one stage position for all beamlets, so a larger stagger reaches a row later
        stage = []
        y = -5 * 65536 + (min(case["stagger"][:units]) << 16) + rng.randrange(0, 65536)
        for n in range(count):
            if case.get("gaps") == "u_clamp":
                # a row 1.004 rows after a line that is followed by a 134-word gap, then a jump that clamps u
                if n == count // 3:
                    assert gaps[n] == 134
                    y = (y & ~0xFFFF) + 65536 + 65536 - int(0.004 * 65536)
                if n == 2 * count // 3:
                    y += 2 * 65536
            stage.append(y)
            y += int(case["velocity"] * gaps[n] / Fraction(400, 3) * 65536) + rng.randrange(-40, 40)
        return times, stage

    # A second swath starts well after the last line of the first, which every row needs less than ten lines
    # before, and its lines start 100 cycles after its swath_start with the stage back at its first row.
    times, stage = timeline(first_cycle)
    timelines = [(0, times, stage)]
    swath_starts = [start]
    line_swath = [0] * count
    if case.get("swaths", 1) == 2:
        if case.get("loss") or case.get("measure"):
            raise SystemExit(f"{name}: a case of two swaths has no link loss and no row time")
        swath_starts.append(int(times[-1]) + 600)
        second_times, second_stage = timeline(swath_starts[1] + 100)
        timelines.append((swath_starts[1], second_times, second_stage))
        times, stage = times + second_times, stage + second_stage
        line_swath += [1] * count
    masks = [[column_mask(case.get("bad_columns", {}).get(u, ())) for u in range(units)]]
    if len(swath_starts) == 2:
        masks.append([column_mask(case.get("second_bad_columns", {}).get(u, ())) for u in range(units)])

    lines = []
    statuses = []
    for u in range(units):
        stagger = case["stagger"][u]
        unit_lines = []
        for n, t in enumerate(times):
            cycle = int(t) + 7 * u
            y = stage[n] + 7 * u * 220
            if case.get("shift"):
                x = int(case["shift"][u] * 65536)
            else:
                x = int(case["drift"][u] * 65536 * math.sin(n / 9.0) + rng.randrange(-300, 300))
            if case["pattern"] == "flat":
                pixels = [case["level"]] * PIXELS
            else:
                pixels = [rng.randrange(0, 1024) for _ in range(PIXELS)]
            bad = n in case.get("bad_lines", {}) and case["bad_lines"][n] == u
            invalid = n in case.get("invalid_lines", {}) and case["invalid_lines"][n] == u
            unit_lines.append(Line(cycle, pixels, y, x, crc_ok=not bad, pos_invalid=invalid, number=n,
                                   swath=line_swath[n]))
        loss = case.get("loss")
        if loss and loss[0] == u:
            lost_from, resume = loss[1], loss[2]
            kept = []
            for n, line in enumerate(unit_lines):
                if lost_from <= n < resume + 3:
                    continue
                if n == resume + 3:
                    line.first = True
                kept.append(line)
            statuses.append((u, unit_lines[lost_from].cycle + 450, 0, 1))
            statuses.append((u, unit_lines[resume + 2].cycle + 20, 1, 0))
            unit_lines = kept
        lines.append(unit_lines)

    # owners[u]: bit 0 owns the seam on the left, bit 1 the seam on the right
    owners = case["owners"]
    owner_bits = sum(owners[u] << 2 * u for u in range(units))
    outer = case.get("outer", (0, 0))
    third = (case["stagger"][2], case["offset"][2], case["gain"][2]) if units == 3 else (0, 0, 16384)
    config = [case["rows"], 492, 128, 0x5A, case["stagger"][0], case["offset"][0], case["gain"][0],
              case["stagger"][1], case["offset"][1], case["gain"][1], owner_bits, case["ready"], case["delay"],
              start, outer[0] | outer[1] << 1, 0, *third, swath_starts[1] if len(swath_starts) == 2 else 0]
    with open(os.path.join(directory, "config.txt"), "w") as handle:
        handle.write("\n".join(str(v) for v in config) + "\n")

    events = []
    for u in range(units):
        for line in lines[u]:
            words = " ".join(f"{w:05x}" for w in line.words())
            events.append((line.cycle, f"L {u} {line.cycle} {words} {line.y & (2**40 - 1):010x} "
                                       f"{line.x & (2**26 - 1):07x} {int(line.pos_invalid)}"))
    for u, cycle, locked, lost in statuses:
        events.append((cycle, f"S {u} {cycle} {locked} {lost}"))
    ticks = line_ticks(timelines)
    for cycle, y in ticks:
        events.append((cycle, f"T {cycle} {y & (2**40 - 1):010x}"))
    for swath, swath_start in enumerate(swath_starts):
        events += map_events(case["index"], units, masks[swath], swath_start)
    with open(os.path.join(directory, "stimulus.txt"), "w") as handle:
        for _, text in sorted(events, key=lambda e: e[0]):
            handle.write(text + "\n")

    description = dict(name=name, case=case, owner_bits=owner_bits, config=config, ticks=ticks,
                       lines=[[dict(cycle=l.cycle, pixels=l.pixels, y=l.y, x=l.x, crc_ok=l.crc_ok, first=l.first,
                                    pos_invalid=l.pos_invalid, number=l.number, swath=l.swath) for l in unit_lines]
                              for unit_lines in lines],
                       statuses=statuses, swath_starts=swath_starts, maps=masks)
    with open(os.path.join(directory, "case.json"), "w") as handle:
        json.dump(description, handle)


LINE_PITCH = 300
TICKS = 4000


def line_ticks(timelines):
    """Stage position broadcast once per line pitch, interpolated between the lines of the swath under way
    and extended before its first line and past its last."""
    ticks = []
    for n in range(1, TICKS + 1):
        cycle = n * LINE_PITCH
        times, stage = [(t, s) for begin, t, s in timelines if begin <= cycle][-1]
        k = clamp(bisect.bisect_right(times, cycle) - 1, 0, len(times) - 2)
        slope = Fraction(stage[k + 1] - stage[k]) / Fraction(times[k + 1] - times[k])
        ticks.append((cycle, int(stage[k] + slope * (cycle - times[k]))))
    return ticks


# check

class Failure(Exception):
    pass


def read_log(path):
    records = []
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if not fields:
                continue
            if any(("x" in f.lower() or "z" in f.lower()) for f in fields[1:] if fields[0] != "H"):
                raise Failure(f"{path}:{number}: unknown value in '{text.strip()}'")
            if fields[0] == "H" and any(ch in fields[5].lower() for ch in "xz"):
                raise Failure(f"{path}:{number}: unknown value in '{text.strip()}'")
            records.append(fields)
    if not records or records[-1][0] != "END":
        raise Failure(f"{path}: the run did not finish ({records[-1][0] if records else 'empty'})")
    return records


def check(directory):
    with open(os.path.join(directory, "case.json")) as handle:
        description = json.load(handle)
    case = description["case"]
    records = read_log(os.path.join(directory, "dut.log"))
    swath_starts = description["swath_starts"]
    seen_starts = [int(r[1]) for r in records if r[0] == "SS"]
    if seen_starts != swath_starts:
        raise Failure(f"swath starts at cycles {seen_starts}, the case has {swath_starts}")

    # records are split at the second swath_start, which follows the end of the first swath
    errors, summary, tally = [], dict(case=description["name"]), {}
    for swath, begin in enumerate(swath_starts):
        end = swath_starts[swath + 1] if swath + 1 < len(swath_starts) else None
        part = [r for r in records if r[0] != "END" and (swath == 0 or int(r[1]) >= begin)
                and (end is None or int(r[1]) < end)]
        swath_errors, swath_summary = check_swath(description, part, swath, tally)
        prefix = f"swath {swath + 1}: " if len(swath_starts) > 1 else ""
        errors += [prefix + error for error in swath_errors]
        for key, value in swath_summary.items():
            summary[f"swath{swath + 1}_{key}" if prefix else key] = value
    if tally:
        summary["substitutions"] = ",".join(f"{key}={tally[key]}" for key in sorted(tally))
    missing = [key for key in case.get("expect", ()) if not tally.get(key)]
    if missing:
        errors.append(f"the case reaches no bad tap of the kinds {', '.join(missing)}")
    return errors, summary


def check_swath(description, records, swath, tally):
    case = description["case"]
    config = description["config"]
    units = case["units"]
    index_a = case["index"]
    rows = case["rows"]
    slope, limit, fill_value = config[1], config[2], config[3]
    owner_bits = description["owner_bits"]
    owner_left = [bool(owner_bits >> (2 * u) & 1) for u in range(units)]
    owner_right = [bool(owner_bits >> (2 * u + 1) & 1) for u in range(units)]
    masks = description["maps"][swath]
    errors = []

    def bad(segment, column):
        return bool(masks[segment - index_a] >> column & 1)

    # lines as read, paired with the stimulus by order
    lines = []
    for u in range(units):
        stimulus = [line for line in description["lines"][u] if line["swath"] == swath]
        observed = [r for r in records if r[0] == "OL" and int(r[2]) == u]
        if len(observed) > len(stimulus):
            raise Failure(f"unit {u}: {len(observed)} lines observed, {len(stimulus)} sent")
        unit_lines = []
        for record, line in zip(observed, stimulus):
            stamp, number, crc_ok, first = int(record[3]), int(record[4]), int(record[5]), int(record[6])
            if number != line["number"] or stamp != line["cycle"] or crc_ok != int(line["crc_ok"]):
                errors.append(f"unit {u}: line record {record} does not match line {line['number']}")
            q = [correct(p, case["offset"][u], case["gain"][u]) for p in line["pixels"]]
            unit_lines.append(dict(line, q=q, y_b=line["y"] - (case["stagger"][u] << 16), observed_first=first))
        lines.append(unit_lines)

    starts = []
    for u in range(units):
        current, unit_starts = None, []
        for n, line in enumerate(lines[u]):
            if line["observed_first"]:
                current = n
            unit_starts.append(current)
        starts.append(unit_starts)
        if not lines[u] or not lines[u][0]["observed_first"]:
            errors.append(f"unit {u}: the first line after the swath start is not marked first")

    # row modes and the writes of each row
    modes = [dict() for _ in range(units)]
    per_row = [dict() for _ in range(units)]
    publish_cycles = [[] for _ in range(units)]
    pending = [dict(writes=[], flags=[], seams=[]) for _ in range(units)]
    for record in records:
        kind = record[0]
        if kind in ("W", "F", "D", "OR"):
            cycle, u = int(record[1]), int(record[2])
            if kind == "W":
                pending[u]["writes"].append((int(record[3]), int(record[4]), int(record[5]), int(record[6])))
            elif kind == "F":
                pending[u]["flags"].append((int(record[3]), int(record[4])))
            elif kind == "D":
                pending[u]["seams"].append((int(record[3]), int(record[4]), int(record[5])))
            else:
                row, fill = int(record[3]), int(record[4])
                if row != len(modes[u]):
                    errors.append(f"unit {u}: published row {row} out of order")
                modes[u][row] = bool(fill)
                per_row[u][row] = pending[u]
                publish_cycles[u].append(cycle)
                pending[u] = dict(writes=[], flags=[], seams=[])
        elif kind == "BF":
            errors.append(f"unit {record[2]}: buffer full at cycle {record[1]}")
        elif kind == "HO" and not case.get("stalls"):
            errors.append(f"unit {record[2]}: line history overflow at cycle {record[1]}")
    for u in range(units):
        if len(modes[u]) != rows:
            errors.append(f"unit {u}: {len(modes[u])} rows published, {rows} expected")

    # expected along rows
    segments = [dict() for _ in range(units)]
    for u in range(units):
        ys = [line["y_b"] for line in lines[u]]
        for row in range(rows):
            fill = modes[u].get(row)
            if fill is None:
                continue
            if fill:
                segments[u][row] = dict(fill=True, flags=SEGMENT_INVALID)
                continue
            k = bisect.bisect_right(ys, row << 16) - 1
            if k < 2 or k + 2 >= len(ys) or starts[u][k + 2] is None or starts[u][k + 2] > k - 2:
                errors.append(f"unit {u} row {row}: written in normal mode without lines k-2 to k+2 since the start")
                segments[u][row] = dict(fill=True, flags=SEGMENT_INVALID)
                continue
            window = lines[u][k - 2:k + 3]
            along, u0 = along_row([line["q"] for line in lines[u]], k, ys[k], ys[k + 1], row, slope)
            dx8, clamped = shift_of(lines[u][k]["x"])
            flags = 0
            if not all(line["crc_ok"] for line in window):
                flags |= SEGMENT_INVALID
            if any(line["pos_invalid"] for line in window):
                flags |= POSITION_INVALID
            if clamped:
                flags |= SHIFT_CLAMPED
            segments[u][row] = dict(fill=False, along=along, dx8=dx8, flags=flags, k=k, u0=u0)

    # fill rows only where the case allows them
    expect_fill = case.get("loss") is not None
    for u in range(units):
        for row, fill in modes[u].items():
            if fill and not expect_fill:
                errors.append(f"unit {u} row {row}: filled in a case without a link loss")
        if expect_fill and case["loss"][0] == u:
            filled = [row for row, fill in modes[u].items() if fill]
            if not filled:
                errors.append(f"unit {u}: no row filled after the link loss")
            elif filled != list(range(filled[0], filled[-1] + 1)):
                errors.append(f"unit {u}: filled rows {filled} are not one run")
            elif max(row for row, fill in modes[u].items() if not fill) < filled[-1]:
                errors.append(f"unit {u}: never resumed after relock")
        elif expect_fill and any(modes[u].values()):
            errors.append(f"unit {u}: filled rows although its link stayed up")

    def unit_of(segment):
        u = segment - index_a
        return u if 0 <= u < units else None

    def seam_plan(seam, row):
        """(owner unit or None, other unit or None, halo found, degraded) of the seam left of segment seam + 1."""
        left_unit, right_unit = unit_of(seam), unit_of(seam + 1)
        if left_unit is not None and owner_right[left_unit]:
            owner, other = left_unit, right_unit
        elif right_unit is not None and owner_left[right_unit]:
            owner, other = right_unit, left_unit
        else:
            return None
        own = segments[owner][row]
        halo = other is not None and not segments[other][row]["fill"]
        if not own["fill"] and halo:
            degraded = abs(own["dx8"] - segments[other][row]["dx8"]) > limit
        else:
            degraded = True
        return owner, other, halo, degraded

    def frame(u, row):
        return index_a + u, segments[u][row]["along"], segments[u][row]["dx8"]

    def across(c, own, neighbour, context=""):
        counted = {}
        pixel = across_column(c, own, neighbour, bad, fill_value, counted)
        for key, count in counted.items():
            tally[context + key] = tally.get(context + key, 0) + count
        return pixel

    def value(segment, row, c):
        u = unit_of(segment)
        seam = None
        if c <= 2 and segment > 0:
            seam = segment - 1
        elif c >= 125 and segment < 15:
            seam = segment
        if seam is None:
            return fill_value if segments[u][row]["fill"] else across(c, frame(u, row), None)
        owner, other, halo, _ = seam_plan(seam, row)
        if u == owner:
            if segments[u][row]["fill"]:
                return fill_value
            if halo:
                return across(c, frame(u, row), frame(other, row))
            return across(c, frame(u, row), None)
        if not halo:
            return fill_value
        if segments[owner][row]["fill"]:
            return across(c, frame(u, row), None, "filled_owner_")
        return across(c, frame(u, row), frame(owner, row))

    checked = 0
    for u in range(units):
        segment = index_a + u
        c_low = 0 if segment == 0 or owner_left[u] else 3
        c_high = 127 if segment == 15 or owner_right[u] else 124
        for row in range(rows):
            if row not in per_row[u] or row not in segments[u]:
                continue
            seen = per_row[u][row]
            expected = {}
            for c in range(c_low, c_high + 1):
                expected[(1, c)] = value(segment, row, c)
            if owner_left[u]:
                for c in (125, 126, 127):
                    expected[(0, c)] = value(segment - 1, row, c) if unit_of(segment - 1) is not None \
                        else fill_value
            if owner_right[u]:
                for c in (0, 1, 2):
                    expected[(2, c)] = value(segment + 1, row, c) if unit_of(segment + 1) is not None \
                        else fill_value
            got = {}
            for port, slot, column, pixel in seen["writes"]:
                if slot != row % 64:
                    errors.append(f"unit {u} row {row}: write to slot {slot}")
                if (port, column) in got:
                    errors.append(f"unit {u} row {row}: port {port} column {column} written twice")
                got[(port, column)] = pixel
            for key in sorted(set(expected) | set(got)):
                if key not in got:
                    errors.append(f"unit {u} row {row}: port {key[0]} column {key[1]} not written")
                elif key not in expected:
                    errors.append(f"unit {u} row {row}: port {key[0]} column {key[1]} written unexpectedly")
                elif got[key] != expected[key]:
                    errors.append(f"unit {u} row {row}: port {key[0]} column {key[1]} is {got[key]}, "
                                  f"expected {expected[key]}")
                checked += 1
            if "expect_value" in case:
                for key, pixel in got.items():
                    if pixel != case["expect_value"]:
                        errors.append(f"unit {u} row {row}: flat field gives {pixel} at port {key[0]} column {key[1]}")

            want_flags = segments[u][row]["flags"]
            if seen["flags"] != [(row % 64, want_flags)]:
                errors.append(f"unit {u} row {row}: flag writes {seen['flags']}, expected {[(row % 64, want_flags)]}")
            want_seams = []
            if owner_left[u]:
                want_seams.append((0, row % 64, int(seam_plan(segment - 1, row)[3])))
            if owner_right[u]:
                want_seams.append((1, row % 64, int(seam_plan(segment, row)[3])))
            if sorted(seen["seams"]) != want_seams:
                errors.append(f"unit {u} row {row}: seam flag writes {seen['seams']}, expected {want_seams}")

    # halo entries of non-owned seams: the head word (here word 0) when the row starts, then pixel i nearest
    # the seam as word i + 1 of a computed row with its bad bit; the head holds the written and no-data
    # marks, bits 7 and 6 of the row, the flags and dx8
    halo_writes = {}
    for record in records:
        if record[0] == "H":
            u, side, address, data = int(record[2]), int(record[3]), int(record[4]), int(record[5], 16)
            halo_writes.setdefault((u, side), []).append((address // 64 - 9, address % 64, data))
    for u in range(units):
        segment = index_a + u
        for side, owned, exists in ((0, owner_left[u], segment > 0), (1, owner_right[u], segment < 15)):
            writes = halo_writes.get((u, side), [])
            if owned or not exists:
                if writes:
                    errors.append(f"unit {u} side {side}: halo written for a seam it owns or that does not exist")
                continue
            entries = []
            for word, slot, data in writes:
                if word == 0:
                    entries.append(dict(slot=slot, head=data, pixels={}))
                elif not entries or not 1 <= word <= 6 or entries[-1]["slot"] != slot or word in entries[-1]["pixels"]:
                    errors.append(f"unit {u} side {side}: stray halo word {word} at slot {slot}")
                    break
                else:
                    entries[-1]["pixels"][word] = data
            published_rows = sorted(modes[u])
            if len(entries) < len(published_rows):
                errors.append(f"unit {u} side {side}: {len(entries)} halo entries for {len(published_rows)} rows")
            for row, entry in zip(published_rows, entries):
                seg = segments[u][row]
                fill = seg["fill"]
                flags = seg["flags"]
                want = 1 << 17 | int(fill) << 16 | (row >> 6 & 3) << 14 \
                    | (flags & 1) << 13 | (flags >> 1 & 1) << 12 | (flags >> 2 & 1) << 11
                if not fill:
                    want |= seg["dx8"] & 1023
                problem = None
                if entry["slot"] != row % 64 or (entry["head"] if not fill else entry["head"] & ~1023) != want:
                    problem = f"word 0 {entry['head']:05x} at slot {entry['slot']}, expected {want:05x}"
                elif fill and entry["pixels"]:
                    problem = "pixel words written for a filled row"
                elif not fill:
                    near = range(6) if side == 0 else range(127, 121, -1)
                    words = {i + 1: seg["along"][column] | bad(segment, column) << 10
                             for i, column in enumerate(near)}
                    if entry["pixels"] != words:
                        problem = f"pixel words {entry['pixels']}, expected {words}"
                if problem:
                    errors.append(f"unit {u} side {side} row {row}: halo entry {problem}")
                    break

    # fill pacing of the lost resampler against the fill rules
    if case.get("pacing"):
        errors += pacing_errors(description, records)

    # row time under saturation
    summary = dict(checked=checked, rows=[len(m) for m in modes])
    fractions = [seg["u0"] for u in range(units) for seg in segments[u].values() if not seg["fill"]]
    if case.get("gaps") == "u_clamp":
        summary["u0_clamped"] = sum(1 for u0 in fractions if u0 == 65535)
        summary["u0_near_top"] = sum(1 for u0 in fractions if 65400 <= u0 < 65535)
        if not summary["u0_clamped"] or not summary["u0_near_top"]:
            errors.append("the case did not reach the u clamp and the top of a 134-word gap")
    if "normalised" in case:
        errors += normalised_errors(case, records, modes, owner_left, owner_right, summary)
    if case.get("measure"):
        limit = case.get("row_limit", 280)
        for u in range(units):
            cycles = publish_cycles[u]
            steady = [b - a for a, b in zip(cycles[len(cycles) // 4:], cycles[len(cycles) // 4 + 1:])]
            summary[f"row_cycles_max_{u}"] = max(steady)
            summary[f"row_cycles_mean_{u}"] = round(sum(steady) / len(steady), 2)
            if "recovery_limit" in case:
                summary[f"above_recovery_{u}"] = max(steady) > case["recovery_limit"]
            if max(steady) > limit:
                errors.append(f"unit {u}: {max(steady)} cycles between rows at saturation, the limit is {limit}")
            if max(steady) > case.get("recovery_limit", 280.4):
                errors.append(f"unit {u}: {max(steady)} cycles between rows at saturation, above the "
                              f"{case.get('recovery_limit', 280.4)} of position recovery")
            if sum(steady) / len(steady) > MEAN_LIMIT:
                errors.append(f"unit {u}: {sum(steady) / len(steady):.2f} cycles a row on average at saturation, "
                              f"the limit is {MEAN_LIMIT}")
    return errors, summary


def normalised_errors(case, records, modes, owner_left, owner_right, summary):
    """Every computed row of an owner normalises the case's number of seam columns, counted from the RTL's
    reads of the reciprocal table, two for each such column."""
    units = case["units"]
    reads = [dict() for _ in range(units)]
    last = [0] * units
    for record in records:
        if record[0] == "N":
            u, tag = int(record[2]), int(record[4])
            last[u] += (tag - last[u]) % 256
            reads[u][last[u]] = reads[u].get(last[u], 0) + 1
    errors = []
    for u in range(units):
        if not (owner_left[u] or owner_right[u]):
            continue
        counts = [reads[u].get(row, 0) / 2 for row, fill in sorted(modes[u].items()) if not fill]
        if not counts:
            errors.append(f"unit {u}: no computed row to count normalised seam columns")
            continue
        summary[f"normalised_columns_{u}"] = f"{min(counts):g} to {max(counts):g}"
        wrong = [row for row, fill in sorted(modes[u].items())
                 if not fill and reads[u].get(row, 0) != 2 * case["normalised"]]
        if wrong:
            errors.append(f"unit {u}: {len(wrong)} rows, the first row {wrong[0]}, do not normalise "
                          f"{case['normalised']} seam columns ({reads[u].get(wrong[0], 0)} reciprocal reads)")
    return errors


def pacing_errors(description, records):
    """Every filled row was due when it was published, and after 100 line ticks at most one row per fill tick."""
    case = description["case"]
    lost, _, _ = case["loss"]
    other = 1 - lost
    stagger = case["stagger"][lost]
    ticks = description["ticks"]
    down = [cycle for u, cycle, locked, gone in description["statuses"] if u == lost and gone]
    up = [cycle for u, cycle, locked, gone in description["statuses"] if u == lost and locked]
    if not down or not up:
        return ["pacing: the case has no loss"]
    after = [cycle for cycle, _ in ticks if cycle > down[0]]
    early_end = after[99]
    # decisions carry the row modulo 256, so they are matched with the published rows in order
    decided = [int(r[1]) for r in records if r[0] == "RD" and int(r[2]) == lost]
    published = [(int(r[3]), r[4] == "1") for r in records if r[0] == "OR" and int(r[2]) == lost]
    if len(decided) < len(published):
        return [f"pacing: {len(decided)} row decisions for {len(published)} published rows"]
    fills = [(cycle, row) for cycle, (row, fill) in zip(decided, published) if fill and down[0] < cycle < up[0]]
    other_published = [int(r[1]) for r in records if r[0] == "OR" and int(r[2]) == other]
    errors = []

    def own_passed(row, cycle):
        seen = [y for t, y in ticks if t <= cycle]
        return bool(seen) and seen[-1] - (stagger << 16) > (row + 2) << 16

    def floor(cycle):
        return bisect.bisect_right(other_published, cycle)

    by_floor = 0
    late = []
    for cycle, row in fills:
        if cycle <= early_end + 16:
            if not own_passed(row, cycle):
                errors.append(f"pacing: row {row} filled at {cycle} in the first 100 line times before its own position")
        else:
            behind = row < floor(cycle)
            if not behind and not own_passed(row, cycle):
                errors.append(f"pacing: row {row} filled at {cycle} neither behind the live floor nor passed")
            by_floor += behind and not own_passed(row, cycle)
            late.append(cycle)
    gaps = [b - a for a, b in zip(late, late[1:])]
    if gaps and min(gaps) < 250:
        errors.append(f"pacing: two filled rows {min(gaps)} cycles apart after the first 100 line times")
    if late and len(late) > (late[-1] - late[0]) // 256 + 2:
        errors.append(f"pacing: {len(late)} rows filled in {late[-1] - late[0]} cycles, more than one per fill tick")
    if by_floor < 10:
        errors.append(f"pacing: only {by_floor} rows filled behind the live floor, the catch-up did not run")
    return errors


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    g = sub.add_parser("generate")
    g.add_argument("name", choices=sorted(CASES))
    g.add_argument("directory")
    g.add_argument("--seed", type=int, default=1)
    c = sub.add_parser("check")
    c.add_argument("directory")
    sub.add_parser("list")
    args = parser.parse_args(argv)
    if args.command == "list":
        for name in sorted(CASES):
            case = CASES[name]
            print(name, case["units"], case["index"])
        return 0
    if args.command == "generate":
        generate(args.name, args.directory, args.seed)
        return 0
    try:
        errors, summary = check(args.directory)
    except Failure as failure:
        print(f"FAIL {args.directory}: {failure}")
        return 1
    for line in errors[:40]:
        print("  " + line)
    if len(errors) > 40:
        print(f"  ... {len(errors) - 40} more")
    print(("FAIL " if errors else "PASS ") + json.dumps(summary))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
