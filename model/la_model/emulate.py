import bisect
import dataclasses
import os

import numpy

from . import health, pos_rx
from .files import SAMPLE_NS, SLOT_NS, Run, write_run
from .link_rx import LINE_WORDS, LinkReceiver
from .model import Model
from .position import Placer
from .regs import BAD_COLUMNS, BEAMLETS, CONTROL, MAP_WORDS, SLEW_RATE, SOFT_RESET, is_start, \
    settings_of_swaths, value_at_end
from .timing import SIDES, after_proc_reset, blocked_windows, sent_lines

PROC_GHZ = 0.1125
LINE_STAMP_NS = 40
SAMPLE_STAMP_NS = 20
TBASE_AT_ZERO = 5000
RELEASE_NS = 2000
HUNT_SLOTS = 7
ROW_READY_NS = 1500
COMPLETION_NS = 300
PACKET_NS = 2176
IDLE_NS = 16
RIGHT_SKEW_NS = 37
LINE_PITCH_NS = 8000 / 3
OWN_PACE_NS = 100 * LINE_PITCH_NS
FILL_TICK_NS = 256 / PROC_GHZ
RESTART_NS = 1000
# a START made in the last cycle of a swath starts the next one 17 cycles later
EARLIEST_START_NS = 17 / PROC_GHZ
HEADER_NS = 2 * SLOT_NS
LINE_TAKEN_NS = 500
ANSWER_NS = 200
# bus timing in cycles, a write completing 3 cycles after its take and the bus master resting a cycle before the
# next request, and the map copy after START holding every map access until cycle 34
WRITE_CYCLES = 5
FIRST_REQUEST_CYCLES = 4
MAP_COPY_CYCLES = 34


def is_map(address):
    return BAD_COLUMNS <= address < BAD_COLUMNS + MAP_WORDS * BEAMLETS


def bus_requests(case):
    # register writes of regs.txt and of the soft_reset events in the order in which the bus master makes them
    requests = [(time_ns, address, data) for time_ns, address, data in case.writes]
    for time_ns, kind, args in case.events:
        if kind == "soft_reset":
            requests.append((time_ns, SOFT_RESET, args[0]))
            if args[0] & 0x3F:
                requests.append((time_ns + args[1], SOFT_RESET, 0))
    return sorted(requests, key=lambda entry: entry[0])


def taken_writes(case, done_takes):
    # every write with the time in ns at which an ideal bank takes it, START included, given the takes of the
    # STARTs of start_at_done known so far
    cycle = 1 / PROC_GHZ
    taken = [(time_ns, address, data) for time_ns, address, data in bus_requests(case)]
    taken += [(time_ns, CONTROL, 1) for time_ns in done_takes]
    taken.sort(key=lambda entry: entry[0])
    starts = [time_ns for time_ns, address, data in taken if is_start(address, data)]
    pending = [(time_ns, args) for time_ns, kind, args in case.events if kind == "write_after_start"]
    for start in starts:
        follow = [args for time_ns, args in pending if time_ns <= start]
        pending = [(time_ns, args) for time_ns, args in pending if time_ns > start]
        moment = start + FIRST_REQUEST_CYCLES * cycle
        for delay, address, data in follow:
            moment += delay * cycle
            taken.append((moment, address, data))
            moment += WRITE_CYCLES * cycle
    result = []
    for time_ns, address, data in taken:
        if is_map(address):
            for start in starts:
                if start <= time_ns < start + MAP_COPY_CYCLES * cycle:
                    time_ns = start + MAP_COPY_CYCLES * cycle
        result.append((time_ns, address, data))
    result.sort(key=lambda entry: entry[0])
    return result


def stamp(random, ns):
    return TBASE_AT_ZERO + int(numpy.floor(ns * PROC_GHZ + random.uniform(0, 1.9)))


