import os
import sys

import numpy
import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from la_model import datapath as dp  # noqa: E402
from la_model import regs  # noqa: E402

FILL = 0x5A


def bad_map(*columns):
    flags = numpy.zeros(dp.PIXELS, dtype=bool)
    flags[list(columns)] = True
    return flags


def test_good_taps_keep_their_values():
    assert dp.substitute([1, 2, 3, 4], [0, 0, 0, 0], [False] * 4) == [1, 2, 3, 4]


def test_nearest_good_tap_of_the_own_segment():
    assert dp.substitute([10, 20, 30, 40], [0] * 4, [True, False, False, False]) == [20, 20, 30, 40]
    assert dp.substitute([10, 20, 30, 40], [0] * 4, [False, True, True, False]) == [10, 10, 40, 40]
    assert dp.substitute([10, 20, 30, 40], [0] * 4, [True, True, True, False]) == [40, 40, 40, 40]


def test_tie_takes_the_mean_rounded_half_up():
    assert dp.substitute([10, 20, 31, 40], [0] * 4, [False, True, False, False]) == [10, 21, 31, 40]
    assert dp.substitute([10, 20, 31, 40], [0] * 4, [False, False, True, False]) == [10, 20, 30, 40]


def test_substitutes_come_from_good_taps_only():
    # tap 2 is nearest to tap 1, but it is bad too, so both take their other good neighbour
    assert dp.substitute([10, 20, 30, 40], [0] * 4, [False, True, True, False]) == [10, 10, 40, 40]


def test_other_segment_only_without_a_good_tap_of_the_own():
    # taps 0 and 1 lie in the neighbour, tap 1 is nearer to tap 2 than tap 3 is, but tap 2 takes tap 3
    assert dp.substitute([10, 20, 30, 40], ["n", "n", "o", "o"], [False, False, True, False]) == [10, 20, 40, 40]
    assert dp.substitute([10, 20, 30, 40], ["n", "n", "o", "o"], [False, False, True, True]) == [10, 20, 20, 20]
    assert dp.substitute([10, 20, 30, 40], ["n", "n", "o", "o"], [True, True, False, False]) == [30, 30, 30, 40]


def test_no_good_tap_gives_none():
    assert dp.substitute([10, 20, 30, 40], [0] * 4, [True] * 4) is None


@pytest.mark.parametrize("bad, taps, output", [
    ((), [400, 520, 600, 640], 136),
    ((41,), [400, 500, 600, 640], 132),
    ((41, 42), [400, 400, 640, 640], 112),
    ((40, 41, 42, 43), None, FILL),
])
def test_interior_worked_example(bad, taps, output):
    # column 41 at dx8 +64, phase 16
    along = numpy.full(dp.PIXELS, 500, dtype=numpy.int64)
    along[40:44] = [400, 520, 600, 640]
    value, info = dp.across_column(41, along, 64, None, True, bad_map(*bad), FILL)
    assert info["weights"] == [-288, 3552, 928, -96]
    assert info["substituted"] == taps and value == output
    assert dp.across_inner(along, 64, bad_map(*bad), FILL)[41] == output


@pytest.mark.parametrize("own_bad, neighbour_bad, taps, output", [
    ((), (), [300, 420, 440, 460], 94),
    ((0,), (), [300, 440, 440, 460], 97),
    ((), (127,), [420, 420, 440, 460], 105),
])
def test_seam_worked_example(own_bad, neighbour_bad, taps, output):
    # own column 0 at dx8 0 with the left neighbour at -128: taps b-1:127, b:0, b:1, b:2
    own = numpy.full(dp.PIXELS, 450, dtype=numpy.int64)
    own[0:3] = [420, 440, 460]
    neighbour = numpy.full(dp.PIXELS, 350, dtype=numpy.int64)
    neighbour[127] = 300
    value, info = dp.across_column(0, own, 0, (neighbour, -128, bad_map(*neighbour_bad)), True,
                                   bad_map(*own_bad), FILL)
    assert [(t[4], t[5]) for t in info["taps"]] == [("neighbour", 127), ("own", 0), ("own", 1), ("own", 2)]
    assert info["weights"] == [1474, 2622, 0, 0]
    assert info["substituted"] == taps and value == output


def test_filled_owner_repeats_the_bad_halo_pixel():
    # the non-owner's column 127 at dx8 +320 reads four copies of its pixel 127, column 126 its pixel 126 and
    # three copies of 127, as the owner's row buffer places them
    halo = numpy.arange(dp.PIXELS, dtype=numpy.int64) + 300
    bad = bad_map(127)
    value, info = dp.across_column(127, halo, 320, None, True, bad, FILL)
    assert [t[5] for t in info["taps"]] == [127] * 4 and value == FILL
    value, info = dp.across_column(126, halo, 320, None, True, bad, FILL)
    assert [t[5] for t in info["taps"]] == [126, 127, 127, 127]
    assert info["substituted"] == [426] * 4


