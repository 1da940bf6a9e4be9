import os
import random
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from la_model import pos_rx  # noqa: E402
from la_model.link_rx import IDLE, SYNC, LinkReceiver, line_crc  # noqa: E402


def stream(count, generator, bad=(), gaps=None, first_number=1000):
    words, starts = [IDLE] * 37, []
    for index in range(count):
        pixels = [generator.randrange(1023) for _ in range(128)]
        body = [(first_number + index) % 1024] + [p + (p >= SYNC) for p in pixels]
        checked = line_crc(body)
        if index in bad:
            body[50] ^= 2
        starts.append(len(words))
        words += [SYNC] + body + checked
        words += [IDLE] * (gaps[index] if gaps else generator.choice((1, 2)))
    return numpy.array(words), starts


def receive(words, blocked=None):
    if blocked is None:
        blocked = numpy.zeros(len(words), dtype=bool)
    return LinkReceiver(words).run(blocked)


def test_lock_after_three_good_lines():
    words, starts = stream(8, random.Random(1))
    lines, events = receive(words)
    assert [line.slot for line in lines] == starts[3:]
    assert [line.first for line in lines] == [1, 0, 0, 0, 0]
    assert [line.number for line in lines] == [1003, 1004, 1005, 1006, 1007]
    assert events[0] == (starts[2] + 131, "lock")


def test_one_bad_line_is_kept_and_two_lose_the_link():
    words, starts = stream(12, random.Random(2), bad=(5, 8, 9))
    lines, events = receive(words)
    assert [(line.slot, line.crc_ok) for line in lines][:6] == [
        (starts[3], 1), (starts[4], 1), (starts[5], 0), (starts[6], 1), (starts[7], 1), (starts[8], 0)]
    assert lines[6].slot == starts[9] and lines[6].crc_ok == 0
    assert (starts[9] + 131, "lost") in events
    assert all(line.slot < starts[10] for line in lines)


def test_gap_of_three_idle_words_loses_the_link():
    gaps = [1, 2, 1, 2, 1, 3, 1, 1, 1, 1]
    words, starts = stream(10, random.Random(3), gaps=gaps)
    lines, events = receive(words)
    assert (starts[5] + 131 + 3, "lost") in events
    # relock needs three good lines again
    assert [line.slot for line in lines] == starts[3:6] + starts[9:]
    assert lines[3].first == 1


def test_sync_in_a_failed_candidate_delays_the_lock():
    words, starts = stream(8, random.Random(4))
    # a SYNC ten words ahead of line 0 makes a candidate that hides line 0's SYNC
    words[starts[0] - 10] = SYNC
    lines, _ = receive(words)
    assert lines[0].slot == starts[4]


def test_reset_window_restarts_the_hunt():
    words, starts = stream(14, random.Random(5))
    blocked = numpy.zeros(len(words), dtype=bool)
    blocked[starts[6] + 20:starts[7] + 10] = True
    lines, events = receive(words, blocked)
    assert [line.slot for line in lines] == starts[3:6] + starts[11:]
    assert any(kind == "reset" for _, kind in events)


def test_reset_during_the_hunt():
    words, starts = stream(10, random.Random(7))
    blocked = numpy.zeros(len(words), dtype=bool)
    # the first candidate is cut, so the hunt starts again after the reset
    blocked[starts[0] + 50:starts[0] + 60] = True
    lines, _ = receive(words, blocked)
    assert lines[0].slot == starts[4]


def test_position_runs():
    samples = [pos_rx.Sample(i, i % 16, i, 0) for i in range(60)]
    for i in (20, 30, 31, 32, 33):
        samples[i] = None
    blocked = [False] * 60
    runs = pos_rx.runs(samples, blocked, hunt_delay=0)
    # one miss keeps the lock, four in a row lose it at slot 33
    assert runs[0][0] == 1 and runs[0][1] == 29
    assert runs[1][0] == 35


def test_hunt_takes_sync_only_after_idle():
    # a good line right behind noise is not a candidate, so the lock takes the next three lines
    words, starts = stream(9, random.Random(5))
    words[starts[0] - 1] = 0x155
    lines, events = receive(words)
    assert events[0] == (starts[3] + 131, "lock")
    assert [line.slot for line in lines] == starts[4:]