def emulate(case, seed=1):
    # run records as a well-behaved core would write them, for testing the comparison
    # returns the run and the epoch folder its records go to (0: the run folder itself)
    random = numpy.random.default_rng(seed)
    epoch, restart_ns = after_proc_reset(case)
    if case.info.get("host_proc_resets"):
        epoch, restart_ns = case.info["host_proc_resets"], host_reset_times(case)[-1][1]
    keep_ns = restart_ns + RESTART_NS if epoch else 0
    # STARTs in regs.txt and at the end of a swath, in the order of the stimulus
    sources = [(time_ns, None) for time_ns, address, data in case.writes if is_start(address, data)]
    sources += [(time_ns, args[0]) for time_ns, kind, args in case.events if kind == "start_at_done"]
    sources.sort(key=lambda entry: entry[0])
    if not sources:
        raise ValueError("regs.txt has no START write")
    done_takes = []
    settings = settings_of_swaths(taken_writes(case, done_takes))[0]
    slots = case.beam.shape[0]
    rx_windows, pos_windows = blocked_windows(case)
    blocked = {}
    for side in (0, 1):
        mask = numpy.zeros(slots, dtype=bool)
        for first, last, _ in rx_windows[side]:
            mask[first:min(slots, last + RELEASE_NS // SLOT_NS)] = True
        blocked[side] = mask
    stopped = {side: numpy.zeros(slots, dtype=bool) for side in (0, 1)}
    for time_ns, kind, args in case.events:
        if kind == "clock_stop" and args[0] in SIDES:
            stopped[SIDES[args[0]]][time_ns // SLOT_NS:(time_ns + args[1]) // SLOT_NS] = True

    receivers, loss_ns, lock_ns, line_end, counts, stamps = {}, {}, {}, {}, {}, {}
    for b in range(BEAMLETS):
        received, events = LinkReceiver(case.beam[:, b]).run(blocked[b // 8])
        receivers[b] = received
        loss_ns[b] = sorted(slot * SLOT_NS for slot, kind in events if kind in ("lost", "reset"))
        lock_ns[b] = sorted(slot * SLOT_NS for slot, kind in events if kind == "lock")
        counted = [line for line in received if line.slot * SLOT_NS >= restart_ns]
        counts[b] = (sum(line.crc_ok for line in counted), sum(not line.crc_ok for line in counted),
                     sum(1 for slot, kind in events if kind == "lost" and slot * SLOT_NS >= restart_ns),
                     bool(events) and events[-1][1] == "lock")
        for line in received:
            begin = line.slot * SLOT_NS
            if begin >= (keep_ns if epoch else settings.start_ns):
                stamps[(b, line.slot)] = stamp(random, begin - keep_ns + LINE_STAMP_NS)
                line_end[(b, line.slot)] = (line.slot + LINE_WORDS) * SLOT_NS

    def lines_taken(starts_ns):
        # a link that is up at START restarts its history at the first line whose header comes after it
        taken = []
        for b in range(BEAMLETS):
            marked = [False] * len(starts_ns)
            for line in receivers[b]:
                begin = line.slot * SLOT_NS
                if begin < (keep_ns if epoch else starts_ns[0]):
                    continue
                first = line.first
                for index, start_ns in enumerate(starts_ns):
                    if begin + HEADER_NS < start_ns or marked[index]:
                        continue
                    if (epoch or index > 0) and not first:
                        first = 1
                    marked[index] = True
                taken.append((begin, b, stamps[(b, line.slot)], line.number, line.crc_ok, first,
                              ((line.slot + LINE_WORDS) * SLOT_NS + LINE_TAKEN_NS) * 1000))
        taken.sort()
        return [entry[1:] for entry in taken]

    decoded = pos_rx.good_samples(case.pos)
    pos_blocked = numpy.zeros(len(case.pos), dtype=bool)
    for first, last, _ in pos_windows:
        pos_blocked[first:last + 5] = True
    samples, locked, pos_errors, pos_losses = [], [], 0, 0
    # a position reset clears the position counters
    counted, count_from = 0, max([first for first, _, _ in pos_windows if first > 0], default=0)
    position_runs = pos_rx.runs(decoded, pos_blocked, HUNT_SLOTS)
    for first, last, _ in position_runs:
        for slot in range(first, last + 1):
            sample = decoded[slot]
            if sample is None or slot * SAMPLE_NS < keep_ns:
                continue
            value = (stamp(random, (slot + 1) * SAMPLE_NS + SAMPLE_STAMP_NS - keep_ns), sample.counter,
                     sample.y, sample.x)
            samples.append(value)
            counted += slot >= count_from
            if slot == first:
                locked.append(value[0])
        if last * SAMPLE_NS < restart_ns or first < count_from:
            continue
        misses, slot = 0, last + 1
        while slot < len(decoded) and not pos_blocked[slot] and misses < pos_rx.LOSS_MISSES:
            misses += decoded[slot] is None
            slot += 1
        if slot >= len(decoded):
            # the testbench sends zeros after the last sample
            misses = pos_rx.LOSS_MISSES
        pos_errors += sum(1 for s in range(max(first, keep_ns // SAMPLE_NS), last + 1) if decoded[s] is None)
        pos_errors += misses
        pos_losses += misses == pos_rx.LOSS_MISSES

    horizon = case.beam.shape[0] * SLOT_NS

    def line_ticks(settings, placer):
        # y_now once per line pitch from START, in ns of the stimulus, placed at the time of a line stamped with
        # the tick
        tick_ns = numpy.arange(settings.start_ns, horizon, LINE_PITCH_NS)
        cycles = [TBASE_AT_ZERO + int((t - keep_ns) * PROC_GHZ) for t in tick_ns]
        return tick_ns, [placer.y_now(cycle - settings.pos_latency, cycle) for cycle in cycles]

    def rows_written(model, settings):
        tick_ns, now = line_ticks(settings, model.placer)
        reach = numpy.maximum.accumulate(numpy.array([-2**40 if y is None else y for y in now]))

        def normal_time(b, row):
            k = model.taps_for(b, row)
            if k is None:
                return None
            line = model.lines[b][k + 2]
            end = line_end[(b, line.slot)]
            ready = end + ROW_READY_NS
            index = bisect.bisect_left(loss_ns[b], end)
            if index < len(loss_ns[b]) and loss_ns[b][index] <= ready:
                return None
            return ready

        # A link that is up at START and stays up until its line h + 2 arrives fills the rows that need a line
        # before h by its own position, and every one left at once when line h + 2 arrives.
        opening = {}
        for b in range(BEAMLETS):
            lines = model.lines[b]
            h = next((i for i, line in enumerate(lines) if line.slot * SLOT_NS + HEADER_NS >= settings.start_ns), None)
            if h is None or h + 2 >= len(lines) or model.history_start[b][h + 2] != h:
                continue
            arrived = line_end[(b, lines[h + 2].slot)] + LINE_TAKEN_NS + ANSWER_NS
            locks = [t for t in lock_ns[b] if t <= settings.start_ns]
            if locks and not any(locks[-1] <= t <= arrived for t in loss_ns[b]):
                opening[b] = (h, arrived)

        written = {}
        previous = [settings.start_ns] * BEAMLETS
        used_end = [0] * BEAMLETS
        for row in range(settings.swath_rows):
            times = [normal_time(b, row) for b in range(BEAMLETS)]
            live = [t for t in times if t is not None]
            floor = max(live) if live else horizon
            for b in range(BEAMLETS):
                if times[b] is not None:
                    moment, fill = times[b], 0
                    used_end[b] = line_end[(b, model.lines[b][model.taps_for(b, row) + 2].slot)]
                else:
                    target = (row + 2 + settings.stagger[b]) << 16
                    index = int(numpy.searchsorted(reach, target, side="right"))
                    own = tick_ns[index] + ROW_READY_NS if index < len(tick_ns) else horizon
                    base = bisect.bisect_right(model.ys[b], row << 16) - 1
                    if b in opening and base - 2 < opening[b][0]:
                        moment = max(min(own, opening[b][1] + ROW_READY_NS), previous[b])
                        previous[b] = moment
                        written[(b, row)] = (moment, 1)
                        continue
                    index = bisect.bisect_left(loss_ns[b], used_end[b])
                    down = loss_ns[b][index] if index < len(loss_ns[b]) else settings.start_ns
                    # own position for 100 line times, then one row per fill tick behind the live floor
                    moment, fill = own, 1
                    if own >= down + OWN_PACE_NS:
                        moment = max(min(own, floor), previous[b] + FILL_TICK_NS, down + OWN_PACE_NS)
                    if index < len(loss_ns[b]):
                        moment = max(moment, loss_ns[b][index] + ROW_READY_NS)
                moment = max(moment, previous[b])
                previous[b] = moment
                written[(b, row)] = (moment, fill)
        return written

    # every swath after the first starts at its START write, or 17 cycles after the one before has ended
    run = Run(path=None, lines=[], samples=samples, locked=locked, rows=[], packets=[], line_times=[])
    run.completion, run.starts = [], []
    starts_ns, frames, packets, side_free = [], [], [], [0, 0]
    for index, (queued_ns, delay) in enumerate(sources):
        start_ns = queued_ns
        if index > 0:
            # a swath of SWATH_ROWS 0 ends as it starts
            done = max((end for end, _, _ in packets), default=starts_ns[-1])
            if delay is None and queued_ns < done:
                raise ValueError(f"START {index + 1} at {queued_ns} ns comes before the swath before it "
                                 f"ends at {done:.0f} ns")
            if delay is not None:
                done_takes.append(done + delay / PROC_GHZ)
                start_ns = done + EARLIEST_START_NS + delay / PROC_GHZ
        settings = settings_of_swaths(taken_writes(case, done_takes))[index]
        settings.start_ns = start_ns
        starts_ns.append(settings.start_ns)
        frames.append(settings)
        run.starts.append((int(settings.start_ns * 1000),
                           TBASE_AT_ZERO + int((settings.start_ns - keep_ns) * PROC_GHZ)))
        run.lines = lines_taken(starts_ns)
        if settings.swath_rows == 0:
            continue
        written = rows_written(Model(case, dataclasses.replace(run, rows=[]), settings), settings)
        swath_rows = [(b, row, fill, int(moment * 1000))
                      for (b, row), (moment, fill) in sorted(written.items(), key=lambda kv: kv[1][0])]
        run.rows += swath_rows
        model = Model(case, dataclasses.replace(run, rows=swath_rows), settings)
        for row in range(settings.swath_rows):
            result = model.row(row)
            complete = max(written[(b, row)][0] for b in range(BEAMLETS)) + COMPLETION_NS
            run.completion.append((row, int(complete * 1000)))
            for side in (0, 1):
                begin = max(complete + side * RIGHT_SKEW_NS, side_free[side] + IDLE_NS)
                end = begin + PACKET_NS
                side_free[side] = end
                for lane in range(side * 8, side * 8 + 8):
                    packets.append((end, lane, result.packet(lane)))
    # each answer and tick in the frame of the swath whose START came before it
    placers = [Placer(frame, samples, locked) for frame in frames]
    run.placements = []
    for b, stamp_value, _, _, _, taken_ps in sorted(run.lines, key=lambda line: line[0]):
        answered = taken_ps + ANSWER_NS * 1000
        frame = max(bisect.bisect_right(starts_ns, answered / 1000) - 1, 0)
        placement = placers[frame].place(stamp_value)
        run.placements.append((b, stamp_value, placement.y, int(placement.invalid), answered))
    run.ticks = []
    for index, (frame, placer) in enumerate(zip(frames, placers)):
        until = starts_ns[index + 1] if index + 1 < len(starts_ns) else horizon
        for time_ns, y in zip(*line_ticks(frame, placer)):
            if time_ns < until:
                run.ticks.append((int(time_ns * 1000), 0 if y is None else y))
    run.writes = [(int(round(time_ns * 1000)), address, data) for time_ns, address, data
                  in taken_writes(case, done_takes) if time_ns >= restart_ns]
    packets.sort(key=lambda entry: (entry[0], entry[1]))
    run.packets = [(lane, int(round(end * 1000)), data) for end, lane, data in packets]
    rows = settings.swath_rows

    line_times = []
    for b in range(BEAMLETS):
        for slot in sent_lines(case.beam[:, b], stopped[b // 8]):
            line_times.append(((slot + LINE_WORDS) * SLOT_NS * 1000, b, int(case.beam[slot + 1, b])))
    line_times.sort()
    run.line_times = [(b, number, end) for end, b, number in line_times]
    sent = []
    for side in (0, 1):
        reset_end = max([time_ns + args[1] for time_ns, kind, args in case.events
                         if kind == "soft_reset" and args[0] >> (3 + side) & 1] + [0])
        sent.append(sum(1 for lane, end, _ in run.packets if lane == 8 * side and end > reset_end * 1000))
    run.registers = registers(settings, counts, counted, pos_errors, pos_losses, rows, sent,
                              value_at_end(taken_writes(case, done_takes), SLEW_RATE))
    return run, epoch


def registers(settings, counts, samples, pos_errors, pos_losses, rows, sent, slew_rate):
    # the end-of-run readback of an ideal core after the stimulus has ended
    values = {health.ERRORS: 0, health.BUFFER_FULL_STALLS: 0, health.STATUS: 0x3A, health.SLEW_RATE: slew_rate,
              health.SWATH_ROWS: settings.swath_rows, health.ROW_COMPLETE: rows,
              health.POS_SAMPLES: samples, health.POS_ERRORS: pos_errors, health.POS_LOSSES: pos_losses}
    for b in range(BEAMLETS):
        good, bad, losses, locked = counts[b]
        values[health.LINK_STATUS + b] = 0x600 | (health.LOCKED if locked else health.LOST)
        values[health.LINE_COUNT + b] = good
        values[health.CRC_ERRORS + b] = bad
        values[health.LOSS_COUNT + b] = losses
        values[health.FIFO_OVERFLOWS + b] = 0
    for side in (0, 1):
        values[health.ROWS_SENT + side] = sent[side]
        values[health.ROWS_DROPPED + side] = 0
        values[health.PARITY_ERRORS + side] = 0
    return {address: (value, 0) for address, value in values.items()}


def host_reset_times(case):
    # proc resets that the host steps request end well before the first write of regs.txt
    first_ns = min(time_ns for time_ns, _, _ in case.writes)
    count = case.info["host_proc_resets"]
    return [(first_ns - 20000 + 1000 * index, first_ns - 19800 + 1000 * index) for index in range(count)]


def write_emulated(case, path, seed=1):
    # records after a proc reset go to epochN, the line times and registers stay in the run folder
    run, epoch = emulate(case, seed)
    records = os.path.join(path, f"epoch{epoch}") if epoch else path
    write_run(records, run)
    if epoch:
        for name in ("line_times.txt", "registers.txt"):
            os.replace(os.path.join(records, name), os.path.join(path, name))
    if case.info.get("host_proc_resets"):
        with open(os.path.join(path, "proc_resets.txt"), "w") as handle:
            for begin_ns, end_ns in host_reset_times(case):
                handle.write(f"{begin_ns * 1000} {end_ns * 1000}\n")
    return run
