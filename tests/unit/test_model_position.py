import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from la_model.position import Placer, gap_reciprocal  # noqa: E402
from la_model.regs import settings_at_start  # noqa: E402


def settings(pos_latency=0, slew=0x00045E7B):
    writes = [(0, 0x004, 10), (1, 0x009, 1 << 16), (2, 0x00B, 1 << 16), (3, 0x00C, pos_latency & 0xFFFF),
              (4, 0x010, slew), (5, 0x001, 1)]
    result = settings_at_start(writes)
    # the placement arithmetic is also tried at rates above SLEW_LIMIT, which a register write would clamp
    result.slew_rate = slew
    return result


def sample(stamp, rows, pixels=0.0):
    # scale 0.25: one stage unit is a quarter row, so y is raw * 2^14
    return (stamp, stamp % 16, int(rows * 4) & 0xFFFFFFF, int(pixels * 4) & 0xFFFFFF)


def test_interpolation_by_hand():
    placer = Placer(settings(), [sample(100, 0), sample(111, 1), sample(122, 2)], [100])
    placement = placer.place(105)
    assert gap_reciprocal(11) == 95325
    assert placement.y == (65536 * ((5 * 95325) >> 4)) >> 16 == 29789
    assert not placement.invalid and placement.mode == "interpolated"


def test_gap_reciprocal_rounds_half_up():
    assert gap_reciprocal(7) == 149797
    for g in range(1, 64):
        assert gap_reciprocal(g) == int(2**20 / g + 0.5)
    assert gap_reciprocal(0) == gap_reciprocal(1) and gap_reciprocal(200) == gap_reciprocal(63)


def test_pos_latency_is_signed():
    samples = [sample(100, 0), sample(111, 1), sample(122, 2)]
    early = Placer(settings(pos_latency=-6), samples, [100])
    assert early.place(105).y == Placer(settings(), samples, [100]).place(111).y == 65536


def test_wide_gap_is_invalid():
    placer = Placer(settings(), [sample(100, 0), sample(200, 8), sample(211, 9)], [100])
    placement = placer.place(150)
    assert placement.invalid
    assert placement.y == (8 * 65536 * min((50 * gap_reciprocal(63)) >> 4, 65535)) >> 16


def test_extrapolation_from_the_window():
    # 30 samples 11 cycles apart at 0.1 rows each, with the last one's stamp two cycles late
    samples = [sample(100 + 11 * i, 0.1 * i) for i in range(29)] + [sample(100 + 11 * 29 + 2, 2.9)]
    samples += [sample(2000 + 11 * i, 40 + i) for i in range(10)]
    placer = Placer(settings(), samples, [100, 2000])
    last, window = 29, 13
    span = samples[last][0] - samples[window][0]
    assert span == 178
    dy = (int(2.9 * 4) - int(1.3 * 4)) << 14
    v = (dy << 16) // span
    assert placer.velocity(0) == (v, window)
    lost = placer.place(1000)
    assert lost.mode == "extrapolated" and lost.invalid
    assert lost.y == (int(2.9 * 4) << 14) + ((v * (1000 - samples[last][0])) >> 16)


def test_short_run_and_long_span_hold_y():
    samples = [sample(100, 1.0), sample(600, 5.0), sample(1700, 9.0)]
    placer = Placer(settings(), samples[:1] + samples[1:], [100, 600, 1700])
    assert placer.velocity(0)[0] == 0
    assert placer.place(400).y == 1 << 16
    far = Placer(settings(), [sample(100, 0.0), sample(1200, 4.0), sample(5000, 9.0)], [100, 5000])
    assert far.velocity(0)[0] == 0 and far.place(2000).y == 4 << 16


