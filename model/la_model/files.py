import json
import os
import re
from dataclasses import dataclass, field

import numpy

BEAM_WORDS = 16
SLOT_NS = 20
SAMPLE_NS = 100


class FormatError(Exception):
    pass


def _read_lines(path):
    if not os.path.isfile(path):
        raise FormatError(f"{path}: missing")
    with open(path) as handle:
        return handle.read().splitlines()


def _parse(path, pattern, convert, comments=False):
    regex = re.compile(pattern)
    rows = []
    for number, text in enumerate(_read_lines(path), 1):
        stripped = text.strip()
        if not stripped or (comments and stripped.startswith("#")):
            continue
        match = regex.fullmatch(stripped)
        if not match:
            raise FormatError(f"{path}:{number}: cannot parse '{text[:80]}'")
        rows.append(convert(match))
    return rows


@dataclass
class Case:
    path: str
    info: dict
    writes: list
    beam: numpy.ndarray
    pos: list
    events: list = field(default_factory=list)

    @property
    def name(self):
        return self.info.get("name", os.path.basename(self.path))


def read_regs(path):
    return _parse(path, r"(\d+)\s+([0-9a-fA-F]{1,3})\s+([0-9a-fA-F]{1,8})",
                  lambda m: (int(m[1]), int(m[2], 16), int(m[3], 16)), comments=True)


def read_beam(path):
    if not os.path.isfile(path):
        raise FormatError(f"{path}: missing")
    raw = numpy.fromfile(path, dtype=numpy.uint8)
    width = BEAM_WORDS * 4
    if raw.size == 0 or raw.size % width:
        raise FormatError(f"{path}: size {raw.size} is not a whole number of {width}-byte slot lines")
    table = raw.reshape(-1, width)
    separators = table[:, 3::4]
    if not (numpy.all(separators[:, :-1] == ord(" ")) and numpy.all(separators[:, -1] == ord("\n"))):
        bad = int(numpy.argmax(~(numpy.all(separators[:, :-1] == ord(" "), axis=1) & (separators[:, -1] == ord("\n")))))
        raise FormatError(f"{path}:{bad + 1}: expected 16 three-digit hex words separated by spaces")
    digits = numpy.stack([table[:, k::4] for k in range(3)], axis=2).astype(numpy.int32)
    value = numpy.full(digits.shape, -1, dtype=numpy.int32)
    for low, high, base in ((48, 57, 0), (97, 102, 10), (65, 70, 10)):
        first = 48 if base == 0 else low
        mask = (digits >= low) & (digits <= high)
        value[mask] = digits[mask] - first + base
    if numpy.any(value < 0):
        bad = int(numpy.argmax(numpy.any(value < 0, axis=(1, 2))))
        raise FormatError(f"{path}:{bad + 1}: bad hex digit")
    words = (value[:, :, 0] << 8) | (value[:, :, 1] << 4) | value[:, :, 2]
    if numpy.any(words > 0x3FF):
        bad = int(numpy.argmax(numpy.any(words > 0x3FF, axis=1)))
        raise FormatError(f"{path}:{bad + 1}: word above 0x3ff")
    return words.astype(numpy.int32)


def read_pos(path):
    return _parse(path, r"[0-9a-fA-F]{20}", lambda m: int(m[0], 16))


EVENT_KINDS = {
    "clock_stop": r"(left|right|rgmii|position)\s+(\d+)",
    "soft_reset": r"([0-9a-fA-F]{1,2})\s+(\d+)",
    "start_at_done": r"(\d+)",
    "write_after_start": r"(\d+)\s+([0-9a-fA-F]{1,3})\s+([0-9a-fA-F]{1,8})",
}


def read_events(path):
    events = []
    for number, text in enumerate(_read_lines(path), 1):
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            continue
        parts = stripped.split(None, 2)
        if len(parts) < 3 or not parts[0].isdigit() or parts[1] not in EVENT_KINDS:
            raise FormatError(f"{path}:{number}: cannot parse '{text[:80]}'")
        match = re.fullmatch(EVENT_KINDS[parts[1]], parts[2])
        if not match:
            raise FormatError(f"{path}:{number}: bad arguments for {parts[1]}")
        if parts[1] == "clock_stop":
            args = (match[1], int(match[2]))
        elif parts[1] == "start_at_done":
            args = (int(match[1]),)
        elif parts[1] == "write_after_start":
            args = (int(match[1]), int(match[2], 16), int(match[3], 16))
        else:
            args = (int(match[1], 16), int(match[2]))
        events.append((int(parts[0]), parts[1], args))
    return events


