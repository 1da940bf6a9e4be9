import bisect
from dataclasses import dataclass

from .arith import clamp, wrap_signed

INVALID_HOLD = 1200
GAP_MAX = 63
ELAPSED_MAX = 2**24 - 1
WINDOW = 16
SPAN_MAX = 1023
# four missing samples of 11.25 cycles after the last one taken
LOSS_CYCLES = 57
UNPLACED = "before the first sample"
RECIPROCAL_GAP = tuple(0 if g == 0 else (2**20 + (g >> 1)) // g for g in range(GAP_MAX + 1))


def gap_reciprocal(g):
    return RECIPROCAL_GAP[clamp(g, 1, GAP_MAX)]


@dataclass
class Placement:
    y: int
    x: int
    invalid: bool
    mode: str
    pair: tuple


def convert(settings, y_raw, x_raw):
    y = wrap_signed(((wrap_signed(y_raw, 28) - settings.y_origin) * settings.y_scale) >> 2, 40)
    x = wrap_signed(((wrap_signed(x_raw, 24) - settings.x_origin) * settings.x_scale) >> 2, 26)
    return y, x


class Placer:
    # line placement from the samples that the interpolator took

    def __init__(self, settings, samples, locked):
        self.settings = settings
        self.stamps = [s[0] for s in samples]
        self.values = [convert(settings, s[2], s[3]) for s in samples]
        if any(b <= a for a, b in zip(self.stamps, self.stamps[1:])):
            raise ValueError("sample stamps do not increase")

        starts = {0}
        for stamp in locked:
            index = bisect.bisect_left(self.stamps, stamp)
            if index >= len(self.stamps) or self.stamps[index] != stamp:
                raise ValueError(f"lock stamp {stamp:08x} is not the stamp of a sample taken")
            starts.add(index)
        bounds = sorted(starts) + [len(self.stamps)]
        self.runs = [(bounds[i], bounds[i + 1] - 1) for i in range(len(bounds) - 1)]
        self.run_starts = [self.stamps[first] for first, _ in self.runs]

        self.residual = [None]
        for index in range(1, len(self.runs)):
            first, _ = self.runs[index]
            y_ext = self._extrapolate(index - 1, self.stamps[first])[0]
            r0 = self.values[first][0] - y_ext
            slew = settings.slew_rate
            if r0 == 0:
                settle = 0
            elif (slew * ELAPSED_MAX) >> 16 < abs(r0):
                settle = None
            else:
                settle = -((-abs(r0) << 16) // slew)
            self.residual.append((r0, settle))

    def _pair(self, a, t):
        t_a, t_b = self.stamps[a], self.stamps[a + 1]
        (y_a, x_a), (y_b, x_b) = self.values[a], self.values[a + 1]
        g = t_b - t_a
        f = min(((t - t_a) * gap_reciprocal(g)) >> 4, 65535)
        dy = clamp(y_b - y_a, -2**23, 2**23 - 1)
        dx = clamp(x_b - x_a, -2**23, 2**23 - 1)
        return y_a + ((dy * f) >> 16), x_a + ((dx * f) >> 16), not 1 <= g <= GAP_MAX

    def remaining(self, run, t):
        # residual R(t) of a recovering run, zero in the first run
        if run == 0:
            return 0
        r0 = self.residual[run][0]
        left = max(0, abs(r0) - ((self.settings.slew_rate * min(t - self.run_starts[run], ELAPSED_MAX)) >> 16))
        return left if r0 >= 0 else -left

    def velocity(self, run):
        # rows per cycle, Q.32, from the last sample of the run and the window sample 16 before it
        first, last = self.runs[run]
        window = max(first, last - WINDOW)
        span = self.stamps[last] - self.stamps[window]
        if not 1 <= span <= SPAN_MAX:
            return 0, window
        dy = self.values[last][0] - self.values[window][0]
        magnitude = (min(abs(dy), 2**23 - 1) << 16) // span
        return (magnitude if dy >= 0 else -magnitude), window

    def _extrapolate(self, run, t):
        _, last = self.runs[run]
        v, _ = self.velocity(run)
        y_b = self.values[last][0]
        return y_b + ((v * min(t - self.stamps[last], ELAPSED_MAX)) >> 16), self.values[last][1]

    def y_now(self, t, cycle):
        # the position broadcast for the tick requested at tbase cycle, at t = cycle - POS_LATENCY, from the samples
        # taken by then: placed as a line, except that from the first sample of the newest pair on, in a run that
        # has not ended in a loss, it is that pair's interpolation with f saturating; None before the first sample
        index = bisect.bisect_right(self.stamps, cycle) - 1
        if index < 0 or t < self.stamps[0]:
            return None
        run = bisect.bisect_right(self.run_starts, self.stamps[index]) - 1
        first, last = self.runs[run]
        ended = index == last and cycle - self.stamps[last] > LOSS_CYCLES
        if ended and t >= self.stamps[last]:
            return self._extrapolate(run, t)[0]
        if not ended and t >= self.stamps[max(index - 1, first)]:
            if index == first:
                return self.values[index][0] - self.remaining(run, t)
            y, _, _ = self._pair(index - 1, t)
            return y - self.remaining(run, t)
        return self.place_at(t).y

    def place(self, stamp):
        return self.place_at(stamp - self.settings.pos_latency)

    def place_at(self, t):
        run = bisect.bisect_right(self.run_starts, t) - 1
        if run < 0:
            # the core answers a line that comes before its first sample with zero and POSITION_INVALID
            return Placement(0, 0, True, UNPLACED, ())
        first, last = self.runs[run]
        if t >= self.stamps[last]:
            y, x = self._extrapolate(run, t)
            return Placement(y, x, True, "extrapolated", (self.stamps[last],))
        a = bisect.bisect_right(self.stamps, t, first, last + 1) - 1
        y, x, bad_gap = self._pair(a, t)
        invalid = bad_gap
        mode = "interpolated"
        if run > 0:
            r0, settle = self.residual[run]
            t_c = self.stamps[first]
            remaining = max(0, abs(r0) - ((self.settings.slew_rate * min(t - t_c, ELAPSED_MAX)) >> 16))
            y -= remaining if r0 >= 0 else -remaining
            if settle is None or t < t_c + settle + INVALID_HOLD:
                invalid = True
            mode = "recovering"
        return Placement(y, x, invalid, mode, (self.stamps[a], self.stamps[a + 1]))
