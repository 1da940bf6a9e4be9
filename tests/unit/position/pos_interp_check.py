#!/usr/bin/env python3
"""Line placement and y_now of the pos_interp testbench trace, recomputed with Python integers.

Runs are taken from the testbench's own restart markers, so the run detection is checked, not trusted.
"""

import bisect
import sys

SPAN_MAX = (1 << 24) - 1
HOLD = 1200
MAX_CYCLES_PER_QUERY = 16
WINDOW = 16
LINE_PITCH = 300
LINE_CYCLES = 286
# placement of one line, from its take off the arrival queue to its answer: a run's window is its newest 508
# entries, every line of either run is placed within 531 cycles, and a line older than the window is answered
# from the window's oldest entry without a search in 11
WINDOW_ENTRIES = 508
PLACE_LIMIT = 531
OLDEST_LIMIT = 11
# A change of the frame cuts the window back to the newest CUT_ENTRIES entries, those of CUT_DELAY cycles after the
# change as the trace counts commits, and the window then grows again by one entry with each commit.
CUT_ENTRIES = 252
CUT_DELAY = 1
# A change of the frame settings without a reset (marker N, with the first cycle in which the unit's inputs hold
# the new settings). The unit takes no line and no tick from the cycle after the change until the window and the
# run state are in the new frame, and a line or tick being placed at the change is answered in the old frame. A
# placement takes at most PLACE_LIMIT cycles, and the testbench sees the take of a line a cycle after the unit
# decides it, so an answer or tick up to PLACE_LIMIT + 1 cycles after the change may be in either frame. Every later
# one must be in the new frame exactly, whatever the earlier outages, the run lengths and the timing of a relock
# against the change: every sample converted with the new settings, and the runs, R0, t_z and the extrapolation
# velocities derived again from them with the new SLEW_RATE. Jobs resume at most about FRAME_RESUME cycles after the
# change, measured to the first answer of a line asked after the change.
OLD_FRAME_WINDOW = PLACE_LIMIT + 1
FRAME_RESUME = 1650
# With a run started or a loss taken during the hold, the specification bounds the hold at 1,910 cycles, and a loss
# during the rewrite adds about 65 cycles and the up to 770 cycles that the rewrite had taken. STARTs closer than
# that hold the answers for all of them.
FRAME_RESUME_RELOCK = 1910 + 65 + 770
# cycles from the push of a sample into the FIFO to its commit while the converter is free, and how far before a
# change a run start is still reported with it
COMMIT_LATENCY = 15
RELOCK_NEAR = 20
# cycles around the arrival of a run's first sample at the head of the FIFO in which a line taken may see either
# window
HEAD_SLACK = 2
# Line rate after a change (marker W). At most 16 x (FRAME_RESUME + 200) / 286, about 104 lines, wait when jobs
# resume, and at the saturated rate of 12.96 cycles an answer against 16 lines per 286 cycles the backlog is gone
# some 4,900 cycles later. So from PACE_SETTLE cycles after the change no line may wait FRAME_RESUME cycles or
# more, and a line asked from then on is answered within a line pitch. A line whose t still lies inside the window
# a line pitch after its query is never answered from the window's oldest entry.
PACE_SETTLE = 7000
# The sections of the relock wait (marker V with the section's number), and what each must reach: lines whose run a
# later start pushed out of the window after they were taken, a loss of the new run during its wait, a loss with
# samples still queued, a late sample, lines before every sample, a line taken around a run start, or a wait ended
# by sample_crowded. The lines of the last run of a section marked for latency are reported, not bounded.
WAIT_CASES = {
    14: ("a run 12,000 cycles old is lost, and two runs start", {"pushed"}),
    15: ("a run 3,000 cycles old is lost, and two runs start", {"pushed"}),
    16: ("the new run is lost during its wait", {"pushed", "lost in the wait"}),
    17: ("the new run is lost with the samples of its wait queued", {"pushed", "backlog"}),
    18: ("a sample stamped before the loss reaches the FIFO head late", {"pushed", "late"}),
    19: ("lines taken before and during a loss", {"pushed"}),
    20: ("lines before the first sample", {"before"}),
    21: ("a line taken around a run start", {"pushed", "offset"}),
    22: ("START in an old run with two relocks in the hold", {"pushed"}),
    23: ("START, a relock in the hold, and the new run lost in its wait", {"pushed", "lost in the wait"}),
    24: ("a relock in the hold at POS_LATENCY -14", {"latency"}),
    25: ("STARTs repeated during a wait", {"crowded"}),
}
# the offsets from a run start, in cycles, at which a line of the run before it must have been taken
START_OFFSETS = range(0, 4)
CROWDED = 448
FIFO_DEPTH = 512
LATENCY_BIN = 500

def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def reciprocal(gap):
    return ((1 << 20) + (gap >> 1)) // gap


