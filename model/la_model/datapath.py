import os
import sys

import numpy

from .arith import clamp

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import cubic_table  # noqa: E402

CUBIC = cubic_table.CUBIC
CUBIC_ARRAY = numpy.array(CUBIC, dtype=numpy.int64)
RECIPROCAL = cubic_table.RECIPROCAL
RECIPROCAL_LOW = cubic_table.RECIPROCAL_LOW
PIXELS = 128

SEGMENT_INVALID = 1
SEAM_DEGRADED = 2
POSITION_INVALID = 4
PARITY_ERROR = 8
SHIFT_CLAMPED = 16


def correct(pixels, offset, gain):
    raw = numpy.asarray(pixels, dtype=numpy.int64)
    return numpy.clip(((raw - offset) * gain + 2**13) >> 14, 0, 1023)


def along_fraction(y_k, y_next, row):
    d = clamp(y_next - y_k, 2**15, 2**17 - 1)
    u0 = min((((row << 16) - y_k) << 16) // d, 65535)
    return d, u0


def column_phases(u0, slope):
    uc = u0 - numpy.arange(PIXELS, dtype=numpy.int64) * slope
    late = uc < 0
    phase = numpy.where(late, (uc + 65536) >> 10, uc >> 10)
    return uc, late, phase


def along_row(history, u0, slope):
    # history holds the corrected lines k - 2 to k + 2, one row each
    history = numpy.asarray(history, dtype=numpy.int64)
    _, late, phase = column_phases(u0, slope)
    weights = CUBIC_ARRAY[phase]
    columns = numpy.arange(PIXELS)
    first = numpy.where(late, 0, 1)
    total = numpy.zeros(PIXELS, dtype=numpy.int64)
    for j in range(4):
        total += weights[:, j] * history[first + j, columns]
    return numpy.clip((total + 2**11) >> 12, 0, 1023)


def shift_of(x_line):
    raw = (x_line + 128) >> 8
    dx8 = clamp(raw, -511, 511)
    return dx8, dx8 != raw


def reciprocal(weight_sum):
    limited = clamp(weight_sum, 1024, 8191)
    index, low = limited >> 4, limited & 15
    base = RECIPROCAL[index - RECIPROCAL_LOW]
    step = RECIPROCAL[index + 1 - RECIPROCAL_LOW] - base
    return base + ((step * low + 8) >> 4)


def normalised_weights(weights):
    # a mixed seam column is rescaled to sum to exactly 4096, the largest weight taking the remainder
    weights = [int(w) for w in weights]
    weight_sum = sum(weights)
    if weight_sum == 4096:
        return list(weights), weight_sum, None, None
    nr = reciprocal(weight_sum)
    pivot = max(range(len(weights)), key=lambda j: (weights[j], -j))
    scaled = [(w * nr + 2**11) >> 12 for w in weights]
    scaled[pivot] = 4096 - sum(n for j, n in enumerate(scaled) if j != pivot)
    return scaled, weight_sum, nr, pivot


def filter_column(values, weights):
    acc = sum(int(v) * int(w) for v, w in zip(values, weights))
    return clamp((acc + 2**13) >> 14, 0, 255), acc


def substitute(values, segments, bad):
    # bad-column rule of one window of four taps, None when no tap is good
    good = [j for j in range(4) if not bad[j]]
    if not good:
        return None
    result = []
    for j in range(4):
        if not bad[j]:
            result.append(int(values[j]))
            continue
        same = [k for k in good if segments[k] == segments[j]]
        pool = same or good
        distance = min(abs(k - j) for k in pool)
        near = [k for k in pool if abs(k - j) == distance]
        if len(near) == 2:
            if not same:
                raise ValueError("the taps of a segment are not contiguous in the window")
            result.append((int(values[near[0]]) + int(values[near[1]]) + 1) >> 1)
        else:
            result.append(int(values[near[0]]))
    return result


def across_inner(along, dx8, bad=None, fill_value=0):
    # every column with own taps, edge pixels repeated past either end
    along = numpy.asarray(along, dtype=numpy.int64)
    s = (numpy.arange(PIXELS, dtype=numpy.int64) << 8) + dx8
    i = s >> 8
    phase = (s & 255) >> 2
    weights = CUBIC_ARRAY[phase]
    acc = numpy.zeros(PIXELS, dtype=numpy.int64)
    for j in range(4):
        acc += weights[:, j] * along[numpy.clip(i - 1 + j, 0, PIXELS - 1)]
    result = numpy.clip((acc + 2**13) >> 14, 0, 255)
    if bad is None:
        return result
    bad = numpy.asarray(bad, dtype=bool)
    columns = numpy.stack([numpy.clip(i - 1 + j, 0, PIXELS - 1) for j in range(4)], axis=1)
    for c in numpy.flatnonzero(bad[columns].any(axis=1)):
        taps = [int(along[m]) for m in columns[c]]
        values = substitute(taps, [0] * 4, bad[columns[c]])
        if values is None:
            result[c] = fill_value
        else:
            result[c] = filter_column(values, weights[c])[0]
    return result


def across_column(c, own, own_dx8, neighbour=None, detail=False, own_bad=None, fill_value=0):
    # one output column. neighbour is None (own edge pixel repeated) or (pixels, dx8, bad) in its own indices,
    # and a tap's source is the segment and column of the pixel that it reads
    s = (c << 8) + own_dx8
    i, phase = s >> 8, (s & 255) >> 2
    if neighbour is not None:
        sn = (c << 8) + neighbour[1]
        i_n, phase_n = sn >> 8, (sn & 255) >> 2
        neighbour_bad = neighbour[2] if len(neighbour) > 2 else None
    taps = []
    for m in range(i - 1, i + 3):
        if 0 <= m < PIXELS:
            taps.append((m, "own", int(own[m]), CUBIC[phase][m - i + 1], "own", m))
        elif neighbour is None:
            edge = 0 if m < 0 else PIXELS - 1
            taps.append((m, "edge", int(own[edge]), CUBIC[phase][m - i + 1], "own", edge))
        else:
            j = m - i_n + 1
            local = m + PIXELS if m < 0 else m - PIXELS
            weight = CUBIC[phase_n][j] if 0 <= j <= 3 else 0
            taps.append((m, "neighbour", int(neighbour[0][local]), weight, "neighbour", local))
    bad = [False] * 4
    for j, tap in enumerate(taps):
        source_bad = own_bad if tap[4] == "own" else (neighbour_bad if neighbour is not None else None)
        bad[j] = bool(source_bad[tap[5]]) if source_bad is not None else False
    weights, weight_sum, nr, pivot = normalised_weights([t[3] for t in taps])
    values = substitute([t[2] for t in taps], [t[4] for t in taps], bad)
    if values is None:
        value, acc = fill_value, None
    else:
        value, acc = filter_column(values, weights)
    if not detail:
        return value
    info = {"s": s, "phase": phase, "taps": taps, "S": weight_sum, "NR": nr, "pivot": pivot,
            "weights": weights, "acc": acc, "bad": bad, "substituted": values}
    if neighbour is not None:
        info.update(neighbour_dx8=neighbour[1], neighbour_phase=phase_n, neighbour_i=i_n)
    return value, info