def test_swath_edge_repeats_its_edge_pixel():
    along = numpy.arange(dp.PIXELS, dtype=numpy.int64) * 3 + 100
    value, info = dp.across_column(0, along, -256, None, True, bad_map(0), FILL)
    assert [t[5] for t in info["taps"]] == [0, 0, 0, 1]
    assert info["substituted"] == [103] * 4
    assert dp.across_inner(along, -256, bad_map(0), FILL)[0] == value


def test_an_all_good_map_changes_nothing():
    random = numpy.random.default_rng(7)
    for _ in range(50):
        along = random.integers(0, 1024, size=dp.PIXELS)
        dx8 = int(random.integers(-511, 512))
        plain = dp.across_inner(along, dx8)
        assert numpy.array_equal(plain, dp.across_inner(along, dx8, bad_map(), FILL))
        neighbour = random.integers(0, 1024, size=dp.PIXELS)
        other = int(random.integers(-511, 512))
        for c in (0, 1, 2):
            assert dp.across_column(c, along, dx8, (neighbour, other)) == \
                dp.across_column(c, along, dx8, (neighbour, other, bad_map()), False, bad_map(), FILL)


def test_substitution_matches_a_slow_filter():
    # every interior column against a direct evaluation of the four rules
    random = numpy.random.default_rng(11)
    for _ in range(30):
        along = random.integers(0, 1024, size=dp.PIXELS)
        dx8 = int(random.integers(-511, 512))
        bad = random.random(dp.PIXELS) < 0.2
        fast = dp.across_inner(along, dx8, bad, FILL)
        for c in range(dp.PIXELS):
            assert fast[c] == dp.across_column(c, along, dx8, None, False, bad, FILL)


# every seam column at every pair of dx8 values: normalised weights and the taps that take a single substitute
DX8 = numpy.arange(-511, 512, dtype=numpy.int64)


def seam_column(c):
    own_dx8, other_dx8 = numpy.meshgrid(DX8, DX8, indexing="ij")
    s = (c << 8) + own_dx8
    i, phase = s >> 8, (s & 255) >> 2
    sn = (c << 8) + other_dx8
    i_n, phase_n = sn >> 8, (sn & 255) >> 2
    weights = numpy.zeros(own_dx8.shape + (4,), dtype=numpy.int64)
    own = numpy.zeros(own_dx8.shape + (4,), dtype=bool)
    for j in range(4):
        m = i - 1 + j
        inside = (m >= 0) & (m < dp.PIXELS)
        k = m - i_n + 1
        other = numpy.where((k >= 0) & (k <= 3), dp.CUBIC_ARRAY[phase_n, numpy.clip(k, 0, 3)], 0)
        weights[..., j] = numpy.where(inside, dp.CUBIC_ARRAY[phase, j], other)
        own[..., j] = inside
    total = weights.sum(axis=-1)
    limited = numpy.clip(total, 1024, 8191)
    index, low = limited >> 4, limited & 15
    table = numpy.array(dp.RECIPROCAL, dtype=numpy.int64)
    base = table[index - dp.RECIPROCAL_LOW]
    nr = base + (((table[index + 1 - dp.RECIPROCAL_LOW] - base) * low + 8) >> 4)
    scaled = (weights * nr[..., None] + 2**11) >> 12
    pivot = numpy.arange(4) == numpy.argmax(weights, axis=-1)[..., None]
    rest = numpy.where(pivot, 0, scaled).sum(axis=-1)
    normalised = numpy.where(pivot, (4096 - rest)[..., None], scaled)
    normalised = numpy.where((total == 4096)[..., None], weights, normalised)
    window_edge = numpy.zeros(own.shape, dtype=bool)
    window_edge[..., [0, 3]] = True
    segment_edge = numpy.zeros(own.shape, dtype=bool)
    segment_edge[..., 1:] |= own[..., 1:] != own[..., :-1]
    segment_edge[..., :-1] |= own[..., :-1] != own[..., 1:]
    near = (numpy.abs(own_dx8 - other_dx8) <= regs.RESET_VALUES[regs.SEAM_DX_LIMIT])[..., None]
    return total, numpy.abs(normalised), window_edge, segment_edge, near