class Section:
    """The trace from one reset to the next: raw samples, answers and ticks, and the frames in force."""

    def __init__(self, *settings):
        self.frames = [settings]
        self.changes = []
        self.raw = []
        self.restarts = []
        self.locks = []
        self.answers = []
        self.ticks = []
        self.sample_cycles = []
        self.probes = []
        self.accepted = []
        self.arrivals = []
        self.paced = False
        self.held = False
        self.relocking = False
        self.wait_case = None
        self.starts = []
        self.waits = []
        self.losses = []
        self.drops = []
        self.summary = None

    def models(self):
        return [Model(settings, self.raw, self.restarts, self.sample_cycles, self.changes)
                for settings in self.frames]

    def kept(self, model, cycle):
        """Runs that the window keeps for a line taken in this cycle.

        A run becomes the current one when its first sample reaches the head of the sample FIFO. A line taken
        within HEAD_SLACK cycles of that is held only to what both windows keep.
        """
        starts = [run[0][0] for run in model.runs]
        kept = None
        for moment in (cycle - HEAD_SLACK, cycle + HEAD_SLACK):
            current = sum(1 for stamp, arrival in self.arrivals if arrival <= moment and stamp in starts) - 1
            runs = {current, current - 1} if current >= 0 else set()
            kept = runs if kept is None else kept & runs
        return kept


