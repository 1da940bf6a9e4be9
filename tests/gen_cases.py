#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
from la_model import regs  # noqa: E402
from la_model.files import write_case  # noqa: E402
from la_model.link_rx import IDLE, SYNC, line_crc  # noqa: E402
from la_model.pos_rx import encode  # noqa: E402

SLOT_NS = 20
SAMPLE_NS = 100
LINE_WORDS = 132
LINE_PITCH_NS = 1e9 / 375000
UNITS_PER_ROW = 1024
UNITS_PER_PIXEL = 1024
SCALE = (1 << 18) // UNITS_PER_ROW
Y_ORIGIN = 0x0123456
X_ORIGIN = 0x012345
PROC_MHZ = 112.5

# assumed receive latencies (stamp after SYNC start, stamp after a sample's last bit)
LINE_STAMP_NS = 40
SAMPLE_STAMP_NS = 20
POS_LATENCY = round((LINE_STAMP_NS - 2 * SLOT_NS - SAMPLE_NS - SAMPLE_STAMP_NS) * PROC_MHZ / 1000)

START_NS = 14000
# the host port answers some 23 us after power-on and takes about 21 us for a whole configuration
RGMII_START_NS = 50000
TAIL_NS = 25000
FILL_VALUE = 0x10
ROWS = 100

# back-to-back swaths: the last row leaves about 10 us after the stage passes the line that completes it,
# and the host queues the next START some time after that
DONE_NS = 10000
NEXT_START_NS = 20000
HOST_DELAY_NS = 1000
RAMP_NS = 15000
EARLIEST_ARM_NS = 5000
EARLIEST_START_NS = 200
AFTER_START_ARM_NS = 1000
# a swath whose settings a START of SWATH_ROWS 0 made active gets its SWATH_ROWS this long before its own START
ROWS_WRITE_NS = 5000
# from the take of line k + 2 of a row's last segment to the end of its packets
ROW_OUT_NS = 6000

# latency allowance
LATE_GAP_ROWS = 4
CLOCK_RELEASE_NS = 15000
RESUME_LINES = 7
RELOCK_BURST_ROWS = 3
NORMAL_QUEUE_ROWS = 2


def velocity_factor(spec, t_ns):
    points = spec.get("points", [[0, 1.0]])
    times = [p[0] for p in points]
    factors = [p[1] for p in points]
    factor = numpy.interp(t_ns, times, factors)
    for amplitude, period_us, phase in spec.get("terms", []):
        factor = factor + amplitude * numpy.sin(2 * numpy.pi * t_ns / (period_us * 1000) + phase)
    return factor


class Stage:
    # stage position in rows and pixels against time in ns

    def __init__(self, info, start_row):
        self.step = 10.0
        self.info = info
        self.start_row = start_row
        self.grid = numpy.arange(0, info["duration_ns"] + 2 * LINE_PITCH_NS, self.step)
        rate = velocity_factor(info["velocity"], self.grid) / LINE_PITCH_NS
        travel = numpy.concatenate([[0.0], numpy.cumsum((rate[1:] + rate[:-1]) * self.step / 2)])
        self.rows_at = start_row + travel - numpy.interp(info.get("start_ns", START_NS), self.grid, travel)

    def y(self, t_ns):
        return numpy.interp(t_ns, self.grid, self.rows_at)

    def x(self, t_ns):
        vibration = self.info["vibration"]
        wave = vibration["amplitude_px"] * numpy.sin(
            2 * numpy.pi * vibration["frequency_hz"] * numpy.asarray(t_ns) * 1e-9 + vibration["phase"])
        return self.info["x_offset_px"] + wave

    def time_at_row(self, row):
        return float(numpy.interp(row, self.rows_at, self.grid))


def band(value, low, high, width):
    return 0.5 * (numpy.tanh((value - low) / width) - numpy.tanh((value - high) / width))


class Scene:
    def __init__(self, spec, random):
        self.spec = spec
        if spec["kind"] == "flat":
            return
        self.ramp = random.uniform(-150, 150, size=2)
        self.rows = [(random.uniform(-20, 160), random.uniform(0.6, 3), random.uniform(-200, 250)) for _ in range(6)]
        self.columns = [(random.uniform(0, 2048), random.uniform(0.5, 4), random.uniform(-200, 250)) for _ in range(24)]
        self.blobs = [(random.uniform(-20, 160), random.uniform(0, 2048), random.uniform(1.5, 6),
                       random.uniform(-250, 250)) for _ in range(40)]
        self.edges = [(random.uniform(0, 2048), random.uniform(-0.6, 0.6), random.uniform(0.4, 1.2),
                       random.uniform(-180, 180)) for _ in range(6)]

    def __call__(self, rows, columns):
        if self.spec["kind"] == "flat":
            return numpy.full(numpy.shape(rows), float(self.spec["level"]))
        if self.spec["kind"] == "columns":
            # the wafer's content at one row, so that it changes across the scan only
            rows = numpy.full(numpy.shape(rows), float(self.spec["row"]))
        value = 470 + self.ramp[0] * (columns / 2048 - 0.5) + self.ramp[1] * (rows / 100 - 0.5)
        value = value + 60 * numpy.sin(columns / 37.0) * numpy.cos(rows / 23.0)
        for centre, width, amplitude in self.rows:
            value = value + amplitude * band(rows, centre - width, centre + width, 0.7)
        for centre, width, amplitude in self.columns:
            value = value + amplitude * band(columns, centre - width, centre + width, 0.6)
        for row, column, sigma, amplitude in self.blobs:
            near = numpy.abs(columns - column) < 6 * sigma
            if numpy.any(near):
                value = value + amplitude * near * numpy.exp(
                    -((rows - row) ** 2 + (columns - column) ** 2) / (2 * sigma * sigma))
        for column, slope, width, amplitude in self.edges:
            value = value + amplitude * 0.5 * (1 + numpy.tanh((columns - column + slope * rows) / width))
        return numpy.clip(value, 20, 930)