def test_velocity_sign_and_clamp():
    samples = [sample(100 + 11 * i, -0.25 * i) for i in range(20)] + [sample(3000, 0.0)]
    placer = Placer(settings(), samples, [100, 3000])
    v, window = placer.velocity(0)
    assert window == 3 and v == -((((0.25 * 16 * 4) * 2**14) * 2**16) // (11 * 16))
    jump = [sample(100, 0.0), sample(111, 500.0), sample(3000, 0.0)]
    assert Placer(settings(), jump, [100, 3000]).velocity(0)[0] == ((2**23 - 1) << 16) // 11


def test_extrapolation_and_recovery():
    samples = [sample(100 + 11 * i, i) for i in range(6)]
    samples += [sample(500 + 11 * i, 40 + i) for i in range(400)]
    placer = Placer(settings(slew=1 << 24), samples, [100, 500])
    last_stamp = 155
    v = ((5 * 65536) << 16) // 55
    assert placer.velocity(0) == (v, 0)
    lost = placer.place(300)
    assert lost.mode == "extrapolated" and lost.invalid
    assert lost.y == 5 * 65536 + ((v * (300 - last_stamp)) >> 16)

    y_ext = 5 * 65536 + ((v * (500 - last_stamp)) >> 16)
    r0 = 40 * 65536 - y_ext
    recovering = placer.place(511 + 11 * 10)
    remaining = max(0, r0 - (((1 << 24) * (11 * 11)) >> 16))
    assert recovering.mode == "recovering" and recovering.invalid
    assert recovering.y == 51 * 65536 - remaining

    settle = -((-r0 << 16) // (1 << 24))
    assert placer.place(500 + settle + 1199).invalid
    assert not placer.place(500 + settle + 1200).invalid


def test_second_loss_extrapolates_from_the_converted_samples():
    # the second run ends while its residual is still large, and y_b and y_w are still the converted samples
    samples = [sample(100 + 11 * i, 0.1 * i) for i in range(20)]
    samples += [sample(1000 + 11 * i, 30 + 0.1 * i) for i in range(20)]
    samples += [sample(3000 + 11 * i, 60 + 0.1 * i) for i in range(5)]
    slew = 1 << 10
    placer = Placer(settings(slew=slew), samples, [100, 1000, 3000])
    r0 = placer.residual[1][0]
    assert r0 > 20 * 65536

    last, window = 39, 23
    t_b, t_w = samples[last][0], samples[window][0]
    y_b, y_w = placer.values[last][0], placer.values[window][0]
    v = ((y_b - y_w) << 16) // (t_b - t_w)
    assert placer.velocity(1) == (v, window)
    assert placer.place(2500).y == y_b + ((v * (2500 - t_b)) >> 16)

    # the first line after the loss moves by R(t_b), over 20 rows, against the last line placed in the run
    r_b = r0 - ((slew * (t_b - 1000)) >> 16)
    assert placer.place(t_b - 1).y < y_b - r_b + 65536
    assert placer.place(t_b + 1).y - placer.place(t_b - 1).y > 20 * 65536

    # the residual of the third run depends only on the run that ended before it
    y_ext = y_b + ((v * (3000 - t_b)) >> 16)
    assert placer.residual[2][0] == placer.values[40][0] - y_ext


def test_position_broadcast():
    samples = [sample(100 + 11 * i, 0.1 * i) for i in range(30)]
    placer = Placer(settings(), samples, [100])
    assert placer.y_now(50, 50) is None
    between = placer.y_now(100 + 11 * 10 + 5, 100 + 11 * 10 + 5)
    assert between == placer._pair(9, 100 + 11 * 10 + 5)[0]
    last = samples[-1][0]
    assert placer.y_now(last + 57, last + 57) == placer._pair(28, last + 57)[0]
    assert placer.y_now(last + 300, last + 300) == placer._extrapolate(0, last + 300)[0]
    assert placer.y_now(last + 300, last + 300) > placer.values[-1][0]


def test_position_broadcast_at_a_positive_latency():
    # y_now is the position of a line stamped with the tick, behind the newest sample by POS_LATENCY
    samples = [sample(100 + 11 * i, 0.1 * i) for i in range(400)]
    samples += [sample(6000 + 11 * i, 50 + 0.1 * i) for i in range(100)]
    placer = Placer(settings(pos_latency=2700), samples, [100, 6000])
    assert placer.y_now(3000 - 2700, 3000) == placer.place(3000).y == placer._pair(18, 300)[0]
    assert placer.y_now(3000 - 2700, 3000) < placer.values[262][0] - 200 * 65536 // 10
    assert placer.y_now(2500 - 2700, 2500) is None

    # inside the ended run and after it, while the link is lost, then in that run after the relock
    last = samples[399][0]
    assert placer.y_now(last + 200 - 2700, last + 200) == placer.place(last + 200).y
    assert placer.y_now(5900 - 2700, 5900) == placer.place_at(5900 - 2700).y
    assert placer.y_now(last + 100, 8000) == placer._extrapolate(0, last + 100)[0]
    assert placer.y_now(5000, 8000) == placer.place_at(5000).y

    # a recovering run, from the newest pair on while the run goes on
    assert placer.y_now(6000 + 11 * 50 + 3, 9000) == placer.place_at(6000 + 11 * 50 + 3).y
    assert placer.place_at(6000 + 11 * 50 + 3).mode == "recovering"
    newest = placer.y_now(6000 + 11 * 60 + 5, 6000 + 11 * 60 + 7)
    assert newest == placer._pair(459, 6000 + 11 * 60 + 5)[0] - placer.remaining(1, 6000 + 11 * 60 + 5)


def test_position_broadcast_at_a_negative_latency():
    # t_now after the newest sample saturates f on the newest pair, and extrapolates once the run has ended
    samples = [sample(100 + 11 * i, 0.1 * i) for i in range(30)]
    placer = Placer(settings(pos_latency=-14), samples, [100])
    newest = samples[20][0]
    assert placer.y_now(newest + 14, newest) == placer._pair(19, newest + 14)[0] == placer.values[20][0] - 1
    last = samples[-1][0]
    assert placer.y_now(last + 314, last + 300) == placer._extrapolate(0, last + 314)[0]