class Model:
    """Every sample of a section converted with one frame's settings, and the runs derived from them."""

    def __init__(self, settings, raw, restarts, sample_cycles, changes):
        self.y_origin, self.y_scale, self.x_origin, self.x_scale, self.slew = settings
        self.restarts = restarts
        self.sample_cycles = sample_cycles
        self.cuts = [change + CUT_DELAY for change in changes]
        self.samples = [(t,) + self.convert(y, x) for t, y, x in raw]
        self.build_runs()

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
        # from the converted samples b and w, also in a recovering run
        run = self.runs[k] if last is None else self.runs[k][:last + 1]
        t_b, y_b, x_b = run[-1]
        t_w, y_w, _ = run[max(0, len(run) - 1 - WINDOW)]
        v = 0
        if 1 <= t_b - t_w <= 1023:
            dy = y_b - y_w
            magnitude = min(abs(dy), (1 << 23) - 1)
            v = (magnitude << 16) // (t_b - t_w)
            if dy < 0:
                v = -v
        return wrap(y_b + ((v * clamp(t - t_b, 0, SPAN_MAX)) >> 16), 40), x_b, True

    def interpolate(self, k, a, t, b=None):
        # the pair a, a + 1 of run k, or a and b when b is given (b == a for a run of one sample so far)
        run = self.runs[k]
        (t_a, y_a, x_a), (t_b, y_b, x_b) = run[a], run[min(a + 1, len(run) - 1) if b is None else b]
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

    def run_at(self, t):
        # the run that places a line at t, or None before the first sample
        return max((i for i, run in enumerate(self.runs) if run and run[0][0] <= t), default=None)

    def newest(self, cycle):
        # index of the newest sample committed by the end of this cycle (the cycles are logged in order)
        return bisect.bisect_right(self.sample_cycles, cycle) - 1

    def allowed(self, t, first_cycle, done, kept=None):
        """Answers allowed for a line at t placed between these cycles, by the window rule of the probes.

        kept holds the runs that the window kept when the line was taken. A line of any other run may also be
        answered from the oldest entry of a later run, as the window no longer holds its own.
        """
        expected = self.place(t)
        if expected is None:
            return None, "before every sample"
        k = self.run_at(t)
        oldest = [self.samples[j] for j in sorted(self.oldest_candidates(k, first_cycle, done))]
        from_oldest = [(y, x, True) for (t_j, y, x) in oldest if t < t_j]
        if t >= self.runs[k][-1][0] or t >= max(s[0] for s in oldest):
            allowed, path = [expected], "placed"
        elif t < min(s[0] for s in oldest):
            allowed, path = from_oldest, "older than the window"
        else:
            allowed, path = [expected] + from_oldest, "at the edge of the window"
        if kept is not None and k not in kept:
            later = [self.samples[j] for j in sorted(self.later_oldest(k, first_cycle, done))]
            allowed = allowed + [(y, x, True) for (t_j, y, x) in later if t < t_j and (y, x, True) not in allowed]
            path += ", in a run that the window did not keep when it was taken"
        return allowed, path

    def first_index(self, k):
        return sum(len(r) for r in self.runs[:k])

    def later_oldest(self, k, take, answer):
        # the oldest entry in the window of each run after run k, in any cycle of the placement
        low = bisect.bisect_right(self.sample_cycles, take)
        high = bisect.bisect_right(self.sample_cycles, answer)
        moves = {take} | set(self.sample_cycles[low:high]) | {c for c in self.cuts if take < c <= answer}
        entries = set()
        for cycle in moves:
            newest = self.newest(cycle)
            for m in range(k + 1, len(self.runs)):
                first = self.first_index(m)
                if first <= newest:
                    entries.add(min(max(first, self.window_oldest(cycle)), newest))
        return entries

    def case(self, t, answer, done):
        # the case of a line answered in this cycle, for the coverage of the sections with a change of the frame
        k = self.run_at(t)
        if k is None:
            return "before every sample"
        newest_run, _ = self.run_of(max(self.newest(done), 0))
        if t >= self.runs[k][-1][0]:
            return "extrapolated after an ended run" if k == newest_run else "extrapolated between runs"
        if k < newest_run and k > 0:
            return "previous run, recovering" if answer[2] else "previous run, settled"
        if k < newest_run:
            return "previous run"
        if k > 0:
            return "recovering" if answer[2] else "settled after a relock"
        return "interpolated"

    def window_oldest(self, cycle):
        # the oldest entry of the window by the end of this cycle: the depth of 507 behind the newest sample, where
        # a backward search also ends, or the oldest entry that the last cut kept
        oldest = self.newest(cycle) - (WINDOW_ENTRIES - 1)
        cut = bisect.bisect_right(self.cuts, cycle)
        if cut:
            oldest = max(oldest, self.newest(self.cuts[cut - 1]) - (CUT_ENTRIES - 1))
        return oldest

    def oldest_candidates(self, run, take, answer):
        # the oldest entry that the placement may reach in a cycle of the placement, taken at every commit and
        # every cut between the two cycles
        first = sum(len(r) for r in self.runs[:run])
        low = bisect.bisect_right(self.sample_cycles, take)
        high = bisect.bisect_right(self.sample_cycles, answer)
        moves = {take} | set(self.sample_cycles[low:high]) | {c for c in self.cuts if take < c <= answer}
        return {max(first, self.window_oldest(cycle)) for cycle in moves}

    def probe(self, t, answer, take, done):
        # (ok, message, path, limit) of a line placed by itself
        newest_run, _ = self.run_of(self.newest(take))
        # a line before the first sample after reset is older than the window of the first run
        k = max((i for i, run in enumerate(self.runs) if run and run[0][0] <= t), default=0)
        if k < newest_run - 1:
            return False, f"t={t} lies before the runs that the test places in", "none", 0
        limit = PLACE_LIMIT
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

    def tick(self, t, ended, newest, take, done, kept=None):
        """(y, invalid) allowed for y_now at t_now, and the path, from the run state that the tick was taken with.

        y_now is placed at t_now as a line, with one exception: from the first sample of the newest pair on, in a
        run that has not ended, it is the newest pair's interpolation with f saturating. Before the first sample
        after reset it is 0. None in place of the list allows any y with invalid set, as for a line.
        """
        if take < 0:
            return [], "answered without a take"
        index = self.newest(take)
        if index < 0:
            return [(0, True)], "no sample yet"
        if self.samples[index][0] != newest:
            return [], f"taken with newest sample {newest}, committed {self.samples[index][0]}"
        k, first = self.run_of(index)
        run, b = self.runs[k], index - first
        if ended and b != len(run) - 1:
            return [], f"run {k} ended before its last sample"
        if k == 0 and t < run[0][0]:
            return [(0, True)], "before the first sample"
        if not ended and t >= run[max(b - 1, 0)][0]:
            y, _, invalid = self.interpolate(k, max(b - 1, 0), t, b)
            return [(y, invalid)], "newest pair" + self.recovering(k, t)
        if ended and t >= run[b][0]:
            y, _, invalid = self.extrapolate(k, t)
            return [(y, invalid)], "after the ended run"
        if kept is not None:
            kept = kept & {k, k - 1}
        allowed, path = self.allowed(t, take, done, kept)
        if allowed is None:
            return None, path
        k_t = self.run_at(t)
        if k_t < k:
            path = ("between the runs" if t >= self.runs[k_t][-1][0] else "previous run") + f", {path}"
        else:
            path = ("inside the ended run" if ended else "inside the run") + f", {path}"
        return [(y, invalid) for y, _, invalid in allowed], path + self.recovering(k_t, t)

    def recovering(self, k, t):
        if k == 0 or t >= self.runs[k][-1][0]:
            return ""
        _, settles, t_z, _ = self.recovery[k]
        return ", recovering" if not settles or t < t_z + HOLD else ""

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

CYCLE_ZERO = 0xFFFF0000  # tbase in cycle 0 of the testbench