@pytest.fixture(scope="module")
def seam_figures():
    figures = {"edge": 0, "either": 0, "any pair": 0, "sum low": 1 << 20, "sum high": -(1 << 20),
               "weight": 0, "all low": 1 << 20, "all high": -(1 << 20)}
    for c in (0, 1, 2, 125, 126, 127):
        total, weight, window_edge, segment_edge, near = seam_column(c)
        figures["edge"] = max(figures["edge"], int(numpy.where(window_edge & near, weight, 0).max()))
        either = window_edge | segment_edge
        figures["either"] = max(figures["either"], int(numpy.where(either & near, weight, 0).max()))
        figures["any pair"] = max(figures["any pair"], int(numpy.where(either, weight, 0).max()))
        inside = near[..., 0]
        figures["sum low"] = min(figures["sum low"], int(total[inside].min()))
        figures["sum high"] = max(figures["sum high"], int(total[inside].max()))
        figures["all low"] = min(figures["all low"], int(total.min()))
        figures["all high"] = max(figures["all high"], int(total.max()))
        figures["weight"] = max(figures["weight"], int(weight.max()))
    return figures


def test_seam_edge_weight_bounds(seam_figures):
    assert seam_figures["edge"] == 2048
    assert seam_figures["either"] == 4932
    assert seam_figures["any pair"] == 6520


def test_seam_sums_within_half_a_pixel(seam_figures):
    assert (seam_figures["sum low"], seam_figures["sum high"]) == (1664, 6528)


def test_seam_sums_and_weights_fit_their_registers(seam_figures):
    # the right seam reaches 8,704 (own column 127 at dx8 0, neighbour at +380), so the sum needs 15 bits signed,
    # and every normalised weight fits 14 bits signed
    assert (seam_figures["all low"], seam_figures["all high"]) == (-606, 8704)
    assert seam_figures["weight"] == 6520


@pytest.mark.parametrize("c, own_dx8, other_dx8, weights, weight_sum", [
    (0, -256, -382, [2048, 2048, 0, 0], 4608),
    (1, -336, -208, [0, -381, 4932, -455], None),
    (0, -344, 80, [6520, 0, -1212, -1212], -606),
    (0, 0, -128, [1474, 2622, 0, 0], None),
])
def test_seam_examples(c, own_dx8, other_dx8, weights, weight_sum):
    along = numpy.zeros(dp.PIXELS, dtype=numpy.int64)
    _, info = dp.across_column(c, along, own_dx8, (along, other_dx8), True)
    assert info["weights"] == weights
    if weight_sum is not None:
        assert info["S"] == weight_sum


def test_slew_limit_from_the_row_time():
    # floor(2^32 (1 / (1.02 T) - 1.05 / 300)) for T = 271 cycles
    assert regs.ROW_TIME == 271
    assert regs.SLEW_LIMIT == 505445 == 0x0007B665
    assert regs.SLEW_RATE_RESET <= regs.SLEW_LIMIT
    assert regs.stored(regs.SLEW_RATE, 0x00100000) == regs.SLEW_LIMIT
    assert regs.stored(regs.SLEW_RATE, regs.SLEW_LIMIT) == regs.SLEW_LIMIT
    assert regs.stored(regs.STAGGER + 3, 64) == 48 and regs.stored(regs.PIXEL_SLOPE, 600) == 516


def test_maps_follow_the_take_of_each_start():
    start = (regs.CONTROL, 1)
    writes = [(0, regs.BAD_COLUMNS + 4 * 3 + 1, 1 << 5), (1, regs.SWATH_ROWS, 10), (2, *start),
              (3, regs.BAD_COLUMNS + 4 * 3 + 1, 0), (4, regs.BAD_COLUMNS + 4 * 15 + 3, 1 << 31),
              (5, regs.SLEW_RATE, 0xFFFFFFFF), (6, regs.CONTROL, 3), (7, *start), (8, regs.BAD_COLUMNS, 1)]
    first, second = regs.settings_of_swaths(writes)
    assert first.bad_list(3) == [37] and not any(first.bad_columns[b] for b in range(16) if b != 3)
    assert second.bad_list(3) == [] and second.bad_list(15) == [127] and second.bad_list(0) == []
    assert first.slew_rate == regs.SLEW_RATE_RESET and second.slew_rate == regs.SLEW_LIMIT
    assert first.start_ns == 2 and second.start_ns == 7
    assert regs.value_at_end(writes, regs.SLEW_RATE) == regs.SLEW_LIMIT


def test_register_bank_clamps_at_the_generated_slew_limit():
    import re
    generated = open(os.path.join(ROOT, "rtl", "core", "cubic_table.svh")).read()
    bank = open(os.path.join(ROOT, "rtl", "core", "regbank.sv")).read()
    pattern = r"localparam logic \[31:0\] SLEW_LIMIT = 32'h([0-9a-fA-F]+);"
    limits = [re.search(pattern, text) for text in (generated, bank)]
    assert all(limits)
    assert int(limits[0].group(1), 16) == int(limits[1].group(1), 16) == regs.SLEW_LIMIT