def encode_raw(value, offset, gain):
    # raw pixel whose correction comes closest to value
    target = numpy.rint(value).astype(numpy.int64)
    guess = numpy.rint(target * 16384.0 / gain).astype(numpy.int64) + offset
    best, best_error = None, None
    for delta in (-1, 0, 1):
        raw = numpy.clip(guess + delta, 0, 1023)
        q = numpy.clip(((raw - offset) * gain + 2**13) >> 14, 0, 1023)
        error = numpy.abs(q - target)
        if best is None:
            best, best_error = raw, error
        else:
            better = error < best_error
            best = numpy.where(better, raw, best)
            best_error = numpy.where(better, error, best_error)
    return best


def line_starts(random, slots):
    start = int(random.integers(0, 133))
    starts, error = [], 0.0
    while start + LINE_WORDS + 4 < slots:
        starts.append(start)
        if error < -1.0:
            gap = 134
        elif error > 1.0:
            gap = 133
        else:
            gap = 134 if random.random() < 1 / 3 else 133
        error += gap - 400 / 3
        start += gap
    return numpy.array(starts, dtype=numpy.int64)


def outages(info):
    # (lost beamlets, start_ns, end_ns or None, start row of the first lost beamlet or None)
    found = []
    for drop in info["drops"]:
        found.append(({drop["beamlet"]}, drop["start_ns"], drop["end_ns"], drop["start_row"]))
    for stop in info["clock_stops"]:
        if stop["side"] == "position":
            continue
        side = range(8) if stop["side"] == "left" else range(8, 16)
        found.append((set(side), stop["start_ns"], stop["start_ns"] + stop["duration_ns"] + CLOCK_RELEASE_NS,
                      None))
    # outages that overlap in time count as one, with every link of both lost
    merged = []
    for lost, start_ns, end_ns, start_row in sorted(found, key=lambda entry: entry[1]):
        if merged and merged[-1][2] is not None and start_ns < merged[-1][2]:
            before = merged.pop()
            end_ns = None if end_ns is None else max(end_ns, before[2])
            lost, start_ns, start_row = before[0] | lost, before[1], before[3]
        merged.append((lost, start_ns, end_ns, start_row))
    return merged


def latency_allowance(info):
    # a lost link whose stagger exceeds every live one by more than LATE_GAP_ROWS makes each row that it fills
    # late, until its line h + 2 after the link returns
    staggers = info["staggers"]
    factor = max(point[1] for point in info["velocity"]["points"])
    late, queue = 0, NORMAL_QUEUE_ROWS
    for lost, start_ns, end_ns, start_row in outages(info):
        live = [staggers[b] for b in range(16) if b not in lost]
        holder = max(staggers[b] for b in lost)
        if live and holder - max(live) <= LATE_GAP_ROWS:
            continue
        if end_ns is None:
            late += info["swath_rows"] - start_row + 1
            continue
        outage_lines = (end_ns - start_ns) / LINE_PITCH_NS + RESUME_LINES
        late += int(numpy.ceil(factor * outage_lines)) + RELOCK_BURST_ROWS
        queue = max(queue, RELOCK_BURST_ROWS)
    return {"late_rows": late, "queue_rows": queue} if late else None