def read_case(path):
    info_path = os.path.join(path, "case.json")
    if not os.path.isfile(info_path):
        raise FormatError(f"{info_path}: missing")
    with open(info_path) as handle:
        try:
            info = json.load(handle)
        except json.JSONDecodeError as error:
            raise FormatError(f"{info_path}: {error}")
    return Case(
        path=path,
        info=info,
        writes=read_regs(os.path.join(path, "regs.txt")),
        beam=read_beam(os.path.join(path, "beam.txt")),
        pos=read_pos(os.path.join(path, "pos.txt")),
        events=read_events(os.path.join(path, "events.txt")),
    )


def write_case(path, info, writes, beam, pos, events):
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "case.json"), "w") as handle:
        json.dump(info, handle, indent=1)
        handle.write("\n")
    note = f"# {info['generated']}\n" if "generated" in info else ""
    with open(os.path.join(path, "regs.txt"), "w") as handle:
        handle.write(note)
        for time_ns, address, data in writes:
            handle.write(f"{time_ns} {address:03x} {data & 0xFFFFFFFF:08x}\n")
    digits = numpy.array([ord(c) for c in "0123456789abcdef"], dtype=numpy.uint8)
    beam = numpy.asarray(beam, dtype=numpy.int32)
    table = numpy.empty((beam.shape[0], BEAM_WORDS * 4), dtype=numpy.uint8)
    table[:, 0::4] = digits[(beam >> 8) & 15]
    table[:, 1::4] = digits[(beam >> 4) & 15]
    table[:, 2::4] = digits[beam & 15]
    table[:, 3::4] = ord(" ")
    table[:, -1] = ord("\n")
    table.tofile(os.path.join(path, "beam.txt"))
    with open(os.path.join(path, "pos.txt"), "w") as handle:
        handle.write("".join(f"{value:020x}\n" for value in pos))
    with open(os.path.join(path, "events.txt"), "w") as handle:
        handle.write(note)
        for time_ns, kind, args in events:
            if kind == "clock_stop":
                handle.write(f"{time_ns} clock_stop {args[0]} {args[1]}\n")
            elif kind == "start_at_done":
                handle.write(f"{time_ns} start_at_done {args[0]}\n")
            elif kind == "write_after_start":
                handle.write(f"{time_ns} write_after_start {args[0]} {args[1]:03x} {args[2] & 0xFFFFFFFF:08x}\n")
            else:
                handle.write(f"{time_ns} soft_reset {args[0]:02x} {args[1]}\n")


@dataclass
class Run:
    path: str
    lines: list
    samples: list
    locked: list
    rows: list
    packets: list
    line_times: list
    completion: dict = field(default_factory=dict)
    registers: dict = None
    starts: list = None
    placements: list = None
    writes: list = None
    ticks: list = None


def completion_table(entries, path, start_ps=None):
    completion = {}
    for row, time_ps in entries:
        if row in completion:
            after = "" if start_ps is None else f" after the START at {start_ps / 1e6:.3f} us"
            raise FormatError(f"{path}: row {row} completed twice{after}")
        completion[row] = time_ps
    return completion


def read_completion(path, swaths=1):
    # every START restarts the rows, so a run of several swaths keeps the entries in order
    rows = _parse(path, r"(\d+)\s+(\d+)", lambda m: (int(m[1]), int(m[2])))
    return rows if swaths > 1 else completion_table(rows, path)


def read_starts(path):
    # time in ps and tbase of every START the core took
    return _parse(path, r"(\d+)\s+(\d+)", lambda m: (int(m[1]), int(m[2])))


def read_placements(path):
    # beamlet, low half of the line stamp, placed y (40 bits), POSITION_INVALID and time of every position answer
    return _parse(path, r"(\d+)\s+([0-9a-fA-F]{4})\s+([0-9a-fA-F]{10})\s+([01])\s+(\d+)",
                  lambda m: (int(m[1]), int(m[2], 16), int(m[3], 16), int(m[4]), int(m[5])))


def read_ticks(path):
    # time in ps and y_now (40 bits) of every line-pitch tick
    return _parse(path, r"(\d+)\s+([0-9a-fA-F]{10})", lambda m: (int(m[1]), int(m[2], 16)))


def read_writes(path):
    # time in ps, address and data of every register write that the bank took, in the order taken
    return _parse(path, r"(\d+)\s+([0-9a-fA-F]{3})\s+([0-9a-fA-F]{8})",
                  lambda m: (int(m[1]), int(m[2], 16), int(m[3], 16)))


