#!/usr/bin/env python3
import argparse
import bisect
import dataclasses
import itertools
import os
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
from la_model import datapath, health, pos_rx  # noqa: E402
from la_model.arith import wrap_signed  # noqa: E402
from la_model.files import SAMPLE_NS, SLOT_NS, FormatError, completion_table, read_case, read_placements, \
    read_run, read_starts, read_ticks, read_writes  # noqa: E402
from la_model.link_rx import LINE_WORDS, LinkReceiver  # noqa: E402
from la_model.model import Model, ModelError  # noqa: E402
from la_model.pos_rx import HUNT_SLOTS, LOSS_MISSES  # noqa: E402
from la_model.regs import BEAMLETS, CONTROL, SLEW_RATE, SOFT_RESET, is_start, settings_of_swaths, \
    value_at_end  # noqa: E402
from la_model.timing import after_proc_reset, blocked_windows  # noqa: E402

LATENCY_LIMIT_PS = 20_000_000
PROC_PER_SLOT = 2.25
PROC_PER_SAMPLE = 11.25
STAMP_SLACK = 4
DRIFT = 300e-6
START_LINES = 3
FLUSH_NS = 3000
POS_FLUSH_SLOTS = 5
# The receiver model places a loss at the word that causes it, and the core declares it after that word. The
# slack covers the drift of the word grid against the core's time.
LOSS_SLACK_PS = 500_000
# the sequencer sees a line a few cycles after its take and answer are recorded
RECEIVE_SLACK_PS = 100_000
END_TIME_SLACK_PS = 5_000_000
STIMULUS_TAIL_SLOTS = 300
NORMAL_QUEUE_ROWS = 2
PACKET_PS = 1088 * 2000
LINE_SLOTS = 134
PROC_MHZ = 112.5
WINDOW_ENTRIES = 508
CUT_ENTRIES = 252
WINDOW_MARGIN = 4

# position recovery: the residual follows the specification's R(t) within RESIDUAL_SLACK rows, and
# POSITION_INVALID ends INVALID_HOLD cycles after the residual reaches zero, within CLEAR_SLACK cycles
RESIDUAL_SLACK = 1 / 256
INVALID_HOLD = 1200
CLEAR_SLACK = 2


class Report:
    def __init__(self, show):
        self.passed = 0
        self.failed = 0
        self.show = show
        self.shown = defaultdict(int)
        self.label = ""

    def check(self, ok, group, message=None):
        if ok:
            self.passed += 1
            return
        self.failed += 1
        group = self.label + group
        if message and self.shown[group] < self.show:
            print(f"FAIL {group}: {message}")
        self.shown[group] += 1

    def note(self, message):
        print(self.label + message)