def plan_swaths(info):
    # START, grid origin and expected end of every swath on one stage, which changes speed between swaths
    swaths = info["swaths"]
    start_row = min(swaths[0]["staggers"]) - 12
    delay = HOST_DELAY_NS if info.get("register_path") == "rgmii" else 0
    points = [[0, swaths[0]["velocity"]]]
    queued = taken = info["start_ns"]
    for index, swath in enumerate(swaths):
        stage = Stage(dict(info, velocity={"points": points}, duration_ns=4e6), start_row)
        ratio = row_ratio(swath)
        origin = 0 if index == 0 else int(round(float(stage.y(taken)) + (12 - min(swath["staggers"])) / ratio))
        last_row = origin + (swath["swath_rows"] + 2 + max(swath["staggers"])) / ratio
        done = int(stage.time_at_row(last_row)) + DONE_NS
        swath.update(origin_row=origin, start_ns=int(queued), taken_ns=int(taken), end_ns=done)
        if index + 1 == len(swaths):
            break
        following = swaths[index + 1]
        points += [[done, swath["velocity"]], [done + RAMP_NS, following["velocity"]]]
        following["writes_ns"] = int((taken + done) // 2)
        if following["start"] == "done":
            queued, taken = following["writes_ns"] + EARLIEST_ARM_NS, done + EARLIEST_START_NS
        else:
            queued = done + NEXT_START_NS
            taken = queued + delay
    info["velocity"] = {"points": points}
    info["staggers"] = list(swaths[0]["staggers"])
    info["swath_rows"] = swaths[0]["swath_rows"]
    return start_row


def row_ratio(swath):
    # output rows per stage row of a swath
    return swath.get("y_scale", SCALE) / SCALE


def swath_grid(swath, b, rows, x_px, wafer_columns):
    # output rows and columns that beamlet b sees in the grid of a swath
    if "y_scale" not in swath:
        return rows - swath["staggers"][b] - swath["origin_row"], wafer_columns
    shift = (x_px * UNITS_PER_PIXEL + X_ORIGIN - swath["x_origin"]) * swath["x_scale"] / 2**18
    return (rows - swath["origin_row"]) * row_ratio(swath) - swath["staggers"][b], wafer_columns + x_px - shift


def swath_at(info, t_ns):
    # index of the swath whose START the stimulus has reached at each time
    taken = numpy.array([swath["taken_ns"] for swath in info["swaths"]])
    return numpy.maximum(numpy.searchsorted(taken, t_ns, side="right") - 1, 0)


def map_words(bad_columns):
    # BAD_COLUMNS_b_w of a map given as lists of columns keyed by the beamlet number
    words = {}
    for key, columns in bad_columns.items():
        for column in columns:
            address = regs.BAD_COLUMNS + regs.MAP_WORDS * int(key) + column // 32
            words[address] = words.get(address, 0) | 1 << (column % 32)
    return words


def map_changes(before, after):
    # the map words that a swath writes so that its map replaces the one before
    old, new = map_words(before), map_words(after)
    return [(address, new.get(address, 0)) for address in sorted(set(old) | set(new))
            if old.get(address, 0) != new.get(address, 0)]


def random_map(random):
    # eight bad columns per beamlet, at least one in each seam zone
    bad = {}
    for b in range(16):
        columns = {int(random.integers(0, 3)), int(random.integers(125, 128))}
        while len(columns) < 8:
            columns.add(int(random.integers(3, 125)))
        bad[str(b)] = sorted(columns)
    return bad


def setting_writes(info, write):
    write(regs.SWATH_ROWS, 0 if "setup_start_ns" in info else info["swath_rows"])
    if not info.get("origin_with_start") or "setup_start_ns" in info:
        write(regs.Y_ORIGIN, info.get("y_origin", Y_ORIGIN))
    write(regs.Y_SCALE, (1 << 18) // info.get("units_per_row", UNITS_PER_ROW))
    write(regs.X_ORIGIN, X_ORIGIN)
    write(regs.X_SCALE, SCALE)
    write(regs.POS_LATENCY, info.get("pos_latency", POS_LATENCY))
    write(regs.SEAM_DX_LIMIT, info.get("seam_dx_limit", 128))
    write(regs.FILL_VALUE, FILL_VALUE)
    write(regs.PIXEL_SLOPE, 492)
    write(regs.SLEW_RATE, info.get("slew_rate", regs.SLEW_RATE_RESET))
    for b in range(16):
        write(regs.STAGGER + b, info["staggers"][b])
        write(regs.OFFSET + b, info["offsets"][b])
        write(regs.GAIN + b, info["gains"][b])
    for address, data in map_changes({}, info.get("bad_columns", {})):
        write(address, data)


def start_taken_ns(info):
    # expected take of the swath's START
    delay = HOST_DELAY_NS if info.get("register_path") == "rgmii" else 0
    return info.get("start_ns", START_NS) + delay


def sample_shift_ns(info):
    # each sample carries the stage position of this much later, see the samples in build
    return (info.get("pos_latency", POS_LATENCY) - POS_LATENCY) * 1000 / PROC_MHZ


def newest_sample(info):
    # index of the newest sample that the core holds when it takes START
    return int((start_taken_ns(info) - SAMPLE_NS - SAMPLE_STAMP_NS) // SAMPLE_NS)


def origin_estimate(info, stage):
    # row 0 in stage rows before the lines are drawn, good to half a row
    origin = info["origin"]
    if "line_after_start" in origin:
        pitches = origin["line_after_start"]
        return float(stage.y(start_taken_ns(info) + pitches * LINE_PITCH_NS)) - info["staggers"][0]
    return float(stage.y(newest_sample(info) * SAMPLE_NS + sample_shift_ns(info)))


def origin_register(info, stage, first_starts, y_units):
    # Y_ORIGIN that puts row 0 at the position of beamlet 0's line stamped nearest the given number of line
    # pitches after START, or at the position of the newest sample at START
    origin = info["origin"]
    if "sample_at_start" in origin:
        return int(y_units[newest_sample(info)])
    wanted = start_taken_ns(info) + origin["line_after_start"] * LINE_PITCH_NS
    stamps = first_starts * SLOT_NS + LINE_STAMP_NS
    line = first_starts[int(numpy.argmin(numpy.abs(stamps - wanted)))]
    rows = float(stage.y((line + 2) * SLOT_NS)) - info["staggers"][0]
    return Y_ORIGIN + int(numpy.rint(rows * info.get("units_per_row", UNITS_PER_ROW)))


def build(info, out_dir):
    random = numpy.random.default_rng(info["seed"])
    several = "swaths" in info
    if several:
        info.setdefault("start_ns", START_NS)
        start_row = plan_swaths(info)
    else:
        start_row = min(info["staggers"]) - 12
    staggers = info["staggers"]
    info.setdefault("offsets", [int(v) for v in random.integers(0, 41, size=16)])
    gains = random.integers(int(0.95 * 16384), int(1.12 * 16384), size=16)
    if info["scene"]["kind"] == "flat":
        # a gain above unity skips output codes, so a flat level would not be met exactly
        gains = random.integers(int(0.88 * 16384), 16385, size=16)
    info.setdefault("gains", [int(v) for v in gains])

    if several:
        last = info["swaths"][-1]
        end_row = last["origin_row"] + max(last["staggers"]) + last["swath_rows"] + 6
    else:
        end_row = max(staggers) + info["swath_rows"] + 6
    probe = dict(info, duration_ns=4e6)
    stage = Stage(probe, start_row)
    origin_row = origin_estimate(info, stage) if "origin" in info else 0.0
    info["duration_ns"] = int(stage.time_at_row(end_row + origin_row) + TAIL_NS)
    stage = Stage(info, start_row)
    for drop in info["drops"]:
        if "sent_rows" in drop:
            # the drop starts once every lane has sent the given number of rows
            last = origin_row + drop.pop("sent_rows") + 2 + max(staggers)
            start_ns = stage.time_at_row(last) + ROW_OUT_NS
            row = int(numpy.floor(stage.y(start_ns) - origin_row - staggers[drop["beamlet"]]))
            end_ns = int(start_ns + drop.pop("duration_ns"))
            drop.update(start_row=row, start_ns=int(start_ns), end_ns=end_ns)
            continue
        if several:
            # rows of a drop count in the swaths it names
            for key, swath_key, row_key in (("start_ns", "swath", "start_row"), ("end_ns", "end_swath", "end_row")):
                swath = info["swaths"][drop[swath_key]]
                row = swath["origin_row"] + drop[row_key] + swath["staggers"][drop["beamlet"]]
                drop[key] = int(stage.time_at_row(row))
            continue
        drop["start_ns"] = int(stage.time_at_row(drop["start_row"] + staggers[drop["beamlet"]]))
        end_row = drop.pop("end_row")
        drop["end_ns"] = None if end_row is None else int(stage.time_at_row(end_row + staggers[drop["beamlet"]]))
    allowance = None if several else latency_allowance(info)
    if allowance:
        info["latency_allowance"] = allowance

    slots = info["duration_ns"] // SLOT_NS
    beam = numpy.full((slots, 16), IDLE, dtype=numpy.int32)
    scene = Scene(info["scene"], random)
    if several:
        # each swath scans its own part of the wafer, seen through the staggers of that swath
        scenes = [scene] + [Scene(info["scene"], random) for _ in info["swaths"][1:]]

    def view(b, times, wafer_columns):
        if not several:
            return scene(stage.y(times) - staggers[b], wafer_columns)
        rows = stage.y(times)
        shifts = stage.x(times)
        current = swath_at(info, times)
        values = numpy.zeros(numpy.shape(times))
        for index, swath in enumerate(info["swaths"]):
            mask = current == index
            values[mask] = scenes[index](*swath_grid(swath, b, rows[mask], shifts[mask], wafer_columns[mask]))
        return values

    columns = numpy.arange(128)
    first_starts = None
    for b in range(16):
        starts = line_starts(random, slots)
        if first_starts is None:
            first_starts = starts
        times = (starts[:, None] + 2 + columns[None, :]) * SLOT_NS
        wafer_columns = 128 * b + columns[None, :] - stage.x(times)
        raw = encode_raw(view(b, times, wafer_columns), info["offsets"][b], info["gains"][b])
        if info["scene"]["kind"] == "flat":
            corrected = ((raw - info["offsets"][b]) * info["gains"][b] + 2**13) >> 14
            assert numpy.all(corrected == info["scene"]["level"]), "flat level not met"
        number = int(random.integers(0, 1024))
        for index, start in enumerate(starts):
            words = [SYNC, (number + index) % 1024] + [int(v) for v in raw[index]]
            words += line_crc(words[1:130])
            beam[start:start + LINE_WORDS, b] = words
        for bad in info["bad_crc_lines"]:
            if bad["beamlet"] == b:
                start = starts[bad["line"]]
                beam[start + 2 + 40, b] ^= 0x004
        for drop in info["drops"]:
            if drop["beamlet"] == b:
                first = drop["start_ns"] // SLOT_NS
                last = slots if drop["end_ns"] is None else drop["end_ns"] // SLOT_NS
                noise = random.integers(0, 1023, size=last - first)
                beam[first:last, b] = noise + (noise >= SYNC)

    # A POS_LATENCY above that of the receive latencies stands for lines that reach the core later than their
    # scan, so each sample carries the position of that much later and every line is placed where it was scanned.
    pos_latency = info.get("pos_latency", POS_LATENCY)
    samples = info["duration_ns"] // SAMPLE_NS
    sample_times = numpy.arange(samples) * SAMPLE_NS + (pos_latency - POS_LATENCY) * 1000 / PROC_MHZ
    units_per_row = info.get("units_per_row", UNITS_PER_ROW)
    y_units = numpy.rint(stage.y(sample_times) * units_per_row).astype(numpy.int64) + Y_ORIGIN
    x_units = numpy.rint(stage.x(sample_times) * UNITS_PER_PIXEL).astype(numpy.int64) + X_ORIGIN
    pos = [encode(i % 16, int(y), int(x)) for i, (y, x) in enumerate(zip(y_units, x_units))]
    for drop in info["position_drops"]:
        first = drop["start_ns"] // SAMPLE_NS
        last = (drop["start_ns"] + drop["duration_ns"]) // SAMPLE_NS
        for i in range(first, min(last, samples)):
            pos[i] = int(random.integers(0, 2**63)) << 17

    if "origin" in info:
        info["y_origin"] = origin_register(info, stage, first_starts, y_units)
        info["origin_row"] = round((info["y_origin"] - Y_ORIGIN) / units_per_row, 4)

    writes = []

    def write(address, data):
        writes.append((1000 + 100 * len(writes), address, data & 0xFFFFFFFF))

    setting_writes(info, write)
    start_ns = info.get("start_ns", START_NS)
    if "setup_start_ns" in info:
        writes += [(info["setup_start_ns"], regs.CONTROL, 1),
                   (start_ns - ROWS_WRITE_NS, regs.SWATH_ROWS, info["swath_rows"])]
    if info.get("origin_with_start"):
        # one request moves the grid, clears ERRORS and starts the swath
        writes += [(start_ns, regs.Y_ORIGIN, info.get("y_origin", Y_ORIGIN)), (start_ns, regs.ERRORS, 0xF)]
    writes.append((start_ns, regs.CONTROL, 1))

    events = [(stop["start_ns"], "clock_stop", (stop["side"], stop["duration_ns"])) for stop in info["clock_stops"]]
    # the settings of each later swath are written together while the swath before it runs
    several = info.get("swaths", [])
    for before, swath in zip(several, several[1:]):
        changes = [(regs.SWATH_ROWS, swath["swath_rows"]),
                   (regs.Y_ORIGIN, Y_ORIGIN + swath["origin_row"] * UNITS_PER_ROW),
                   (regs.FILL_VALUE, swath["fill_value"])]
        changes += [(regs.STAGGER + b, swath["staggers"][b]) for b in range(16)]
        if "y_scale" in swath:
            changes += [(regs.Y_SCALE, swath["y_scale"]), (regs.X_ORIGIN, swath["x_origin"]),
                        (regs.X_SCALE, swath["x_scale"])]
        changes += map_changes(before.get("bad_columns", {}), swath.get("bad_columns", {}))
        writes += [(swath["writes_ns"], address, data) for address, data in changes]
        if swath["start"] == "done":
            events.append((swath["start_ns"], "start_at_done", (0,)))
        else:
            writes.append((swath["start_ns"], regs.CONTROL, 1))
        # writes requested right after this START, which belong to the swath after it
        for address, data in swath.get("after_start", []):
            events.append((swath["writes_ns"] + AFTER_START_ARM_NS, "write_after_start", (0, address, data)))
    info.setdefault("start_ns", START_NS)
    info["pos_latency"] = pos_latency
    info["stage_units_per_row"] = units_per_row
    info["stage_units_per_pixel"] = UNITS_PER_PIXEL
    if os.path.isdir(out_dir):
        shutil.rmtree(out_dir)
    write_case(out_dir, info, writes, beam, pos, sorted(events, key=lambda event: event[0]))


def base(name, description, seed, staggers, **changes):
    info = {
        "name": name,
        "description": description,
        "seed": seed,
        "swath_rows": ROWS,
        "staggers": list(staggers),
        "velocity": {"points": [[0, 1.0]]},
        "vibration": {"amplitude_px": 0.0, "frequency_hz": 1000.0, "phase": 0.0},
        "x_offset_px": 0.3,
        "scene": {"kind": "wafer"},
        "drops": [],
        "clock_stops": [],
        "position_drops": [],
        "bad_crc_lines": [],
        "expect": {"lost": [], "relocked": [], "flat_output": None},
    }
    info.update(changes)
    return info


def swaths(name, description, seed, plan, maps=None, **changes):
    # plan holds (rows, staggers, velocity factor, how START is given) and maps the bad columns of each swath
    info = base(name, description, seed, plan[0][1], swath_rows=plan[0][0], **changes)
    info["swaths"] = [{"swath_rows": rows, "staggers": list(staggers), "velocity": velocity, "start": start,
                       "fill_value": FILL_VALUE + 0x20 * index}
                      for index, (rows, staggers, velocity, start) in enumerate(plan)]
    if maps is not None:
        for swath, bad in zip(info["swaths"], maps):
            swath["bad_columns"] = bad
        info["bad_columns"] = maps[0]
    return info


def catalogue():
    random = numpy.random.default_rng(2024)
    mixed = [int(v) for v in random.integers(0, 49, size=16)]
    alternating = [0, 48] * 8
    neighbours = [24, 24, 24, 0, 48, 24, 24, 0, 48, 24, 24, 24, 24, 24, 24, 24]
    small = [int(v) for v in random.integers(0, 11, size=16)]
    mixed_small = [int(v) for v in random.integers(0, 21, size=16)]
    falling = [30 - 2 * b for b in range(16)]
    cases = [
        base("stagger_equal", "all staggers 20", 11, [20] * 16),
        base("stagger_alternating", "staggers alternate 0 and 48", 12, alternating),
        base("stagger_ramp", "staggers ramp from 0 to 45 in steps of 3", 13, [3 * b for b in range(16)]),
        base("stagger_random", "random staggers 0 to 48", 14, mixed),
        base("stagger_neighbours_48", "48 rows between beamlets 7 and 8 (the cross-die seam) and between 3 and 4, "
             "configured over RGMII", 15, neighbours, register_path="rgmii", start_ns=RGMII_START_NS),
        base("velocity_plus5", "stage 5 % fast, random staggers", 16, mixed, velocity={"points": [[0, 1.05]]}),
        base("velocity_minus5", "stage 5 % slow, random staggers", 17, mixed, velocity={"points": [[0, 0.95]]}),
        base("velocity_profile", "velocity varies within 5 %, random staggers", 18, mixed,
             velocity={"points": [[0, 1.0]], "terms": [[0.035, 230.0, 0.4], [0.012, 61.0, 1.3]]}),
        base("vibration", "1 px cross-scan vibration at 1 kHz, mixed staggers", 19, mixed,
             vibration={"amplitude_px": 1.0, "frequency_hz": 1000.0, "phase": 0.7}),
        base("flat_seams", "flat field at 800 with a 0.6 px vibration and staggers 0 and 48, "
             "so owner and non-owner see different dx", 20, alternating, scene={"kind": "flat", "level": 800},
             vibration={"amplitude_px": 0.6, "frequency_hz": 1000.0, "phase": 0.2},
             expect={"lost": [], "relocked": [], "flat_output": 200}),
        base("drop_laggard", "beamlet 5 at stagger 48 and the others at 0, 5 % fast, beamlet 5 drops at its "
             "row 20 and returns at its row 45", 21, [48 if b == 5 else 0 for b in range(16)],
             velocity={"points": [[0, 1.05]]},
             drops=[{"beamlet": 5, "start_row": 20, "end_row": 45}],
             expect={"lost": [5], "relocked": [5], "flat_output": None}),
        base("drop_non_owner", "beamlet 3 at stagger 0 beside the owner 4 at 48 drops at its row 15 and stays lost",
             22, [48 if b == 4 else 0 for b in range(16)],
             drops=[{"beamlet": 3, "start_row": 15, "end_row": None}],
             expect={"lost": [3], "relocked": [], "flat_output": None}),
        base("drop_leader", "beamlet 0 at stagger 0 runs ahead of the others at 48, drops at its row 20 and "
             "relocks 60 rows later", 23, [0 if b == 0 else 48 for b in range(16)],
             drops=[{"beamlet": 0, "start_row": 20, "end_row": 80}],
             expect={"lost": [0], "relocked": [0], "flat_output": None}),
        base("clock_stop_left", "left forwarded clock stops mid-line for 15 us", 24, mixed,
             clock_stops=[{"side": "left", "start_ns": 151234, "duration_ns": 15000}],
             expect={"lost": list(range(8)), "relocked": list(range(8)), "flat_output": None}),
        base("clock_stop_right", "right forwarded clock stops mid-line for 15 us", 28, mixed,
             clock_stops=[{"side": "right", "start_ns": 151234, "duration_ns": 15000}],
             expect={"lost": list(range(8, 16)), "relocked": list(range(8, 16)), "flat_output": None}),
        base("clock_stop_both", "both forwarded clocks stop for 60 line times at 5 % fast", 29, mixed,
             velocity={"points": [[0, 1.05]]},
             clock_stops=[{"side": side, "start_ns": 80000, "duration_ns": 160000} for side in ("left", "right")],
             expect={"lost": list(range(16)), "relocked": list(range(16)), "flat_output": None}),
        base("drop_laggard_permanent", "beamlet 5 at stagger 48 and the others at 0, 5 % fast, beamlet 5 drops "
             "at its row 30 and stays lost for the 120 rows to the end of the swath", 30,
             [48 if b == 5 else 0 for b in range(16)], swath_rows=150, velocity={"points": [[0, 1.05]]},
             drops=[{"beamlet": 5, "start_row": 30, "end_row": None}],
             expect={"lost": [5], "relocked": [], "flat_output": None}),
        base("position_drop", "position link lost for 60 us while the stage ramps from 5 % slow to 5 % fast",
             25, mixed, velocity={"points": [[0, 0.95], [140000, 0.95], [200000, 1.05]]},
             position_drops=[{"start_ns": 140000, "duration_ns": 60000}]),
        base("clock_stop_position", "position link clock stops for 20 us at nominal velocity", 32, mixed,
             clock_stops=[{"side": "position", "start_ns": 140000, "duration_ns": 20000}]),
        base("bad_crc", "one line with a bad CRC on beamlets 4 and 12", 26, mixed,
             bad_crc_lines=[{"beamlet": 4, "line": 60}, {"beamlet": 12, "line": 90}]),
        swaths("swaths_rgmii", "three swaths without a reset, each configured over RGMII while the one before "
               "runs: staggers random, then alternating 0 and 48, then falling from 30 to 0, at nominal, +5 % and "
               "-5 % velocity; beamlet 6 drops in the second swath and returns", 31,
               [(20, small, 1.0, "write"), (24, alternating, 1.05, "write"), (16, falling, 0.95, "write")],
               register_path="rgmii", start_ns=RGMII_START_NS,
               drops=[{"beamlet": 6, "swath": 1, "start_row": 4, "end_swath": 1, "end_row": 14}],
               expect={"lost": [6], "relocked": [6], "flat_output": None}),
        swaths("swaths_earliest", "three swaths without a reset, the second and third started at the earliest "
               "moment, with other staggers and velocity each; beamlet 2 drops in the second swath and is still "
               "down at the third START", 32,
               [(20, small, 1.0, "write"), (20, [b for b in range(16)], 1.05, "done"),
                (20, mixed_small, 0.95, "done")],
               drops=[{"beamlet": 2, "swath": 1, "start_row": 14, "end_swath": 2, "end_row": 6}],
               expect={"lost": [2], "relocked": [2], "flat_output": None}),
    ]
    cases += bad_column_cases(alternating, mixed)
    cases += latency_cases(small, mixed_small)
    cases += relock_cases(mixed_small)
    cases += start_latency_cases()
    return {case["name"]: case for case in cases}


def latency_cases(small, mixed_small):
    # POS_LATENCY of several line pitches, so the first lines of a swath are placed between samples that
    # arrived before its START
    rising = [2 * b for b in range(16)]
    several = swaths("swaths_grid_latency", "two swaths without a reset at POS_LATENCY +1500 (five line pitches) "
                     "with a 0.4 px cross-scan vibration; the second swath writes Y_SCALE 266, X_ORIGIN 0.9 px "
                     "lower and X_SCALE 248 with its other settings, 1.04 rows per line", 36,
                     [(24, small, 0.96, "write"), (24, mixed_small, 1.0, "write")], pos_latency=1500,
                     vibration={"amplitude_px": 0.4, "frequency_hz": 1000.0, "phase": 0.5})
    several["swaths"][1].update(y_scale=266, x_origin=X_ORIGIN - 922, x_scale=248)
    return [
        base("swath_origin_latency", "POS_LATENCY +2700 (nine line pitches), staggers 0 to 30, stage from 0.95 "
             "to 1.05 rows per line, configured over RGMII; Y_ORIGIN is written in the request that clears "
             "ERRORS and gives START", 35, rising, swath_rows=40, pos_latency=2700, origin_with_start=True,
             velocity={"points": [[0, 0.95], [300000, 1.05]]}, register_path="rgmii", start_ns=RGMII_START_NS),
        several,
        base("position_drop_origin", "position link lost for 22 us while the stage ramps from 5 % slow to 5 % "
             "fast and back 18 us before the START that writes Y_ORIGIN, POS_LATENCY +2700, so that the "
             "extrapolation and the recovery reach the first lines of the swath", 37, mixed_small,
             swath_rows=40, pos_latency=2700, origin_with_start=True, start_ns=90000,
             velocity={"points": [[0, 0.95], [50000, 0.95], [72000, 1.05]]},
             position_drops=[{"start_ns": 50000, "duration_ns": 22000}]),
    ]


def relock_cases(mixed_small):
    # Outages of the position link before a START that moves Y_ORIGIN, at 256 stage units a row (Y_SCALE 1024),
    # configured over RGMII. The START of the second and third case is timed so that frame_load falls within 8
    # cycles before and 4 after the commit of the first sample of the run that follows the second outage.
    first = {"start_ns": 95800, "duration_ns": 15000}
    common = dict(swath_rows=40, origin_with_start=True, units_per_row=256, register_path="rgmii")
    return [
        base("position_relock_second_start", "position link lost from 95.8 to 110.8 us and from 190.8 to 206.8 us, "
             "START with Y_ORIGIN about 6 us after the second outage at POS_LATENCY +2700, so that the first lines "
             "of the swath lie in the recovery of the run before and in both extrapolations", 38, mixed_small,
             pos_latency=2700, start_ns=212800,
             position_drops=[first, {"start_ns": 190800, "duration_ns": 16000}], **common),
        base("position_relock_at_start", "position link lost from 95.8 to 110.8 us and from 190.75 to 205.35 us, "
             "START with Y_ORIGIN at POS_LATENCY 0, its frame_load aimed at the commit of the first sample after "
             "the second outage", 39, mixed_small, pos_latency=0, start_ns=206150,
             position_drops=[first, {"start_ns": 190750, "duration_ns": 14600}], **common),
        base("position_relock_at_start_latency", "position_relock_at_start at POS_LATENCY +2700, so that the first "
             "lines of the swath are searched in the run before the relock", 40, mixed_small, pos_latency=2700,
             start_ns=206150, position_drops=[first, {"start_ns": 190750, "duration_ns": 14600}], **common),
    ]


def start_latency_cases():
    # POS_LATENCY +2700 with row 0 close ahead of the stage at START, so that the first lines of a history and
    # the fill paced by y_now reach rows
    quarters = [b // 4 for b in range(16)]
    ramp = {"points": [[0, 0.95], [300000, 1.05]]}
    setup = dict(swath_rows=40, pos_latency=2700, origin_with_start=True, register_path="rgmii", velocity=ramp,
                 setup_start_ns=RGMII_START_NS, start_ns=RGMII_START_NS + 60000)
    laggard = [25 if b == 5 else 2 * b for b in range(16)]
    return [
        base("swath_start_latency_window", "POS_LATENCY +2700, staggers 0 to 3 and Y_ORIGIN made active over RGMII "
             "by a START with SWATH_ROWS 0 at 50 us, stage from 0.95 to 1.05 rows per line, and a swath of 40 rows "
             "started 60 us later by a request that writes the same Y_ORIGIN and clears ERRORS, with row 0 at the "
             "position of beamlet 0's line stamped nearest three line pitches after that START, so that the first "
             "lines of every history enter rows, and no row may carry POSITION_INVALID", 41, quarters,
             origin={"line_after_start": 3},
             expect={"lost": [], "relocked": [], "flat_output": None, "position_valid": True}, **setup),
        base("drop_relock_latency", "POS_LATENCY +2700, staggers 2b with beamlet 5 at 25, stage from 0.95 to 1.05 "
             "rows per line, START at 50 us with row 0 at the position of beamlet 0's line stamped nearest ten line "
             "pitches after it, and beamlet 5 dropped for 32 us (12 line times) from the time at which the stage "
             "lets every lane send 12 rows, after which it relocks", 42, laggard, swath_rows=60, pos_latency=2700,
             start_ns=RGMII_START_NS, velocity=ramp, origin={"line_after_start": 10},
             drops=[{"beamlet": 5, "sent_rows": 12, "duration_ns": 32000}],
             expect={"lost": [5], "relocked": [5], "flat_output": None}),
        base("swath_start_latency_fill", "the settings and STARTs of swath_start_latency_window with Y_ORIGIN at the "
             "raw Y of the newest sample at the swath's START, so that the lines of row 0 arrive about 9 to 11 line "
             "pitches after START and every row from 0 on must be computed", 43, quarters,
             origin={"sample_at_start": True}, **setup),
        start_relock_case(),
    ]


def start_relock_case():
    # The position link relocks before START and again while START holds the lines, so that the first lines of
    # the swath, which lie in the run before the first relock, wait through the second.
    start_ns = RGMII_START_NS + 56000
    load_ns = start_ns + HOST_DELAY_NS
    return base("swath_start_relock_hold", "POS_LATENCY +2700, staggers 0 to 2, content that changes across the scan "
                "only, stage at 1.0 rows per line; one RGMII request writes the settings with SWATH_ROWS 0 and gives "
                "START, and the swath of 40 rows is started about 62 us later, with row 0 at beamlet 0's first line "
                "after that START. Six samples with a bad CRC end the position run 17.8 us before the START's "
                "frame_load and the link relocks, and eight more from 6.7 us after it lose the link again during the "
                "hold at START, so that the first lines of the swath lie in the run before the first relock and wait "
                "through the second", 44, [2 * b // 15 for b in range(16)], swath_rows=40,
                pos_latency=2700, register_path="rgmii", scene={"kind": "columns", "row": 50.0},
                setup_start_ns=10000, start_ns=start_ns, origin={"line_after_start": 0.5},
                generated="written by tests/gen_cases.py",
                position_drops=[{"start_ns": load_ns - 17700, "duration_ns": 600},
                                {"start_ns": load_ns + 6700, "duration_ns": 800}])


def bad_column_cases(alternating, mixed):
    random = numpy.random.default_rng(2025)
    inner = [40, 60, 61, 80, 81, 82, 83]
    seams = [0, 1, 2, 125, 126, 127]
    fixed = {str(b): sorted(inner + (seams if b % 4 in (0, 1) else [])) for b in range(16)}
    staggers = [[int(v) for v in random.integers(0, 49, size=16)] for _ in range(2)]
    maps = [random_map(random) for _ in range(2)]
    several = swaths("bad_columns_swaths", "two swaths of 40 rows without a reset, the second started at the "
                     "earliest moment, each with eight random bad columns per beamlet and at least one in each "
                     "seam zone, the second map written during the first swath, and a PIXEL_SLOPE and a map write "
                     "requested right after the second START, which belong to no compared swath", 34,
                     [(40, staggers[0], 1.0, "write"), (40, staggers[1], 1.0, "done")], maps=maps,
                     vibration={"amplitude_px": 0.6, "frequency_hz": 1000.0, "phase": 0.9})
    late_word = int(random.integers(1, 2**32))
    several["swaths"][1]["after_start"] = [[regs.PIXEL_SLOPE, 300], [regs.BAD_COLUMNS + 12, late_word]]
    final = dict(map_words(maps[1]))
    final[regs.BAD_COLUMNS + 12] = late_word
    several["bench"] = [f"expect {address:03x} {final.get(address, 0):08x} ffffffff"
                        for address in range(regs.BAD_COLUMNS, regs.BAD_COLUMNS + 64)]
    return [
        base("bad_columns", "staggers 0 and 48 alternating with dx8 +320, bad columns 0 to 2 and 125 to 127 on "
             "beamlets 0, 1, 4, 5, 8, 9, 12 and 13 and columns 40, 60, 61 and 80 to 83 on every beamlet, beamlet 5 "
             "dropped from its row 20 to its row 60 so that the filled owner of seam 4 repeats the bad pixel "
             "4:127", 33, alternating, x_offset_px=1.25, bad_columns=fixed,
             drops=[{"beamlet": 5, "start_row": 20, "end_row": 60}],
             expect={"lost": [5], "relocked": [5], "flat_output": None}),
        several,
        base("position_drop_slew_limit", "position_drop with SLEW_RATE written as 0x00100000, above SLEW_LIMIT, "
             "so that the recovery runs at SLEW_LIMIT", 25, mixed,
             velocity={"points": [[0, 0.95], [140000, 0.95], [200000, 1.05]]},
             position_drops=[{"start_ns": 140000, "duration_ns": 60000}], slew_rate=0x00100000),
    ]


def long_case():
    random = numpy.random.default_rng(99)
    staggers = [int(v) for v in random.integers(0, 49, size=16)]
    info = base("long_plus5", "1,000 lines per beamlet at 5 % fast", 27, staggers,
                velocity={"points": [[0, 1.05]]},
                vibration={"amplitude_px": 0.5, "frequency_hz": 1000.0, "phase": 0.0})
    info["swath_rows"] = int(1000 * 1.05 - 26 - max(staggers) + min(staggers))
    return info


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases"))
    parser.add_argument("--long", action="store_true", help="write only the long case")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args(argv)
    if args.long:
        chosen = {"long_plus5": long_case()}
    else:
        chosen = catalogue()
        if args.names:
            unknown = set(args.names) - set(chosen)
            if unknown:
                parser.error(f"unknown cases {sorted(unknown)}")
            chosen = {name: chosen[name] for name in args.names}
    for name, info in chosen.items():
        build(info, os.path.join(args.out, name))
        print(f"wrote {os.path.join(args.out, name)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