def read_run(path, line_times=None, swaths=1):
    # a run after a proc reset keeps its records in epochN and the line times in the run folder
    line_times = line_times or os.path.join(path, "line_times.txt")
    return Run(
        path=path,
        lines=_parse(os.path.join(path, "lines.txt"),
                     r"(\d+)\s+([0-9a-fA-F]{8})\s+(\d+)\s+([01])\s+([01])\s+(\d+)",
                     lambda m: (int(m[1]), int(m[2], 16), int(m[3]), int(m[4]), int(m[5]), int(m[6]))),
        samples=_parse(os.path.join(path, "samples.txt"),
                       r"([0-9a-fA-F]{8})\s+([0-9a-fA-F])\s+([0-9a-fA-F]{7})\s+([0-9a-fA-F]{6})",
                       lambda m: (int(m[1], 16), int(m[2], 16), int(m[3], 16), int(m[4], 16))),
        locked=_parse(os.path.join(path, "pos_locked.txt"), r"[0-9a-fA-F]{8}", lambda m: int(m[0], 16)),
        rows=_parse(os.path.join(path, "rows.txt"), r"(\d+)\s+(\d+)\s+([01])\s+(\d+)",
                    lambda m: (int(m[1]), int(m[2]), int(m[3]), int(m[4]))),
        packets=_parse(os.path.join(path, "packets.txt"), r"(\d+)\s+(\d+)\s+([0-9a-fA-F]{272})",
                       lambda m: (int(m[1]), int(m[2]), bytes.fromhex(m[3]))),
        line_times=_parse(line_times, r"(\d+)\s+(\d+)\s+(\d+)", lambda m: (int(m[1]), int(m[2]), int(m[3]))),
        completion=read_completion(os.path.join(path, "completion.txt"), swaths),
        writes=read_writes(os.path.join(path, "writes.txt")),
    )


def write_run(path, run):
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "lines.txt"), "w") as handle:
        handle.write("".join(f"{b} {s & 0xFFFFFFFF:08x} {n} {c} {f} {t}\n" for b, s, n, c, f, t in run.lines))
    with open(os.path.join(path, "samples.txt"), "w") as handle:
        handle.write("".join(f"{s & 0xFFFFFFFF:08x} {c:x} {y & 0xFFFFFFF:07x} {x & 0xFFFFFF:06x}\n"
                             for s, c, y, x in run.samples))
    with open(os.path.join(path, "pos_locked.txt"), "w") as handle:
        handle.write("".join(f"{s & 0xFFFFFFFF:08x}\n" for s in run.locked))
    with open(os.path.join(path, "rows.txt"), "w") as handle:
        handle.write("".join(f"{b} {r} {f} {t}\n" for b, r, f, t in run.rows))
    with open(os.path.join(path, "packets.txt"), "w") as handle:
        handle.write("".join(f"{lane} {end} {data.hex()}\n" for lane, end, data in run.packets))
    with open(os.path.join(path, "line_times.txt"), "w") as handle:
        handle.write("".join(f"{b} {n} {end}\n" for b, n, end in run.line_times))
    completion = run.completion
    if isinstance(completion, dict):
        completion = [(row, completion[row]) for row in sorted(completion)]
    with open(os.path.join(path, "completion.txt"), "w") as handle:
        handle.write("".join(f"{row} {time_ps}\n" for row, time_ps in completion))
    if run.starts is not None:
        with open(os.path.join(path, "starts.txt"), "w") as handle:
            handle.write("".join(f"{time_ps} {tbase}\n" for time_ps, tbase in run.starts))
    if run.placements is not None:
        with open(os.path.join(path, "placements.txt"), "w") as handle:
            handle.write("".join(f"{b} {low & 0xFFFF:04x} {y & 0xFFFFFFFFFF:010x} {invalid} {t}\n"
                                 for b, low, y, invalid, t in run.placements))
    if run.ticks is not None:
        with open(os.path.join(path, "ticks.txt"), "w") as handle:
            handle.write("".join(f"{time_ps} {y & 0xFFFFFFFFFF:010x}\n" for time_ps, y in run.ticks))
    if run.writes is not None:
        with open(os.path.join(path, "writes.txt"), "w") as handle:
            handle.write("".join(f"{t} {address:03x} {data & 0xFFFFFFFF:08x}\n" for t, address, data in run.writes))
    if run.registers is not None:
        with open(os.path.join(path, "registers.txt"), "w") as handle:
            handle.write("".join(f"{address:03x} {value & 0xFFFFFFFF:08x} {status}\n"
                                 for address, (value, status) in sorted(run.registers.items())))