def candidate_receivers(case, beamlet):
    # lines each choice of reset release would give, with the windows that may flush the line FIFO
    windows = blocked_windows(case)[0][beamlet // 8]
    receiver = LinkReceiver(case.beam[:, beamlet])
    slots = case.beam.shape[0]
    choices = []
    for first, last_min, last_max in windows:
        options = {last_min, last_max}
        options.update(int(s) for s in receiver.syncs if last_min < s <= last_max)
        choices.append(sorted(options))
    results = []
    for resume in itertools.product(*choices):
        mask = numpy.zeros(slots, dtype=bool)
        for (first, _, _), end in zip(windows, resume):
            mask[first:min(end, slots)] = True
        lines, events = receiver.run(mask)
        results.append((resume, lines, events))
    return results, [w[0] for w in windows]


def match_lines(recorded, predicted, start_slots, window_starts):
    # length of the matched prefix, and a message for the first mismatch
    # a link that locks after START delivers its first line later, so the window starts at its first line
    start_slot = start_slots[0]
    first_after_start = min((line.slot for line in predicted if line.slot >= start_slot), default=start_slot)
    limit = max(start_slot, first_after_start) + START_LINES * 134
    start_index = None
    for index, line in enumerate(predicted):
        if line.slot <= limit and line.slot == recorded[0][0]:
            start_index = index
            break
    if start_index is None:
        return 0, f"first line taken (slot {recorded[0][0]}, #{recorded[0][1]}) is not a line the receiver " \
                  f"accepts by {START_LINES} lines after START"
    # a link that is up at a START restarts its history at one of the first two lines taken after it
    marks = []
    for slot_of_start in start_slots:
        if recorded[0][0] < slot_of_start - LINE_SLOTS:
            marks.append([slot for slot, _, _, _ in recorded if slot >= slot_of_start - LINE_SLOTS][:2])
    marked = [False] * len(marks)
    position = start_index
    for count, (slot, number, crc_ok, first) in enumerate(recorded):
        while position < len(predicted) and predicted[position].slot < slot:
            skipped = predicted[position]
            end_ns = (skipped.slot + LINE_WORDS) * SLOT_NS
            if not any(0 <= start * SLOT_NS - end_ns <= FLUSH_NS for start in window_starts):
                return count, f"line #{skipped.number} at slot {skipped.slot} accepted by the receiver model " \
                              f"is missing from lines.txt"
            position += 1
        if position >= len(predicted) or predicted[position].slot != slot:
            return count, f"line #{number} at slot {slot} was taken but the receiver model does not accept it"
        expected = predicted[position]
        expected_first = expected.first
        for index, mark_lines in enumerate(marks):
            if slot not in mark_lines or marked[index]:
                continue
            if first or expected.first:
                expected_first, marked[index] = first, True
            elif slot == mark_lines[-1]:
                return count, f"line #{number} at slot {slot}: neither of the first two lines taken after START " \
                              f"is marked first, although the link was up at START"
        if (expected.number, expected.crc_ok, expected_first) != (number, crc_ok, first):
            return count, f"line #{number} at slot {slot}: recorded crc_ok {crc_ok} first {first}, " \
                          f"model crc_ok {expected.crc_ok} first {expected_first}"
        position += 1
    return len(recorded), None


def check_lines(case, model, report, settings, start_slots=None):
    # chosen receiver events per beamlet, and every receiver outcome that matches the lines taken
    chosen, matching = {}, {}
    for b in range(BEAMLETS):
        lines = model.lines[b]
        recorded = [(line.slot, line.number, line.crc_ok, line.first) for line in lines]
        matching[b] = []
        if not recorded:
            report.check(False, "lines", f"beamlet {b}: no line taken")
            chosen[b] = []
            continue
        problem = None
        for previous, line in zip(lines, lines[1:]):
            slots = line.slot - previous.slot
            expected = slots * PROC_PER_SLOT
            if abs((line.stamp - previous.stamp) - expected) > STAMP_SLACK + expected * DRIFT:
                problem = f"beamlet {b}: stamp {line.stamp:08x} of line #{line.number} is " \
                          f"{line.stamp - previous.stamp} cycles after the previous line, " \
                          f"{slots} word slots ({expected:.1f} cycles)"
                break
        candidates, window_starts = candidate_receivers(case, b)
        slots = start_slots or [settings.start_ns // SLOT_NS]
        best = (-1, None, None)
        for resume, predicted, events in candidates:
            matched, message = match_lines(recorded, predicted, slots, window_starts)
            if message is None:
                matching[b].append((predicted, events))
                if best[1] is not None or best[2] is None:
                    best = (matched, None, events)
            elif matched > best[0] and (best[2] is None or best[1] is not None):
                best = (matched, message, events)
        if problem is None and best[1] is not None:
            problem = f"beamlet {b}: {best[1]}"
        chosen[b] = best[2] or []
        report.check(problem is None, "lines", problem)
    return chosen, matching


def check_expected_losses(case, events, report, settings):
    expect = case.info.get("expect", {})
    start_slot = settings.start_ns // SLOT_NS
    lost, relocked = set(), set()
    for b, found in events.items():
        stimulus_end = case.beam.shape[0] - STIMULUS_TAIL_SLOTS
        losses = [slot for slot, kind in found
                  if kind in ("lost", "reset") and start_slot <= slot < stimulus_end]
        if losses:
            lost.add(b)
            if any(kind == "lock" and slot > losses[0] for slot, kind in found):
                relocked.add(b)
    wanted_lost, wanted_relocked = set(expect.get("lost", [])), set(expect.get("relocked", []))
    ok = lost == wanted_lost and relocked == wanted_relocked
    report.check(ok, "losses", f"links lost {sorted(lost)} relocked {sorted(relocked)}, case expects "
                               f"lost {sorted(wanted_lost)} relocked {sorted(wanted_relocked)}")


def check_samples(case, model, report):
    decoded = pos_rx.good_samples(case.pos)
    placer = model.placer
    slots, cursor, problem = [], 0, None
    for stamp, (_, counter, y, x) in zip(placer.stamps, model.run_samples):
        while cursor < len(decoded) and (decoded[cursor] is None or
                                         (decoded[cursor].counter, decoded[cursor].y, decoded[cursor].x) != (counter, y, x)):
            cursor += 1
        if cursor >= len(decoded):
            report.check(False, "samples", f"sample {stamp:08x} (counter {counter}) is not a good sample of pos.txt in order")
            return decoded, [], []
        slots.append(cursor)
        cursor += 1
    if not slots:
        report.check(False, "samples", "no sample taken")
        return decoded, [], []

    for i in range(1, len(slots)):
        expected = (slots[i] - slots[i - 1]) * PROC_PER_SAMPLE
        delta = placer.stamps[i] - placer.stamps[i - 1]
        if abs(delta - expected) > STAMP_SLACK + expected * DRIFT:
            report.check(False, "samples", f"sample stamp {placer.stamps[i]:08x} is {delta} cycles after the "
                                           f"previous, {slots[i] - slots[i - 1]} sample slots")
            return decoded, [], []

    pos_windows = blocked_windows(case)[1]
    locked = set(model.run_locked)
    hunt = None
    spans = []
    for index, (first, last) in enumerate(placer.runs):
        run_slots = slots[first:last + 1]
        start = run_slots[0]
        if placer.stamps[first] in locked and (start == 0 or decoded[start - 1] is None):
            problem = f"run from sample slot {start} locked without a good sample before it"
            break
        if index > 0:
            low, high = hunt
            pair = next((s for s in range(high, len(decoded) - 1)
                         if decoded[s] is not None and decoded[s + 1] is not None), None)
            if pair is None or not low < start <= pair + 1 + HUNT_SLOTS:
                problem = f"run from sample slot {start} does not follow a hunt from slot {low}"
                break
        cut = min((w[0] for w in pos_windows if w[0] > start), default=len(decoded))
        expected, misses, end, lost = [], 0, cut, False
        for s in range(start, cut):
            if decoded[s] is None:
                misses += 1
                if misses == LOSS_MISSES:
                    end, lost = s + 1, True
                    break
            else:
                misses = 0
                expected.append(s)
        spans.append((start, end, lost, cut < len(decoded)))
        if index == len(placer.runs) - 1:
            expected = expected[:len(run_slots)]
        # a sample that ends just before a reset may be lost with the reset, like a line
        optional = {slot for slot in expected if cut < len(decoded) and slot >= cut - POS_FLUSH_SLOTS}
        if run_slots == expected[:len(run_slots)] and set(expected[len(run_slots):]) <= optional:
            expected = run_slots
        if run_slots != expected:
            missing = sorted(set(expected) - set(run_slots))
            extra = sorted(set(run_slots) - set(expected))
            problem = f"run from sample slot {start}: good slots missing {missing[:5]}, unexpected {extra[:5]}"
            break
        hunt = (end, end)
        for window_first, window_low, window_high in pos_windows:
            if window_first <= end <= window_high:
                hunt = (window_low, window_high)
    else:
        problem = None
    report.check(problem is None, "samples", problem)
    return decoded, spans, slots


def first_ticks(ticks, begin_ps, end_ps):
    # times of the ticks of a swath and the highest y_now up to each, to find the first tick beyond a position
    inside = [(time_ps, wrap_signed(y, 40)) for time_ps, y in sorted(ticks)
              if time_ps >= begin_ps and (end_ps is None or time_ps < end_ps)]
    times = [time_ps for time_ps, _ in inside]
    reach = list(itertools.accumulate((y for _, y in inside), max))
    return times, reach


def check_rows(model, report, events, settings, answers, ticks):
    # ticks are the line ticks of the swath from first_ticks, or None when the run has no ticks.txt
    rows = settings.swath_rows
    for b in range(BEAMLETS):
        order = [row for beamlet, row, *_ in model.run_rows if beamlet == b]
        problem = None
        if order != sorted(order) or len(set(order)) != len(order):
            problem = f"beamlet {b}: rows not written once each in increasing order"
        elif set(order) != set(range(rows)):
            missing = sorted(set(range(rows)) - set(order))
            extra = sorted(set(order) - set(range(rows)))
            problem = f"beamlet {b}: rows missing {missing[:5]} extra {extra[:5]}"
        else:
            losses_ps = [slot * SLOT_NS * 1000 for slot, kind in events[b] if kind in ("lost", "reset")]
            lines = model.lines[b]
            wrong = []
            for row in range(rows):
                k = model.taps_for(b, row)
                if not model.row_mode[b][row]:
                    if k is None:
                        problem = f"beamlet {b}: row {row} written in normal mode without lines k-2 to k+2 " \
                                  f"since lock"
                        break
                    continue
                if k is None:
                    continue
                # A row whose lines k - 2 to k + 2 lie in one history is filled only while the link is down or
                # its line h + 2 is outstanding, and then only once y_now has passed the row. Rows filled while
                # the link was down are written before the first line of the next history is taken.
                h = model.history_start[b][k + 2]
                first, third = lines[h], lines[h + 2]
                written = model.row_time[b][row]
                if written is None or first.taken_ps is None:
                    problem = f"beamlet {b}: row {row} or line #{first.number} has no time in the records"
                    break
                if written <= first.taken_ps:
                    continue
                if any(first.taken_ps <= loss <= written + LOSS_SLACK_PS for loss in losses_ps):
                    continue
                answered = answers.get((b, third.slot))
                if third.taken_ps is None or answered is None:
                    problem = f"beamlet {b}: line #{third.number} has no take or answer in the records"
                    break
                if ticks is None:
                    problem = f"beamlet {b}: row {row} is filled inside a history, and the run has no ticks.txt " \
                              f"to time the fill"
                    break
                received = max(third.taken_ps, answered)
                times, reach = ticks
                index = bisect.bisect_right(reach, (row + 2 + settings.stagger[b]) << 16)
                passed_ps = times[index] if index < len(times) else None
                if passed_ps is None or passed_ps >= received + RECEIVE_SLACK_PS:
                    wrong.append((row, k, first, written, third, received, passed_ps))
            if wrong and problem is None:
                row, k, first, written, third, received, passed_ps = wrong[0]
                passed = f"{passed_ps / 1e6:.3f} us" if passed_ps is not None else "no tick"
                problem = f"beamlet {b}: {len(wrong)} rows filled although lines k-2 to k+2 lie in the link's " \
                          f"history, it was not lost and line h+2 arrived before y_now passed them, rows " \
                          f"{[entry[0] for entry in wrong][:10]}; row {row} filled at {written / 1e6:.3f} us, " \
                          f"{(written - first.taken_ps) / 1e6:.3f} us after the history began with line " \
                          f"#{first.number}, line h+2 #{third.number} received at {received / 1e6:.3f} us, first " \
                          f"tick past row {row} + 2 at {passed}, lines #{lines[k - 2].number} to " \
                          f"#{lines[k + 2].number} taken up to {lines[k + 2].taken_ps / 1e6:.3f} us"
        report.check(problem is None, "rows", problem)


def line_end_times(model, run):
    # end time of each line taken, from the line_times.txt entry of its number nearest its nominal end
    by_key = defaultdict(list)
    for b, number, end in run.line_times:
        by_key[(b, number)].append(end)
    ends = {}
    for b in range(BEAMLETS):
        for line in model.lines[b]:
            nominal = (line.slot + LINE_WORDS) * SLOT_NS * 1000
            near = [end for end in by_key[(b, line.number)] if abs(end - nominal) <= END_TIME_SLACK_PS]
            if near:
                ends[(b, line.slot)] = min(near, key=lambda end: abs(end - nominal))
    return ends


def contributing_line(model, segment):
    # line k + 2 of a normal row, or for a fill row the newest line at or before row + 2
    lines = model.lines[segment.beamlet]
    if not segment.fill:
        return lines[segment.k + 2]
    index = bisect.bisect_right(model.ys[segment.beamlet], (segment.row + 2) << 16) - 1
    return lines[index] if index >= 0 else None


def describe_difference(model, lane, row, expected, got):
    for index, (a, b) in enumerate(zip(expected, got)):
        if a != b:
            break
    else:
        return "lengths differ"
    if index < 2:
        place = "sync"
    elif index < 5:
        place = "row number"
    elif index < 133:
        place = f"pixel {index - 5}"
    elif index == 133:
        place = "flags"
    else:
        place = "CRC"
    text = f"lane {lane} row {row} byte {index} ({place}): model {expected[index]:02x} run {got[index]:02x}"
    if 5 <= index < 133:
        try:
            text += "\n" + model.explain(lane, row, index - 5)
        except ModelError as error:
            text += f"\n  model detail unavailable: {error}"
    elif index == 133:
        segment = model.segment(lane, row)
        text += f"\n  own flags {segment.flags:02x}, seam degraded left/right " \
                f"{model.seam_plan(lane - 1, row)[3] if lane else '-'} " \
                f"{model.seam_plan(lane, row)[3] if lane < BEAMLETS - 1 else '-'}"
    return text


def check_queue(run, by_lane, rows, report, allowed):
    # rows complete in the core whose packet has not started on a lane, from completion.txt and the packet ends
    completion = run.completion
    missing = [row for row in range(rows) if row not in completion]
    if missing:
        report.check(False, "queue", f"completion.txt has no time for rows {missing[:5]}")
        return
    peak, where = 0, None
    for lane in range(BEAMLETS):
        changes = []
        for row, end, _ in by_lane[lane]:
            if row < rows:
                changes.append((completion[row], 1))
                changes.append((max(completion[row], end - PACKET_PS), -1))
        depth = 0
        for time, step in sorted(changes, key=lambda change: (change[0], change[1])):
            depth += step
            if depth > peak:
                peak, where = depth, (lane, time)
    report.check(peak <= allowed, "queue", f"lane {where[0] if where else '-'} holds {peak} complete rows not yet "
                                           f"started at {where[1] / 1e6 if where else 0:.3f} us, the case allows "
                                           f"{allowed}")
    report.note(f"peak lane queue {peak} rows (the case allows {allowed})")


def answer_times(model, placements):
    # time of the position answer of every line taken, paired as placed_lines pairs them
    answers = defaultdict(list)
    for b, low, _, _, time_ps in placements:
        answers[(b, low)].append(time_ps)
    times = {}
    for b in range(BEAMLETS):
        for line in model.lines[b]:
            waiting = answers.get((b, line.stamp & 0xFFFF))
            if waiting:
                times[(b, line.slot)] = waiting.pop(0)
    return times


def breakdown(model, run, result, line_ends, answers, packet_end, latency):
    # where a row's time went, per beamlet from the end of its contributing line to the take of that line, its
    # position answer, the row's publication, the completion and the packet start on the beamlet's lane
    def after(time_ps, origin):
        return f"{(time_ps - origin) / 1e6:+.3f}" if time_ps is not None and origin is not None else "-"

    row = result.row
    completion = run.completion.get(row)
    text = [f"row {row}: latency {latency / 1e6:.3f} us, completion at "
            f"{completion / 1e6 if completion is not None else float('nan'):.3f} us; per beamlet in us after the "
            f"end of line k + 2 (fill: newest line): taken, answered, published, completion, packet start"]
    for segment in result.segments:
        b = segment.beamlet
        line = contributing_line(model, segment)
        end = line_ends.get((b, line.slot)) if line is not None else None
        start = packet_end.get((b, row))
        start = start - PACKET_PS if start is not None else None
        text.append(f"  beamlet {b:2d} {'fill  ' if segment.fill else 'normal'} line "
                    f"#{line.number if line is not None else '-'} ended "
                    f"{end / 1e6 if end is not None else float('nan'):.3f}: "
                    f"{after(line.taken_ps if line is not None else None, end)} "
                    f"{after(answers.get((b, line.slot)) if line is not None else None, end)} "
                    f"{after(model.row_time[b].get(row), end)} {after(completion, end)} {after(start, end)}")
    return "\n".join(text)


def check_packets(case, model, run, report, settings, placements=(), show_breakdown=False):
    rows = settings.swath_rows
    line_ends = line_end_times(model, run)
    tx_reset_sides = set()
    for _, kind, args in case.events:
        if kind == "soft_reset":
            if args[0] >> 3 & 1:
                tx_reset_sides.add(0)
            if args[0] >> 4 & 1:
                tx_reset_sides.add(1)
    by_lane = defaultdict(list)
    for lane, end, data in run.packets:
        if not 0 <= lane < BEAMLETS:
            report.check(False, "packets", f"packet on lane {lane}")
            continue
        by_lane[lane].append((int.from_bytes(data[2:5], "big"), end, data))

    latency_worst = 0
    late = {}
    flat_level = case.info.get("expect", {}).get("flat_output")
    flat_bad = []
    missing_rows = {lane: set() for lane in range(BEAMLETS)}
    results = {}
    for row in range(rows):
        try:
            results[row] = model.row(row)
        except ModelError as error:
            results[row] = error

    contributing, live_only = {}, {}
    for row in range(rows):
        result = results[row]
        if isinstance(result, ModelError):
            continue
        ends = []
        for segment in result.segments:
            line = contributing_line(model, segment)
            if line is not None:
                ends.append(line_ends.get((segment.beamlet, line.slot)))
        contributing[row] = ends
        if any(segment.fill for segment in result.segments):
            live = [line_ends.get((s.beamlet, model.lines[s.beamlet][s.k + 2].slot))
                    for s in result.segments if not s.fill]
            if live and None not in live:
                live_only[row] = max(live)

    for lane in range(BEAMLETS):
        packets = by_lane[lane]
        seen = {}
        previous_row = -1
        for row_number, end, data in packets:
            if row_number >= rows or row_number in seen:
                report.check(False, f"lane {lane}", f"extra packet for row {row_number}")
                continue
            if row_number < previous_row:
                report.check(False, f"lane {lane}", f"row {row_number} arrived after row {previous_row}")
            previous_row = max(previous_row, row_number)
            seen[row_number] = (end, data)
        for row in range(rows):
            if row not in seen:
                missing_rows[lane].add(row)
                continue
            end, data = seen[row]
            result = results[row]
            if isinstance(result, ModelError):
                report.check(False, f"lane {lane}", f"row {row}: {result}")
                continue
            expected = result.packet(lane)
            if expected != data:
                report.check(False, f"lane {lane}", describe_difference(model, lane, row, expected, data))
                continue
            ends = contributing[row]
            if any(e is None for e in ends):
                report.check(False, f"lane {lane}", f"row {row}: a contributing line has no end time in line_times.txt")
                continue
            if ends:
                latency = end - max(ends)
                latency_worst = max(latency_worst, latency)
                if latency > LATENCY_LIMIT_PS:
                    late[row] = max(late.get(row, 0), latency)
            if flat_level is not None and not data[133] & datapath.SEGMENT_INVALID:
                if any(v != flat_level for v in data[5:133]):
                    flat_bad.append((lane, row))
            report.check(True, f"lane {lane}")

    packet_end = {(lane, row): end for lane in range(BEAMLETS) for row, end, _ in by_lane[lane]}
    answers = answer_times(model, placements)
    for row in range(rows):
        ends = [end for end in contributing.get(row, []) if end is not None]
        if (row in late or show_breakdown) and ends and not isinstance(results[row], ModelError):
            latency = late.get(row, max((packet_end[(lane, row)] for lane in range(BEAMLETS)
                                         if (lane, row) in packet_end), default=0) - max(ends))
            report.note(breakdown(model, run, results[row], line_ends, answers, packet_end, latency))

    dropped_rows = {}
    for side in (0, 1):
        lanes = range(side * 8, side * 8 + 8)
        common = set.intersection(*(missing_rows[lane] for lane in lanes))
        dropped = common if side in tx_reset_sides else set()
        dropped_rows[side] = dropped
        if dropped:
            report.note(f"side {side}: rows {min(dropped)} to {max(dropped)} dropped during a transmit reset")
        for lane in lanes:
            for row in sorted(missing_rows[lane] - dropped):
                report.check(False, f"lane {lane}", f"row {row}: packet missing")
    worst_live = [packet_end[(lane, row)] - start for row, start in live_only.items()
                  for lane in range(BEAMLETS) if (lane, row) in packet_end]
    if worst_live:
        report.note(f"{len(live_only)} rows have a fill segment, worst latency from their live segments' lines "
                    f"alone {max(worst_live) / 1e6:.3f} us")
    allowance = case.info.get("latency_allowance", {})
    allowed_late = allowance.get("late_rows", 0)
    first_late = ", ".join(f"{row} ({late[row] / 1e6:.1f} us)" for row in sorted(late)[:3])
    report.check(len(late) <= allowed_late, "latency",
                 f"{len(late)} rows leave more than 20 us after their last contributing line, the case allows "
                 f"{allowed_late} (first {first_late})")
    if late:
        report.note(f"{len(late)} rows over 20 us (the case allows {allowed_late}), worst "
                    f"{max(late.values()) / 1e6:.3f} us")
    check_queue(run, by_lane, rows, report, allowance.get("queue_rows", NORMAL_QUEUE_ROWS))
    if case.info.get("expect", {}).get("position_valid"):
        marked = sorted((row, lane) for lane in range(BEAMLETS) for row, _, data in by_lane[lane]
                        if data[133] & datapath.POSITION_INVALID)
        rows_marked = sorted({row for row, _ in marked})
        report.check(not marked, "position", f"{len(marked)} packets of rows {rows_marked[:8]} carry "
                                             f"POSITION_INVALID, which the case allows on no row, first lane "
                                             f"{marked[0][1]} row {marked[0][0]}" if marked else None)
    if flat_level is not None:
        report.check(not flat_bad, "flat", f"pixels differ from the flat level {flat_level} in "
                                           f"{len(flat_bad)} packets, first lane {flat_bad[0][0]} row {flat_bad[0][1]}"
                     if flat_bad else None)
    return latency_worst, dropped_rows


def link_records(model, matching, count_from_slot):
    # counters of each link from the receiver outcomes that match the lines taken
    records = []
    for b in range(BEAMLETS):
        taken = {line.slot for line in model.lines[b]}
        goods, bads, losses, locked = [], [], [], []
        for predicted, events in matching[b] or [([], [])]:
            counted = [line for line in predicted if line.slot >= count_from_slot]
            goods.append(sum(line.crc_ok for line in counted))
            bads.append(sum(not line.crc_ok for line in counted))
            # a line dropped while a line FIFO restarts may or may not be counted
            dropped = [line for line in counted if line.slot not in taken
                       and model.lines[b] and model.lines[b][0].slot < line.slot < model.lines[b][-1].slot]
            goods.append(goods[-1] - sum(line.crc_ok for line in dropped))
            losses.append(sum(1 for slot, kind in events if kind == "lost" and slot >= count_from_slot))
            locked.append(bool(events) and events[-1][1] == "lock")
        # after a proc_clk reset a link counts from its first scan, which the model does not time, so the
        # count may differ by the two lines that one scan of up to 3.5 us can take either way
        low = max(0, min(goods) - 2) if count_from_slot > 0 else min(goods)
        high = max(goods) + 2 if count_from_slot > 0 else max(goods)
        records.append(health.LinkRecord(low, high, min(bads), min(losses), locked[0]))
        if max(bads) != min(bads) or max(losses) != min(losses) or len(set(locked)) > 1:
            records[-1] = health.LinkRecord(low, high, -1, -1, locked[0])
    return records


def position_record(case, model, decoded, spans, slots, count_from_slot):
    taken = len(model.run_samples)
    resets = [window for window in blocked_windows(case)[1] if window[0] > 0]
    if resets and resets[-1][0] >= count_from_slot:
        # a position reset clears POS_SAMPLES, so only the samples taken after the last one count
        count_from_slot = resets[-1][0]
        taken = sum(1 for slot in slots if slot >= count_from_slot)
        spans = [span for span in spans if span[1] > count_from_slot]
    errors = losses = 0
    for start, end, lost, _ in spans:
        if start < count_from_slot:
            continue
        errors += sum(1 for slot in range(start, end) if decoded[slot] is None)
        losses += lost
    locked = bool(spans) and not spans[-1][2] and not spans[-1][3]
    if locked:
        # the testbench sends zeros after the last sample, so the link is lost after four of them
        errors, losses, locked = errors + pos_rx.LOSS_MISSES, losses + 1, False
    windows = len(blocked_windows(case)[1])
    # the position counters are kept in proc_clk, so a proc_clk reset clears them as a position reset does
    return health.PositionRecord(taken, taken + len(spans) + POS_FLUSH_SLOTS * windows, errors,
                                 losses, locked)


def side_records(case, packets, dropped, count_from_ns):
    # rows sent since the last transmit reset of each side, rows freed in reset, reset at the end
    records = []
    end_ps = max((end for _, end, _ in packets), default=0)
    for side in (0, 1):
        # ROWS_SENT is kept in the transmit domain, which a proc_clk reset does not clear
        reset_end = 0
        in_reset = False
        for time_ns, kind, args in case.events:
            if kind == "soft_reset" and args[0] >> (3 + side) & 1:
                reset_end = max(reset_end, time_ns + args[1])
                in_reset |= (time_ns + args[1]) * 1000 > end_ps
        lane = side * 8
        sent = sum(1 for row_lane, end, data in packets if row_lane == lane and end > reset_end * 1000)
        records.append((sent, len(dropped.get(side, ())), in_reset))
    return records


def clocks_present(case):
    present = [1, 1]
    duration = case.beam.shape[0] * SLOT_NS
    for time_ns, kind, args in case.events:
        if kind == "clock_stop" and args[0] != "rgmii" and time_ns + args[1] >= duration:
            present[0 if args[0] == "left" else 1] = 0
    return present


def check_health(case, model, run, report, settings, matching, samples, dropped, count_from_ns, path, slew_rate):
    try:
        values = health.read_registers(path)
    except FormatError as error:
        report.check(False, "registers", str(error))
        return
    count_from_slot = count_from_ns // SLOT_NS
    links = link_records(model, matching, count_from_slot)
    position = position_record(case, model, samples[0], samples[1], samples[2], count_from_ns // SAMPLE_NS)
    # the packets sent before a proc_clk reset stay in the run folder above the epoch's records; an emulated
    # run starts at the reset and has none
    packets = list(run.packets)
    earlier = os.path.join(os.path.dirname(path), "packets.txt")
    if count_from_ns > 0 and os.path.exists(earlier):
        with open(earlier) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise FormatError(f"{earlier}:{number}: unparsed line")
                packets.append((int(fields[0]), int(fields[1]), bytes.fromhex(fields[2])))
    sides = side_records(case, packets, dropped, count_from_ns)
    expected = health.expected_registers(settings, links, position, sides, clocks_present(case), slew_rate)
    for b, link in enumerate(links):
        if link.bad < 0:
            report.check(False, "registers", f"beamlet {b}: the receiver outcomes that match the run differ in "
                                             f"CRC errors, losses or lock state")
            for address in (health.CRC_ERRORS + b, health.LOSS_COUNT + b, health.LINK_STATUS + b):
                expected.pop(address)
    for message in health.check_registers(expected, values):
        report.check(message is None, "registers", message)


def check_writes(case, taken, count_from_ns, report):
    # writes.txt must hold every write of regs.txt and of the events, and one START per START of the case
    wanted = [(address, data & 0xFFFFFFFF) for _, address, data in case.writes]
    for time_ns, kind, args in case.events:
        if time_ns < count_from_ns:
            continue
        if kind == "soft_reset":
            wanted.append((SOFT_RESET, args[0]))
            if args[0] & 0x3F:
                wanted.append((SOFT_RESET, 0))
        elif kind == "start_at_done":
            wanted.append((CONTROL, 1))
        elif kind == "write_after_start":
            wanted.append((args[1], args[2] & 0xFFFFFFFF))
    held = defaultdict(int)
    for _, address, data in taken:
        held[(address, data)] += 1
    missing = []
    for entry in wanted:
        if held[entry] > 0:
            held[entry] -= 1
        else:
            missing.append(entry)
    report.check(not missing, "writes", f"{len(missing)} writes of the case are not in writes.txt, first "
                                        f"{missing[0][0]:03x} {missing[0][1]:08x}" if missing else None)
    starts = sum(1 for address, data in wanted if is_start(address, data))
    taken_starts = sum(1 for _, address, data in taken if is_start(address, data))
    report.check(starts == taken_starts, "writes", f"writes.txt holds {taken_starts} STARTs, the case makes {starts}")


def host_proc_resets(case, run):
    # A proc reset that the host steps request has no event to time it, so its times come from the run. The
    # case names how many there are, and every write of regs.txt must be due after the last one.
    wanted = case.info.get("host_proc_resets", 0)
    path = os.path.join(run, "proc_resets.txt")
    if not os.path.isfile(path):
        raise FormatError(f"{path}: missing")
    resets = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                raise FormatError(f"{path}:{number}: cannot parse '{text.strip()[:80]}'")
            resets.append((int(fields[0]) // 1000, int(fields[1]) // 1000))
    if len(resets) != wanted:
        raise FormatError(f"{path}: {len(resets)} proc resets in the run, the host steps make {wanted}")
    early = [write for write in case.writes if write[0] <= resets[-1][0]]
    if early:
        raise FormatError(f"regs.txt: a write due at {early[0][0]} ns, before the proc reset at {resets[-1][0]} ns")
    return len(resets), resets[-1][1]


def run_start_ns(case, records, report):
    # Over RGMII, START reaches the core some microseconds after the request was queued, so the time
    # the core took it comes from the run. The back door writes it at the time of regs.txt.
    if case.info.get("register_path", "backdoor") != "rgmii":
        return None
    path = os.path.join(records, "starts.txt")
    starts = read_starts(path)
    if not starts:
        raise FormatError(f"{path}: no START recorded")
    time_ps, tbase = starts[0]
    queued = [t for t, address, data in case.writes if address == 0x001 and data & 1]
    report.note(f"START taken at {time_ps / 1e6:.3f} us (tbase {tbase}), regs.txt queued it at "
                f"{queued[0] / 1e3 if queued else 0:.3f} us")
    return time_ps // 1000


def placed_lines(model, placements, from_stamp=None, starts=None, until=None):
    # (t, placed y, POSITION_INVALID, beamlet, line) of every line taken, paired with its answer by beamlet
    # and the low half of its stamp; a line cut short leaves an answer without a line, and a line stamped
    # before from_stamp is left out
    # With until, the (time in ps, tbase) of the next START, a line stamped from then on belongs to the next swath,
    # and a line answered from then on is answered in the next swath's frame, so both are left out.
    # With starts, the (time in ps, tbase) of each START, a line inside a run that is older than the core's window
    # when it is answered, and answered with POSITION_INVALID, is left out and counted, because the core answers it
    # from the window's oldest entry (README known issue 9). The window is the newest WINDOW_ENTRIES samples, and a
    # START cuts it back to its newest CUT_ENTRIES samples, after which it grows by one with each sample.
    # WINDOW_MARGIN samples of slack cover the commit delay. A line between two runs is extrapolated and needs no
    # entry.
    answers = defaultdict(list)
    for b, low, y, invalid, time_ps in placements:
        answers[(b, low)].append((wrap_signed(y, 40), bool(invalid), time_ps))
    placed, missing, old = [], [], 0
    stamps = model.placer.stamps
    for b in range(BEAMLETS):
        for line in model.lines[b]:
            waiting = answers.get((b, line.stamp & 0xFFFF))
            if not waiting:
                missing.append(line)
                continue
            y, invalid, time_ps = waiting.pop(0)
            if from_stamp is not None and wrap_signed(line.stamp - from_stamp, 32) < 0:
                continue
            if until is not None and (wrap_signed(line.stamp - until[1], 32) >= 0 or time_ps >= until[0]):
                continue
            t = wrap_signed(line.stamp - model.settings.pos_latency, 32)
            if starts:
                answered = starts[0][1] + round((time_ps - starts[0][0]) * PROC_MHZ / 1e6)
                newest = bisect.bisect_right(stamps, answered) - 1
                oldest = newest - (WINDOW_ENTRIES - 1)
                cuts = [tbase for _, tbase in starts if tbase <= answered]
                if cuts:
                    oldest = max(oldest, bisect.bisect_right(stamps, cuts[-1]) - 1 - (CUT_ENTRIES - 1))
                oldest += WINDOW_MARGIN
                run = bisect.bisect_right(model.placer.run_starts, t) - 1
                inside = run >= 0 and t <= stamps[model.placer.runs[run][1]]
                if inside and invalid and oldest > 0 and t < stamps[min(oldest, newest)]:
                    old += 1
                    continue
            placed.append((t, y, invalid, b, line))
    placed.sort(key=lambda entry: entry[0])
    return placed, missing, old


def position_outages(case):
    # the position link is lost while its words are spoilt or its clock is stopped
    return bool(case.info.get("position_drops")) or any(stop["side"] == "position"
                                                        for stop in case.info.get("clock_stops", []))


def check_recovery(case, model, records, report, slack_rows, hold_cycles, swath=0):
    # residual and POSITION_INVALID of the lines placed after the position link came back, from the core's
    # answers against the samples it took, for the lines of the swath that starts with START number swath + 1
    if not position_outages(case):
        return
    try:
        placements = read_placements(os.path.join(records, "placements.txt"))
        starts = read_starts(os.path.join(records, "starts.txt"))
    except FormatError as error:
        report.check(False, "recovery", str(error))
        return
    placer, settings = model.placer, model.settings
    if len(placer.runs) < 2:
        report.check(False, "recovery", "no position run started after the link was lost")
        return
    # A line stamped before START can be placed with the grid and POS_LATENCY of the swath before, and its
    # answer can come after START, so the lines of an outage that ends shortly before START are judged by the
    # lines stamped from START on.
    if swath >= len(starts):
        report.check(False, "recovery", f"starts.txt holds {len(starts)} STARTs, the swath is started by number "
                                        f"{swath + 1}")
        return
    until = starts[swath + 1] if swath + 1 < len(starts) else None
    placed, missing, old = placed_lines(model, placements, starts[swath][1], starts, until)
    if old:
        report.note(f"{old} lines stamped from START on were older than the window when they were answered "
                    f"with POSITION_INVALID and are left out of the recovery check")
    slack = slack_rows * 65536
    slew = settings.slew_rate / 65536

    for index in range(1, len(placer.runs)):
        first, last = placer.runs[index]
        t_b = placer.stamps[placer.runs[index - 1][1]]
        t_c, t_end = placer.stamps[first], placer.stamps[last]
        unplaced = [line for line in missing if t_b < wrap_signed(line.stamp - settings.pos_latency, 32) < t_end]
        if unplaced:
            report.check(False, "recovery", f"beamlet {unplaced[0].beamlet} line #{unplaced[0].number}: no "
                                            f"position answer recorded")
            continue
        if until is not None and (not placed or placed[-1][0] <= t_b):
            report.note(f"run from {t_c:08x}: its outage began after the last line of the swath")
            continue

        # extrapolated position at the return, from the answers of the outage
        outage = [(t - t_c, y) for t, y, _, _, _ in placed if t_b < t < t_c]
        before_swath = len(outage) < 2 and placed and placed[0][0] >= t_c
        if before_swath:
            # The outage ended before the first line that the swath placed, so no answer shows its extrapolation.
            # The model's extrapolation stands in for it, and the residual of the lines after it is still judged.
            y_ext = placer._extrapolate(index - 1, t_c)[0]
            report.note(f"run from {t_c:08x}: its outage ended before the first line of the swath, so the "
                        f"residual is judged against the model's extrapolation")
        elif len(outage) < 2:
            report.check(False, "recovery", f"run from {t_c:08x}: {len(outage)} lines placed during the outage, "
                                            f"at least two are needed for the extrapolated position")
            continue
        else:
            times = numpy.array([t for t, _ in outage], dtype=float)
            values = numpy.array([y for _, y in outage], dtype=float)
            slope, y_ext = numpy.polyfit(times, values, 1)
            scatter = float(numpy.max(numpy.abs(values - (slope * times + y_ext))))
            report.check(scatter <= slack, "recovery", f"the placements of the outage lie up to "
                                                       f"{scatter / 65536:.5f} rows off one straight line")
        r0 = placer.values[first][0] - y_ext
        settle = int(numpy.ceil(abs(r0) / slew))
        figure = settle + hold_cycles

        # residual against the measured position
        over, fast, residuals = [], [], {}
        for t, y, invalid, b, line in placed:
            if not t_c <= t < t_end:
                continue
            a = bisect.bisect_right(placer.stamps, t, first, last + 1) - 1
            t_a, t_next = placer.stamps[a], placer.stamps[a + 1]
            y_a, y_next = placer.values[a][0], placer.values[a + 1][0]
            measured = y_a + (y_next - y_a) * (t - t_a) / (t_next - t_a)
            residual = measured - y
            bound = max(0.0, abs(r0) - slew * (t - t_c))
            residuals[(b, line.slot)] = (residual, bound, t)
            wrong_sign = residual * r0 < 0 and abs(residual) > slack
            if abs(residual) > bound + slack or wrong_sign:
                over.append((abs(residual) - bound, b, line, residual, bound, t))
            elif abs(residual) < bound - slack:
                fast.append((bound - abs(residual), b, line, residual, bound, t))
        for found, text in ((over, "exceeds"), (fast, "is below")):
            worst = max(found, key=lambda entry: entry[0]) if found else None
            report.check(not found, "recovery",
                         f"{len(found)} lines placed after the return have a residual that {text} the bound "
                         f"|R0| - SLEW_RATE * (t - t_c) by more than {slack_rows:.5f} rows, worst beamlet "
                         f"{worst[1]} line #{worst[2].number} {worst[5] - t_c} cycles after the return: "
                         f"{worst[3] / 65536:+.5f} rows against {worst[4] / 65536:.5f}" if worst else None)

        first_rows = []
        for b in range(BEAMLETS):
            for row in range(settings.swath_rows):
                k = model.taps_for(b, row)
                if k is not None and (b, model.lines[b][k].slot) in residuals:
                    first_rows.append((residuals[(b, model.lines[b][k].slot)][2], b, row,
                                       residuals[(b, model.lines[b][k].slot)]))
                    break
        first_rows.sort()
        report.note(f"position link back at tbase {t_c} (sample stamp {t_c:08x}): R0 {r0 / 65536:+.4f} rows, "
                    f"residual zero after {settle} cycles, {len(residuals)} lines placed while recovering")
        for _, b, row, (residual, bound, t) in first_rows[:4]:
            report.note(f"  row {row} of beamlet {b}: line k placed {t - t_c} cycles after the return with a "
                        f"residual of {residual / 65536:+.5f} rows, bound {bound / 65536:.5f}")

        # POSITION_INVALID ends hold_cycles after the residual reaches zero
        recovering = [(t - t_c, invalid, b, line) for t, _, invalid, b, line in placed if t_c <= t < t_end]
        late = [entry for entry in recovering if entry[1] and entry[0] >= figure + CLEAR_SLACK]
        early = [entry for entry in recovering if not entry[1] and entry[0] < figure - CLEAR_SLACK]
        cleared = min((entry[0] for entry in recovering if not entry[1]), default=None)
        if not recovering and before_swath:
            report.note(f"run from {t_c:08x}: no line of the swath was placed in it")
        else:
            report.check(cleared is not None, "recovery", "POSITION_INVALID never cleared after the return")
        report.check(not late, "recovery",
                     f"POSITION_INVALID still set on {len(late)} lines placed at or after {figure} cycles from the "
                     f"return ({settle} to zero residual and {hold_cycles}), first beamlet {late[0][2]} line "
                     f"#{late[0][3].number} at {late[0][0]} cycles" if late else None)
        report.check(not early, "recovery",
                     f"POSITION_INVALID clear on {len(early)} lines placed before {figure} cycles from the return, "
                     f"first beamlet {early[0][2]} line #{early[0][3].number} at {early[0][0]} cycles"
                     if early else None)
        if cleared is not None:
            report.note(f"POSITION_INVALID clears on the first line placed {cleared} cycles ({cleared / PROC_MHZ:.2f} "
                        f"us) after the return, figure {figure} cycles ({figure / PROC_MHZ:.2f} us)")


def split_swaths(run, swaths, records):
    # the records of each swath: rows restart at every START, packets and completions follow the START times
    starts = read_starts(os.path.join(records, "starts.txt"))
    if len(starts) != len(swaths):
        raise FormatError(f"{os.path.join(records, 'starts.txt')}: {len(starts)} STARTs recorded, the case makes "
                          f"{len(swaths)}")
    times = [time_ps for time_ps, _ in starts]
    for settings, time_ps in zip(swaths, times):
        settings.start_ns = time_ps // 1000

    def index_at(time_ps):
        return max(bisect.bisect_right(times, time_ps) - 1, 0)

    # a swath of SWATH_ROWS 0 ends at once and takes no row of rows.txt
    rows = [[] for _ in swaths]
    holding = [index for index, settings in enumerate(swaths) if settings.swath_rows > 0]
    for b in range(BEAMLETS):
        position, previous = 0, None
        for entry in (entry for entry in run.rows if entry[0] == b):
            if previous is not None and entry[1] <= previous:
                position += 1
            if position >= len(holding):
                raise FormatError(f"rows.txt: beamlet {b} starts more runs of rows than the {len(holding)} swaths "
                                  f"with rows")
            rows[holding[position]].append(entry)
            previous = entry[1]
    packets = [[] for _ in swaths]
    for entry in run.packets:
        packets[index_at(entry[1] - PACKET_PS)].append(entry)
    completion = [[] for _ in swaths]
    for row, time_ps in run.completion:
        completion[index_at(time_ps)].append((row, time_ps))
    path = os.path.join(records, "completion.txt")
    return [dataclasses.replace(run, rows=rows[i], packets=packets[i],
                                completion=completion_table(completion[i], path, times[i]))
            for i in range(len(swaths))], starts


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("run")
    parser.add_argument("--show", type=int, default=3, help="failures printed per group")
    parser.add_argument("--residual-slack", type=float, default=RESIDUAL_SLACK,
                        help="rows the recovery residual may stray from its bound")
    parser.add_argument("--invalid-hold", type=int, default=INVALID_HOLD,
                        help="cycles POSITION_INVALID stays set after the residual reaches zero")
    parser.add_argument("--breakdown", action="store_true",
                        help="print the latency breakdown of every row, not only of the late ones")
    args = parser.parse_args(argv)

    try:
        case = read_case(args.case)
        # a proc reset aborts the swath: its records go to epochN and the registers start again from reset
        epoch, count_from_ns = after_proc_reset(case)
        if case.info.get("host_proc_resets"):
            epoch, count_from_ns = host_proc_resets(case, args.run)
        records = os.path.join(args.run, f"epoch{epoch}") if epoch else args.run
        taken = [(time_ps // 1000, address, data)
                 for time_ps, address, data in read_writes(os.path.join(records, "writes.txt"))]
        swaths = settings_of_swaths(taken)
        run = read_run(records, os.path.join(args.run, "line_times.txt"), len(swaths))
        placements = read_placements(os.path.join(records, "placements.txt"))
        # the netlist run writes no ticks.txt, and only a row filled inside a history needs it
        ticks_path = os.path.join(records, "ticks.txt")
        ticks = read_ticks(ticks_path) if os.path.isfile(ticks_path) else None
        report = Report(args.show)
        check_writes(case, taken, count_from_ns, report)
        if len(swaths) > 1:
            parts, starts = split_swaths(run, swaths, records)
            for index, (time_ps, tbase) in enumerate(starts):
                report.note(f"START {index + 1} taken at {time_ps / 1e6:.3f} us (tbase {tbase})")
        else:
            parts = [run]
            start_ns = run_start_ns(case, records, report)
            starts = read_starts(os.path.join(records, "starts.txt"))
            if not starts:
                raise FormatError(f"{os.path.join(records, 'starts.txt')}: no START recorded")
    except (FormatError, ValueError) as error:
        print(f"FAIL input: {error}")
        print("0 passed, 1 failed")
        return 2
    if not run.packets:
        print("FAIL input: packets.txt holds no packet")
        print("0 passed, 1 failed")
        return 1
    try:
        # a swath of SWATH_ROWS 0 among several only makes its settings active, and has no model
        models = [None if len(swaths) > 1 and settings.swath_rows == 0 else Model(case, part, settings)
                  for part, settings in zip(parts, swaths)]
        if not any(models):
            raise ModelError("no swath with rows")
    except (ModelError, ValueError) as error:
        print(f"FAIL model: {error}")
        print("0 passed, 1 failed")
        return 1
    for model, part in zip(models, parts):
        if model is not None:
            model.run_samples = run.samples
            model.run_locked = run.locked
            model.run_rows = part.rows
    model = next(model for model in models if model is not None)

    settings = model.settings
    if len(swaths) == 1 and start_ns is not None:
        settings.start_ns = start_ns
    start_slots = [swath.start_ns // SLOT_NS for swath in swaths]
    events, matching = check_lines(case, model, report, settings, start_slots)
    check_expected_losses(case, events, report, swaths[0])
    samples = check_samples(case, model, report)
    worst, dropped = 0, {0: set(), 1: set()}
    for index, (model, part) in enumerate(zip(models, parts)):
        if len(swaths) > 1:
            report.label = f"swath {index + 1} "
        if model is None:
            until = swaths[index + 1].start_ns if index + 1 < len(swaths) else None
            inside = [entry for entry in run.rows
                      if entry[3] >= swaths[index].start_ns * 1000 and (until is None or entry[3] < until * 1000)]
            report.check(not inside and not part.packets and not part.completion, "rows",
                         f"SWATH_ROWS 0, but {len(inside)} rows, {len(part.packets)} packets and "
                         f"{len(part.completion)} completions are recorded in the swath")
            report.note("SWATH_ROWS 0, no row")
            continue
        for message in model.errors:
            report.check(False, "rows", message)
        swath_ticks = None if ticks is None else \
            first_ticks(ticks, starts[index][0], starts[index + 1][0] if index + 1 < len(starts) else None)
        check_rows(model, report, events, model.settings, answer_times(model, placements), swath_ticks)
        latency, swath_dropped = check_packets(case, model, part, report, model.settings, placements,
                                               args.breakdown)
        if len(swaths) > 1:
            report.note(f"{model.settings.swath_rows} rows, {len(part.packets)} packets, worst latency "
                        f"{latency / 1e6:.3f} us")
        worst = max(worst, latency)
        for side in dropped:
            dropped[side] |= swath_dropped[side]
    report.label = ""
    model = [model for model in models if model is not None][-1]
    check_health(case, model, run, report, model.settings, matching, samples, dropped, count_from_ns,
                 os.path.join(args.run, "registers.txt"), value_at_end(taken, SLEW_RATE))
    for index, model in enumerate(models):
        if model is None:
            continue
        if len(swaths) > 1:
            report.label = f"swath {index + 1} "
        check_recovery(case, model, records, report, args.residual_slack, args.invalid_hold, index)
    report.label = ""

    rows = sum(swath.swath_rows for swath in swaths)
    print(f"case {case.name}: {rows} rows{f' in {len(swaths)} swaths' if len(swaths) > 1 else ''}, "
          f"{len(run.packets)} packets, {len(run.lines)} lines, {len(run.samples)} samples, worst latency "
          f"{worst / 1e6:.3f} us")
    print(f"{report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