def check_frames(number, section, models, check, frame_cases):
    """Answers and ticks of a section in which the frame settings change without a reset."""
    changes = section.changes

    def frames_at(cycle):
        # the frame in force in this cycle, and the frames allowed for an answer or tick in it
        i = bisect.bisect_left(changes, cycle)
        if i > 0 and cycle - changes[i - 1] <= OLD_FRAME_WINDOW:
            return i, [i - 1, i]
        return i, [i]

    reports = [{"new": 0, "old": 0, "oldest": 0, "cases": {}, "resume": None, "tick": None, "ticks": 0}
               for _ in changes]
    for (resampler, t, y, x, invalid, asked, done), accepted in zip(section.answers, section.accepted):
        answer = (y, x, invalid)
        i, frames = frames_at(done)
        kept = section.kept(models[0], accepted)
        options = [(j,) + models[j].allowed(t, asked, done, kept) for j in frames]
        if options[-1][1] is None:
            check(invalid, f"section {number}: line at t={t} before every sample answered valid in cycle {done}")
            continue
        matched = [j for j, allowed, _ in options if answer in allowed]
        # A wait ended by sample_crowded lets its run start before the lines it held, and the specification lets
        # such a line be answered from the oldest entry of a later run.
        crowded = [w[1] for w in section.waits if w[0] == 0 and w[5]]
        if not matched and invalid and any(c <= done for c in crowded):
            model = models[frames[-1]]
            k = model.run_at(t)
            later = [model.samples[e] for e in model.later_oldest(k, asked, done)] if k is not None else []
            if any((y, x) == sample[1:] for sample in later if t < sample[0]):
                matched = [frames[-1]]
        expected = "; ".join(f"frame {j} ({path}) {allowed}" for j, allowed, path in options)
        check(matched, f"section {number}: resampler {resampler} t={t} asked in cycle {asked}, answered in cycle "
                       f"{done} (frame {i}): got {answer}, expected {expected}")
        if i == 0:
            continue
        report = reports[i - 1]
        if report["resume"] is None and asked >= changes[i - 1]:
            report["resume"] = done - changes[i - 1]
        if i in matched:
            report["new"] += 1
        elif matched:
            report["old"] += 1
        if len(frames) == 1:
            path = options[-1][2]
            if path == "older than the window":
                report["oldest"] += 1
            else:
                case = models[i].case(t, answer, done)
                report["cases"][case] = report["cases"].get(case, 0) + 1
                frame_cases[case] = frame_cases.get(case, 0) + 1

    for t, ended, newest, y, invalid, latency, cycle, take in section.ticks:
        i, frames = frames_at(cycle)
        if i > 0:
            report = reports[i - 1]
            report["ticks"] += 1
            if report["tick"] is None:
                report["tick"] = cycle - changes[i - 1]
        kept = section.kept(models[0], take)
        options = [(j,) + models[j].tick(t, ended, newest, take, cycle, kept) for j in frames]
        matched = [j for j, allowed, _ in options if (invalid if allowed is None else (y, invalid) in allowed)]
        check(matched, f"section {number}: y_now at t={t} newest={newest} ended={ended} taken in cycle {take}, "
                       f"in cycle {cycle} (frame {i}) is {(y, invalid)}, expected "
                       + "; ".join(f"frame {j} ({path}) {allowed}" for j, allowed, path in options))

    # The request cycles, t_now + POS_LATENCY, lie one line pitch apart. The counter keeps its phase, and a
    # request made while the unit takes no tick may be replaced by the next one, so across a change
    # a pitch may be a multiple of the line pitch when each request missing lies between a line pitch before the
    # change and FRAME_RESUME cycles after it.
    ticks = section.ticks
    for earlier, later in zip(ticks, ticks[1:]):
        first, last = earlier[0] + earlier[5], later[0] + later[5]
        missing = [first + LINE_PITCH * j - CYCLE_ZERO for j in range(1, (last - first) // LINE_PITCH)]
        check(last - first >= LINE_PITCH and (last - first) % LINE_PITCH == 0 and
              all(any(c - LINE_PITCH <= m <= c + FRAME_RESUME for c in changes) for m in missing),
              f"section {number}: ticks requested {last - first} cycles apart, in cycles {first - CYCLE_ZERO} and "
              f"{last - CYCLE_ZERO}")

    for i, (change, report) in enumerate(zip(changes, reports), 1):
        old, new = section.frames[i - 1], section.frames[i]
        names = ("y_origin", "y_scale", "x_origin", "x_scale", "slew_rate")
        changed = ", ".join(f"{n} {a} to {b}" for n, a, b in zip(names, old, new) if a != b)
        model = models[i]
        newest = model.newest(change)
        current, first = model.run_of(max(newest, 0))
        starts = [sum(len(r) for r in model.runs[:k]) for k in range(1, len(model.runs))]
        relock = [(model.samples[s][0] - CYCLE_ZERO + COMMIT_LATENCY - change, section.sample_cycles[s] - change)
                  for s in starts if -RELOCK_NEAR <= section.sample_cycles[s] - change <= FRAME_RESUME_RELOCK]
        print(f"frame change {i} in cycle {change}: {changed}; run {current} holds {newest - first + 1} entries"
              + (f", the first sample of a run is due {relock[0][0]} and committed {relock[0][1]} cycles after "
                 f"the change" if relock else ""))
        print(f"  answers in the new frame {report['new']} (of them older than the window {report['oldest']}),"
              f" in the old frame within {OLD_FRAME_WINDOW} cycles {report['old']}, ticks {report['ticks']}")
        print("  lines checked in the new frame only, by case: "
              + ", ".join(f"{name} {count}" for name, count in sorted(report["cases"].items())))
        print(f"  first answer of a line asked after the change {report['resume']} cycles after it, first tick "
              f"{report['tick']} (bound {FRAME_RESUME})")
        bound = FRAME_RESUME_RELOCK if relock else FRAME_RESUME
        if (i < len(changes) and changes[i] - change < FRAME_RESUME_RELOCK) or \
                (i > 1 and change - changes[i - 2] < FRAME_RESUME_RELOCK):
            print("  another change lies within the hold, so the jobs of both are held")
            continue
        check(report["resume"] is not None and report["resume"] <= bound,
              f"section {number}: jobs resume {report['resume']} cycles after change {i}, bound {bound}")
        check(report["new"] > 0, f"section {number}: no answer in the new frame after change {i}")


def check_pace(number, section, models, check):
    """Line rate and the window after each change of a section marked W."""
    for i, change in enumerate(section.changes, 1):
        model = models[i]
        settle = change + PACE_SETTLE
        answers = [a for a in section.answers if a[6] > change + OLD_FRAME_WINDOW]
        aged = [done for *_, asked, done in answers if done - asked >= FRAME_RESUME]
        clear = max(aged, default=change) - change
        print(f"  line rate: lines waited {FRAME_RESUME} cycles or more until {clear} cycles after the change "
              f"(bound {PACE_SETTLE}), worst wait {max((a[6] - a[5] for a in answers), default=0)} cycles")
        check(clear <= PACE_SETTLE, f"section {number}: a line waited {FRAME_RESUME} cycles or more {clear} cycles "
                                    f"after change {i}, bound {PACE_SETTLE}")
        later = [a for a in answers if a[5] >= settle]
        slow = [a for a in later if a[6] - a[5] > LINE_PITCH]
        print(f"  lines asked from {PACE_SETTLE} cycles after the change: {len(later)}, answered later than "
              f"{LINE_PITCH} cycles {len(slow)}")
        check(later and not slow, f"section {number}: of {len(later)} lines asked from {PACE_SETTLE} cycles after "
                                  f"change {i}, {len(slow)} waited more than {LINE_PITCH} cycles" +
                                  (f", the first asked in cycle {slow[0][5]} and answered in {slow[0][6]}"
                                   if slow else ""))
        oldest_answers = 0
        for resampler, t, y, x, invalid, asked, done in answers:
            k = model.run_at(t)
            if k is None:
                continue
            entry = min(model.oldest_candidates(k, asked + LINE_PITCH, asked + LINE_PITCH))
            expected = model.place(t)
            if t >= model.samples[entry][0] and (y, x, invalid) != expected:
                oldest_answers += 1
                if oldest_answers <= 5:
                    check(False, f"section {number}: resampler {resampler} t={t} asked in cycle {asked} lies inside "
                                 f"the window a line pitch later, answered in cycle {done} with {(y, x, invalid)}, "
                                 f"expected {expected}")
        print(f"  lines inside the window a line pitch after their query, not answered as placed: {oldest_answers}")
        check(oldest_answers == 0, f"section {number}: {oldest_answers} lines inside the window not placed")


def check_held(number, section, models, check):
    """Lines asked from a change on in a section marked H.

    Each line whose t lies within the newest CUT_ENTRIES entries when it is asked, or at the cut when it was asked
    in the cycle of the change, must be placed exactly as the model places it in the new frame, however long the
    change held it.
    """
    for i, change in enumerate(section.changes, 1):
        model = models[i]
        end = section.changes[i] if i < len(section.changes) else None
        inside = outside = 0
        wrong = []
        waits = []
        for resampler, t, y, x, invalid, asked, done in section.answers:
            if asked < change or (end is not None and done >= end):
                continue
            newest = model.newest(max(asked, change + CUT_DELAY))
            if model.run_at(t) is None or newest < 0:
                outside += 1
                continue
            if t < model.samples[max(newest - (CUT_ENTRIES - 1), 0)][0]:
                outside += 1
                continue
            inside += 1
            waits.append(done - asked)
            expected = model.place(t)
            if (y, x, invalid) != expected:
                oldest = invalid and any((y, x) == sample[1:] for sample in
                                         model.samples[max(newest - WINDOW_ENTRIES, 0):newest + 1] if t < sample[0])
                wrong.append((resampler, t, asked, done, (y, x, invalid), expected, oldest))
        print(f"  lines asked from change {i} on, within the newest {CUT_ENTRIES} entries at their query: {inside}, "
              f"not placed as the model places them {len(wrong)} "
              f"(answered from an older entry {sum(1 for w in wrong if w[6])}), further back {outside}, "
              f"longest wait {max(waits, default=0)} cycles")
        for resampler, t, asked, done, answer, expected, oldest in wrong[:5]:
            check(False, f"section {number}: resampler {resampler} t={t} asked in cycle {asked} within the newest "
                         f"{CUT_ENTRIES} entries, answered in cycle {done} with {answer}, expected {expected}"
                         + (" (from an older entry)" if oldest else ""))
        check(inside > 0 and not wrong, f"section {number}: {len(wrong)} of {inside} lines asked from change {i} on "
                                        f"within the newest {CUT_ENTRIES} entries not placed")


def check_relocking(number, section, models, check):
    """Lines taken from a change on in a section marked K, where the link relocks during the hold.

    A line whose t lies in a run that its window kept when the unit took it must be placed by the rules of that
    run, however many runs start before it is placed. The answers are judged line by line with the other answers
    of the section, and this check counts them.
    """
    model = models[0]
    starts = [run[0][0] for run in model.runs]
    arrived = [stamp for stamp, _ in section.arrivals]
    check(arrived == starts, f"section {number}: first samples at the FIFO head {arrived} against run starts "
                             f"{starts}")
    for i, change in enumerate(section.changes, 1):
        model = models[i]
        end = section.changes[i] if i < len(section.changes) else None
        taken = inside = previous = waited = 0
        wrong, later_entry, outside, outside_later = [], 0, 0, 0
        for (resampler, t, y, x, invalid, asked, done), accepted in zip(section.answers, section.accepted):
            if accepted < change or done <= change + OLD_FRAME_WINDOW or (end is not None and done >= end):
                continue
            k = model.run_at(t)
            if k is None:
                continue
            taken += 1
            kept = section.kept(model, accepted)
            answer = (y, x, invalid)
            later = [model.samples[j] for j in model.later_oldest(k, asked, done)]
            from_later = invalid and any((y, x) == sample[1:] for sample in later if t < sample[0])
            if k not in kept:
                outside += 1
                outside_later += from_later
                continue
            newest = model.newest(accepted)
            if newest >= 0 and t >= model.samples[max(newest - (CUT_ENTRIES - 1), 0)][0]:
                inside += 1
            if k < max(kept):
                previous += 1
                following = max(kept) + 1
                if following < len(section.arrivals) and done >= section.arrivals[following][1]:
                    waited += 1
            allowed, _ = model.allowed(t, asked, done, kept)
            if answer not in allowed:
                wrong.append((resampler, t, accepted, done, answer, model.place(t), from_later))
                later_entry += from_later
        print(f"  lines taken from change {i} on: {taken}, in a run kept when taken {taken - outside} (within the "
              f"newest {CUT_ENTRIES} entries {inside}, in the previous run {previous}, of them answered after the "
              f"next run's first sample arrived {waited}), not placed by the rules of their run {len(wrong)} (answered from the "
              f"oldest entry of a later run {later_entry}); in a run not kept {outside}, answered from a later "
              f"run {outside_later}")
        check(waited > 0, f"section {number}: no line of the previous run waited for a relock after change {i}")
        check(not wrong, f"section {number}: {len(wrong)} lines taken from change {i} on in a run kept when taken "
                         f"not placed by that run, {later_entry} of them answered from the oldest entry of a later "
                         f"run" + "".join(f"; resampler {r} t={t} taken in cycle {a}, answered in cycle {d} with "
                                          f"{answer}, expected {expected}"
                                          for r, t, a, d, answer, expected, _ in wrong[:3]))


def check_wait(number, section, models, check, offsets):
    """Run starts, waits and samples of a section of the relock wait, and what its case must reach.

    Every answer and tick of the section is judged with the other sections. Here each pushed sample must be
    committed in order and only the late samples added by the testbench dropped, and every run must start once,
    with its first sample at the head of the FIFO.
    """
    case = section.wait_case
    title, needs = WAIT_CASES[case]
    model = models[0]
    starts = [run[0][0] for run in model.runs]
    arrived = [stamp for stamp, _ in section.arrivals]
    check(arrived == starts, f"section {number}: first samples at the FIFO head {arrived} against run starts {starts}")
    check(len(section.starts) == len(model.runs),
          f"section {number}: {len(section.starts)} run starts against {len(model.runs)} runs")
    check(section.summary is not None, f"section {number}: no FIFO summary")
    peak, crowded, pushed, late = section.summary or (0, 0, 0, 0)
    committed, dropped = len(section.raw), len(section.drops)
    check(committed == pushed and dropped == late,
          f"section {number}: {pushed} samples pushed and {late} late, {committed} committed and {dropped} dropped")

    waits = [w for w in section.waits if w[0] == 0]
    check(len(waits) == sum(1 for w in section.waits if w[0] == 1),
          f"section {number}: a relock wait did not end with a run start")
    changes = section.changes

    def frame(cycle):
        return models[bisect.bisect_left(changes, cycle)]

    # lines taken before the start that pushed their run out of the window
    at_risk = before_push = placed = before_every = 0
    for (resampler, t, y, x, invalid, asked, done), accepted in zip(section.answers, section.accepted):
        k = model.run_at(t)
        if k is None:
            before_every += 1
            continue
        if (y, x, invalid) == frame(done).place(t):
            placed += 1
        if k + 2 < len(section.starts) and accepted < section.starts[k + 2]:
            at_risk += 1
            before_push += done < section.starts[k + 2]
        if "offset" in needs and k + 1 < len(section.starts):
            offsets.append(accepted - section.starts[k + 1])
    ended = ", ".join(f"{end - begin} cycles" + (", the new run lost" if lost else "") + (" twice" if twice else "")
                      + (", ended by sample_crowded" if crowded_end else "")
                      for (_, begin, _, *_), (_, end, _, lost, twice, crowded_end) in
                      zip([w for w in section.waits if w[0] == 1], waits))
    print(f"relock wait section {case} ({title}), trace section {number}: {len(model.runs)} runs, waits: "
          f"{ended or 'none'}")
    print(f"  samples pushed {pushed}, committed {committed}, dropped {dropped} (late {late}), FIFO peak {peak}, "
          f"sample_crowded for {crowded} cycles, losses with " +
          ", ".join(str(level) for _, level in section.losses) + " samples queued")
    print(f"  answers {len(section.answers)}, placed by their own run {placed}, before every sample {before_every}; "
          f"taken before the start that pushed their run out {at_risk}, answered before it {before_push}")

    if "pushed" in needs:
        check(at_risk > 0 and len(waits) > 0,
              f"section {number}: no line taken before a start that pushed its run out, or no wait")
    if "lost in the wait" in needs:
        check(any(lost and not twice for *_, lost, twice, _ in waits),
              f"section {number}: no wait kept through a loss of its new run")
    if "backlog" in needs:
        check(any(level > 1 for _, level in section.losses), f"section {number}: no loss with samples queued")
    if "late" in needs:
        check(late > 0, f"section {number}: no late sample")
    if "before" in needs:
        check(before_every > 0, f"section {number}: no line before every sample")
    if "crowded" in needs:
        check(any(w[-1] for w in waits) and CROWDED <= peak < FIFO_DEPTH,
              f"section {number}: no wait ended by sample_crowded (FIFO peak {peak})")
    if "latency" in needs and section.starts:
        # the lines of the last run, by the cycle in which they were asked after its start
        last = len(model.runs) - 1
        start = section.starts[-1]
        bins = {}
        for resampler, t, y, x, invalid, asked, done in section.answers:
            if model.run_at(t) == last and asked >= start - LATENCY_BIN:
                bins.setdefault((asked - start) // LATENCY_BIN, []).append(done - asked)
        earlier = [done - asked for *_, asked, done in section.answers if changes and asked < changes[0]]
        if earlier:
            print(f"  lines asked before START: {len(earlier)}, worst {max(earlier)}, "
                  f"mean {sum(earlier) / len(earlier):.1f} cycles")
        for index in sorted(bins):
            times = bins[index]
            print(f"  lines of the last run asked {index * LATENCY_BIN} to {(index + 1) * LATENCY_BIN - 1} cycles after "
                  f"its start: {len(times)}, worst {max(times)}, mean {sum(times) / len(times):.1f}, over "
                  f"{LINE_CYCLES} cycles {sum(1 for v in times if v > LINE_CYCLES)}")


def main(path):
    sections = []
    unknown = []
    reference = 0xFFFF0000
    throughput = []
    flow = None
    end = None
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                values = [int(v) for v in fields[1:]]
            except ValueError:
                unknown.append(line.strip())
                continue
            if kind == "C":
                sections.append(Section(*values))
            elif kind == "W":
                sections[-1].paced = True
            elif kind == "H":
                sections[-1].held = True
            elif kind == "K":
                sections[-1].relocking = True
            elif kind == "V":
                sections[-1].wait_case = values[0]
            elif kind == "B":
                sections[-1].starts.append(values[0])
            elif kind == "G":
                sections[-1].waits.append(tuple(values))
            elif kind == "O":
                sections[-1].losses.append(tuple(values))
            elif kind == "D":
                sections[-1].drops.append(tuple(values))
            elif kind == "M":
                sections[-1].summary = tuple(values)
            elif kind == "U":
                sections[-1].arrivals.append((unwrap(values[0], reference), values[1]))
            elif kind == "N":
                sections[-1].changes.append(values[0])
                sections[-1].frames.append(tuple(values[1:]))
            elif kind == "S":
                reference = unwrap(values[0], reference)
                sections[-1].raw.append((reference, values[1], values[2]))
                sections[-1].sample_cycles.append(values[3])
            elif kind == "R":
                sections[-1].restarts.append(unwrap(values[0], reference))
            elif kind == "L":
                sections[-1].locks.append(unwrap(values[0], reference))
            elif kind == "A":
                # the cycles in which the line was asked for, answered and taken by the unit
                resampler, stamp, latency, y, x, invalid, asked, done, accepted = values
                t = unwrap(stamp, reference) - latency
                sections[-1].answers.append((resampler, t, wrap(y, 40), wrap(x, 26), bool(invalid), asked, done))
                sections[-1].accepted.append(accepted)
            elif kind == "Q":
                resampler, stamp, latency, y, x, invalid, take, done = values
                t = unwrap(stamp, reference) - latency
                sections[-1].probes.append((resampler, t, (wrap(y, 40), wrap(x, 26), bool(invalid)), take, done))
            elif kind == "Y":
                # with the cycles of line_tick and of the take, and the run state at the take
                t, ended, newest, y, invalid, latency, cycle, take = values
                sections[-1].ticks.append((unwrap(t, reference), ended, unwrap(newest, reference),
                                           wrap(y, 40), bool(invalid), latency, cycle, take))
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

    check(not unknown, f"{len(unknown)} trace lines with unknown values, the first {unknown[:1]}")
    offsets = []
    probed = {}
    modes = {"interpolated": 0, "extrapolated": 0, "recovering": 0, "settled": 0, "ticks": 0}
    frame_cases = {}
    tick_paths = {}
    for number, section in enumerate(sections):
        models = section.models()
        model = models[0]
        check(section.locks == [run[0][0] for run in model.runs[1:]],
              f"section {number}: lock stamps {section.locks} against run starts")
        if section.wait_case is not None:
            check_wait(number, section, models, check, offsets)
        if section.changes:
            check_frames(number, section, models, check, frame_cases)
            if section.paced:
                check_pace(number, section, models, check)
            if section.held:
                check_held(number, section, models, check)
            if section.relocking:
                check_relocking(number, section, models, check)
            continue
        trace, section = section, model
        for resampler, t, y, x, invalid, _, _ in trace.answers:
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

        for resampler, t, answer, take, done in trace.probes:
            ok, message, path, limit = section.probe(t, answer, take, done)
            check(ok, f"section {number}: resampler {resampler} {message}")
            check(0 < done - take <= limit, f"section {number}: resampler {resampler} t={t} ({path}) placed in "
                                            f"{done - take} cycles, the bound is {limit}")
            probed.setdefault(path, []).append(done - take)

        # the request cycles, t_now + POS_LATENCY, lie exactly one line pitch apart
        ticks = trace.ticks
        pitches = {(later[0] + later[5]) - (earlier[0] + earlier[5]) for earlier, later in zip(ticks, ticks[1:])}
        # A loss taken after the queued samples of its run, one per nine cycles, takes no tick meanwhile, and a
        # request not taken within a line pitch is replaced by the next one.
        allowed_pitches = {LINE_PITCH}
        if trace.wait_case is not None and "backlog" in WAIT_CASES[trace.wait_case][1]:
            allowed_pitches = {LINE_PITCH * k for k in range(1, 4)}
        check(pitches <= allowed_pitches, f"section {number}: ticks {sorted(pitches)} cycles apart, not {LINE_PITCH}")
        for t, ended, newest, y, invalid, latency, cycle, take in ticks:
            # a relock wait holds the samples for lines and not for ticks, so a tick is held to the window of its take
            kept = trace.kept(section, take) if trace.wait_case is not None else None
            allowed, path = section.tick(t, ended, newest, take, cycle, kept)
            ok = invalid if allowed is None else (y, invalid) in allowed
            check(ok, f"section {number}: y_now at t={t} (POS_LATENCY {latency}, {path}) newest={newest} "
                      f"ended={ended} taken in cycle {take} is {(y, invalid)}, expected {allowed}")
            modes["ticks"] += 1
            paths = tick_paths.setdefault(latency, {})
            paths[path] = paths.get(path, 0) + 1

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
    check(sum(1 for s in sections if s.held) == 1, "no section of lines held by a change")
    check(sum(1 for s in sections if s.relocking) == 2, "not two sections with a relock during the hold")
    cases = sorted({s.wait_case for s in sections if s.wait_case is not None})
    check(cases == sorted(WAIT_CASES), f"relock wait sections {cases}, expected {sorted(WAIT_CASES)}")
    print(f"lines of the run before a start taken at offsets {sorted(offsets)} cycles from it")
    check(set(START_OFFSETS) <= set(offsets), f"no line taken {sorted(set(START_OFFSETS) - set(offsets))} cycles "
                                              f"after a run start")
    # the cases that the changes of the frame must reach, each answered in the new frame
    for case in ("interpolated", "previous run", "extrapolated between runs", "recovering", "settled after a relock",
                 "extrapolated after an ended run"):
        check(frame_cases.get(case, 0) > 0, f"no line {case} after a change of the frame")
    # the paths of a tick that the sections at a positive and a negative POS_LATENCY must reach
    for latency in (1500, 2700, -14):
        paths = tick_paths.get(latency, {})
        print(f"ticks at POS_LATENCY {latency}: " + ", ".join(f"{p} {n}" for p, n in sorted(paths.items())))
        wanted = [("no sample yet", ""), ("after the ended run", "")]
        if latency > 0:
            wanted += [("before the first sample", ""), ("inside the run", ""), ("inside the run", ", recovering"),
                       ("inside the ended run", ""), ("between the runs", ""), ("previous run", "")]
        else:
            wanted += [("newest pair", ""), ("newest pair", ", recovering")]
        for start, end in wanted:
            check(any(path.startswith(start) and path.endswith(end) for path in paths),
                  f"no tick at POS_LATENCY {latency} in the path {start}{end}")
    for path, times in sorted(probed.items()):
        print(f"lines placed alone, {path}: {len(times)}, placement {min(times)} to {max(times)} cycles")
    print("answers by case: " + ", ".join(f"{name} {count}" for name, count in modes.items()))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "pos_interp_trace.txt"))
