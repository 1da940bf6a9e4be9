#!/usr/bin/env python3
"""Line placement and y_now of the pos_interp testbench trace, recomputed with Python integers.

Runs are taken from the testbench's own restart markers, so the run detection is checked, not trusted.
"""

import sys

SPAN_MAX = (1 << 24) - 1
HOLD = 1200
MAX_CYCLES_PER_QUERY = 16
WINDOW = 16
LINE_PITCH = 300
LINE_CYCLES = 286
# placement of one line, from its take off the arrival queue to its answer: a run's window is its newest 252
# entries, every line is placed within 279 cycles (274 for the previous run), and a line older than the window
# is answered from the window's oldest entry without a search in 11
WINDOW_ENTRIES = 252
PLACE_LIMIT = 279
PREVIOUS_LIMIT = 274
OLDEST_LIMIT = 11


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def reciprocal(gap):
    return ((1 << 20) + (gap >> 1)) // gap


class Section:
    def __init__(self, y_origin, y_scale, x_origin, x_scale, slew):
        self.y_origin, self.y_scale = y_origin, y_scale
        self.x_origin, self.x_scale = x_origin, x_scale
        self.slew = slew
        self.samples = []
        self.restarts = []
        self.locks = []
        self.answers = []
        self.ticks = []
        self.sample_cycles = []
        self.probes = []

    def convert(self, y_raw, x_raw):
        y = wrap(((wrap(y_raw, 28) - self.y_origin) * self.y_scale) >> 2, 40)
        x = wrap(((wrap(x_raw, 24) - self.x_origin) * self.x_scale) >> 2, 26)
        return y, x

    def build_runs(self):
        self.runs = []
        starts = [i for i, (t, _, _) in enumerate(self.samples) if t in self.restarts]
        if not starts or starts[0] != 0:
            starts = [0] + starts
        bounds = starts + [len(self.samples)]
        for k in range(len(starts)):
            self.runs.append(self.samples[bounds[k]:bounds[k + 1]])
        self.recovery = [None]
        for k in range(1, len(self.runs)):
            t_c, y_c, _ = self.runs[k][0]
            r0 = wrap(y_c - self.extrapolate(k - 1, t_c)[0], 40)
            if r0 == 0:
                settles, t_z = True, t_c
            elif self.slew == 0:
                settles, t_z = False, None
            else:
                q = -((-abs(r0) << 16) // self.slew)
                settles, t_z = q <= SPAN_MAX, t_c + q
            self.recovery.append((r0, settles, t_z, t_c))

    def residual(self, k, t):
        if k == 0:
            return 0
        r0, _, _, t_c = self.recovery[k]
        left = max(0, abs(r0) - ((self.slew * clamp(t - t_c, 0, SPAN_MAX)) >> 16))
        return left if r0 >= 0 else -left

    def extrapolate(self, k, t, last=None):
        # from the placed positions of b and w, which differ from the samples in a recovering run
        run = self.runs[k] if last is None else self.runs[k][:last + 1]
        t_b, y_b, x_b = run[-1]
        t_w, y_w, _ = run[max(0, len(run) - 1 - WINDOW)]
        y_b = wrap(y_b - self.residual(k, t_b), 40)
        y_w = wrap(y_w - self.residual(k, t_w), 40)
        v = 0
        if 1 <= t_b - t_w <= 1023:
            dy = y_b - y_w
            magnitude = min(abs(dy), (1 << 23) - 1)
            v = (magnitude << 16) // (t_b - t_w)
            if dy < 0:
                v = -v
        return wrap(y_b + ((v * clamp(t - t_b, 0, SPAN_MAX)) >> 16), 40), x_b, True

    def interpolate(self, k, a, t):
        run = self.runs[k]
        (t_a, y_a, x_a), (t_b, y_b, x_b) = run[a], run[min(a + 1, len(run) - 1)]
        gap = t_b - t_a
        gap_ok = 1 <= gap <= 63
        e = max(t - t_a, 0)
        f = min((e * reciprocal(clamp(gap, 1, 63))) >> 4, 65535)
        dy = clamp(y_b - y_a, -(1 << 23), (1 << 23) - 1)
        dx = clamp(x_b - x_a, -(1 << 23), (1 << 23) - 1)
        y = wrap(y_a + ((dy * f) >> 16), 40)
        x = wrap(x_a + ((dx * f) >> 16), 26)
        invalid = not gap_ok
        if k > 0:
            r0, settles, t_z, t_c = self.recovery[k]
            remaining = max(0, abs(r0) - ((self.slew * clamp(t - t_c, 0, SPAN_MAX)) >> 16))
            y = wrap(y - (remaining if r0 >= 0 else -remaining), 40)
            if not settles or t < t_z + HOLD:
                invalid = True
        return y, x, invalid

    def run_of(self, index):
        # run and first sample index of the sample with this index
        first = 0
        for k, run in enumerate(self.runs):
            if index < first + len(run):
                return k, first
            first += len(run)
        raise ValueError(f"sample {index} is in no run")

    def newest(self, cycle):
        # index of the newest sample committed by the end of this cycle
        return sum(1 for committed in self.sample_cycles if committed <= cycle) - 1

    def oldest_candidates(self, run, take, answer):
        # the oldest entry that the placement may reach in a cycle of the placement: the window of the run,
        # or the depth of 251 behind the newest sample where a backward search ends
        found = set()
        for cycle in range(take, answer + 1):
            newest = self.newest(cycle)
            newest_run, _ = self.run_of(newest)
            first = sum(len(r) for r in self.runs[:run])
            found.add(max(first, newest - (WINDOW_ENTRIES - 1)))
        return found

    def probe(self, t, answer, take, done):
        # (ok, message, path, limit) of a line placed by itself
        newest_run, _ = self.run_of(self.newest(take))
        # a line before the first sample after reset is older than the window of the first run
        k = max((i for i, run in enumerate(self.runs) if run and run[0][0] <= t), default=0)
        if k < newest_run - 1:
            return False, f"t={t} lies before the runs that the test places in", "none", 0
        limit = PLACE_LIMIT if k == newest_run else PREVIOUS_LIMIT
        expected = self.place(t)
        candidates = sorted(self.oldest_candidates(k, take, done))
        oldest = [self.samples[j] for j in candidates]
        from_oldest = [(y, x, True) for (t_j, y, x) in oldest if t < t_j]
        if t >= self.runs[k][-1][0] or t >= max(s[0] for s in oldest):
            allowed, path = [expected], "placed by its pair"
        elif t < min(s[0] for s in oldest):
            allowed, path = from_oldest, "older than the entries reached"
        else:
            allowed, path = [expected] + from_oldest, "at the edge of the entries reached"
        if k == newest_run and (path == "older than the entries reached" or answer in from_oldest):
            limit = OLDEST_LIMIT
        ok = answer in allowed
        message = f"t={t} ({path}, run {k} of {newest_run}) answer {answer}, expected one of {allowed}"
        return ok, message, path, limit

    def tick(self, t, ended, newest):
        # the newest pair of the run that holds the newest sample, or its extrapolation once lost
        k = max(i for i, run in enumerate(self.runs) if run and run[0][0] <= newest)
        b = [s[0] for s in self.runs[k]].index(newest)
        if ended:
            return self.extrapolate(k, t, b)[0::2]
        y, _, invalid = self.interpolate(k, max(b - 1, 0), t)
        return y, invalid

    def place(self, t):
        k = None
        for index, run in enumerate(self.runs):
            if run and run[0][0] <= t:
                k = index
        if k is None:
            return None
        run = self.runs[k]
        if t >= run[-1][0]:
            return self.extrapolate(k, t)
        a = max(i for i in range(len(run)) if run[i][0] <= t)
        return self.interpolate(k, a, t)


def unwrap(value, reference):
    value += reference - (reference & 0xFFFFFFFF)
    if value - reference > (1 << 31):
        value -= 1 << 32
    elif reference - value > (1 << 31):
        value += 1 << 32
    return value


def main(path):
    sections = []
    reference = 0xFFFF0000
    throughput = []
    flow = None
    end = None
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], [int(v) for v in fields[1:]]
            if kind == "C":
                sections.append(Section(*values))
            elif kind == "S":
                reference = unwrap(values[0], reference)
                sections[-1].samples.append((reference,) + sections[-1].convert(values[1], values[2]))
                sections[-1].sample_cycles.append(values[3])
            elif kind == "R":
                sections[-1].restarts.append(unwrap(values[0], reference))
            elif kind == "L":
                sections[-1].locks.append(unwrap(values[0], reference))
            elif kind == "A":
                resampler, stamp, latency, y, x, invalid = values
                t = unwrap(stamp, reference) - latency
                sections[-1].answers.append((resampler, t, wrap(y, 40), wrap(x, 26), bool(invalid)))
            elif kind == "Q":
                resampler, stamp, latency, y, x, invalid, take, done = values
                t = unwrap(stamp, reference) - latency
                sections[-1].probes.append((resampler, t, (wrap(y, 40), wrap(x, 26), bool(invalid)), take, done))
            elif kind == "Y":
                t, ended, newest, y, invalid, latency = values
                sections[-1].ticks.append((unwrap(t, reference), ended, unwrap(newest, reference),
                                           wrap(y, 40), bool(invalid), latency))
            elif kind == "T":
                throughput.append(values)
            elif kind == "F":
                flow = values
            elif kind == "E":
                end = values
            else:
                raise ValueError(f"unknown trace line {line!r}")

    passed = failed = 0

    def check(condition, what):
        nonlocal passed, failed
        if condition:
            passed += 1
        else:
            failed += 1
            print(f"FAIL: {what}")

    probed = {}
    modes = {"interpolated": 0, "extrapolated": 0, "recovering": 0, "settled": 0, "ticks": 0}
    for number, section in enumerate(sections):
        section.build_runs()
        check(section.locks == [run[0][0] for run in section.runs[1:]],
              f"section {number}: lock stamps {section.locks} against run starts")
        for resampler, t, y, x, invalid in section.answers:
            expected = section.place(t)
            if expected is None:
                check(invalid, f"section {number}: line before every sample answered valid")
                continue
            ok = (y, x, invalid) == expected
            check(ok, f"section {number}: resampler {resampler} t={t} answer {(y, x, invalid)} expected {expected}")
            k = max(i for i, run in enumerate(section.runs) if run and run[0][0] <= t)
            if t >= section.runs[k][-1][0]:
                modes["extrapolated"] += 1
            elif k > 0 and invalid:
                modes["recovering"] += 1
            elif k > 0:
                modes["settled"] += 1
            else:
                modes["interpolated"] += 1

        for resampler, t, answer, take, done in section.probes:
            ok, message, path, limit = section.probe(t, answer, take, done)
            check(ok, f"section {number}: resampler {resampler} {message}")
            check(0 < done - take <= limit, f"section {number}: resampler {resampler} t={t} ({path}) placed in "
                                            f"{done - take} cycles, the bound is {limit}")
            probed.setdefault(path, []).append(done - take)

        # the request cycles, t_now + POS_LATENCY, lie exactly one line pitch apart
        pitches = {(later[0] + later[5]) - (earlier[0] + earlier[5])
                   for earlier, later in zip(section.ticks, section.ticks[1:])}
        check(pitches <= {LINE_PITCH}, f"section {number}: ticks {sorted(pitches)} cycles apart, not {LINE_PITCH}")
        for t, ended, newest, y, invalid, _ in section.ticks:
            if not section.samples or newest < section.samples[0][0]:
                check(y == 0 and invalid, f"section {number}: y_now {y} before any sample")
                continue
            expected = section.tick(t, ended, newest)
            check((y, invalid) == expected, f"section {number}: y_now at t={t} newest={newest} ended={ended}"
                                            f" is {(y, invalid)}, expected {expected}")
            modes["ticks"] += 1

    check(end is not None and end == [0, 0], f"testbench errors {end}")
    check(flow is not None and flow[0] > 0 and flow[2] <= LINE_CYCLES,
          f"line flow at +5 %: answers, cycles, worst latency {flow}")
    if flow:
        print(f"line flow at +5 %: {flow[0]} answers, worst latency {flow[2]} cycles (bound {LINE_CYCLES})")
    check(len(throughput) == 2, f"{len(throughput)} saturated runs in the trace, not 2")
    for (answered, cycles), ages in zip(throughput, ("60 to 120", "60 to 2,460")):
        check(answered > 0 and cycles <= MAX_CYCLES_PER_QUERY * answered, f"throughput {answered} in {cycles}")
        print(f"saturated queries {ages} cycles old: {cycles / max(answered, 1):.2f} cycles per answer")
    check(len(probed.get("older than the entries reached", [])) >= 20, "too few lines older than the window")
    for path, times in sorted(probed.items()):
        print(f"lines placed alone, {path}: {len(times)}, placement {min(times)} to {max(times)} cycles")
    print("answers by case: " + ", ".join(f"{name} {count}" for name, count in modes.items()))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "pos_interp_trace.txt"))
