from dataclasses import dataclass

import numpy

from .crc import crc16_words10

SYNC = 0x305
IDLE = 0x0FA
LINE_WORDS = 132
PIXELS = 128
CONFIRM_LINES = 3


@dataclass(frozen=True)
class RxLine:
    slot: int
    number: int
    crc_ok: int
    first: int


def line_good(words, slot):
    line = words[slot:slot + LINE_WORDS]
    if line[130] >> 8 or line[131] >> 8:
        return False
    received = ((int(line[130]) & 0xFF) << 8) | (int(line[131]) & 0xFF)
    return crc16_words10(int(w) for w in line[1:130]) == received


def line_crc(words):
    crc = crc16_words10(int(w) for w in words)
    return [crc >> 8, crc & 0xFF]


class LinkReceiver:
    # word-level receiver of one beamlet, at the transmitted word alignment

    def __init__(self, words):
        self.words = numpy.asarray(words)
        self.length = len(self.words)
        # the hunt takes SYNC only after IDLE, and so does a locked receiver after the gap of each line
        found = numpy.flatnonzero(self.words == SYNC)
        self.syncs = found[(found > 0) & (self.words[found - 1] == IDLE)]
        self._good = {}

    def good(self, slot):
        if slot not in self._good:
            self._good[slot] = line_good(self.words, slot)
        return self._good[slot]

    def run(self, blocked):
        # lines written to the line FIFO, and the lock and loss slots
        blocked = numpy.asarray(blocked, dtype=bool)
        next_blocked = numpy.full(self.length + 1, self.length, dtype=numpy.int64)
        positions = numpy.flatnonzero(blocked)
        if positions.size:
            index = numpy.searchsorted(positions, numpy.arange(self.length + 1))
            found = index < positions.size
            next_blocked[found] = positions[index[found]]
        free = numpy.flatnonzero(~blocked)

        def block_end(slot):
            index = numpy.searchsorted(free, slot)
            return int(free[index]) if index < free.size else self.length

        lines, events = [], []
        words = self.words
        state, slot, confirmed, bad_run, first = "hunt", block_end(0), 0, 0, False

        while slot < self.length:
            if state == "hunt":
                index = numpy.searchsorted(self.syncs, slot)
                if index >= self.syncs.size:
                    break
                start = int(self.syncs[index])
                if start + LINE_WORDS > self.length:
                    break
                if next_blocked[slot] < start + LINE_WORDS:
                    slot = block_end(int(next_blocked[slot]))
                    continue
                if self.good(start):
                    state, confirmed = "confirm", 1
                slot = start + LINE_WORDS
                continue

            # gap of one or two idle words before the next sync
            end = slot - 1
            if end + 4 > self.length:
                break
            if next_blocked[end + 1] <= end + 3:
                if state == "locked":
                    events.append((int(next_blocked[end + 1]), "reset"))
                state, slot = "hunt", block_end(int(next_blocked[end + 1]))
                continue
            violation = None
            if words[end + 1] != IDLE:
                violation = end + 1
            elif words[end + 2] == SYNC:
                start = end + 2
            elif words[end + 2] == IDLE and words[end + 3] == SYNC:
                start = end + 3
            else:
                violation = end + 2 if words[end + 2] != IDLE else end + 3
            if violation is not None:
                if state == "locked":
                    events.append((violation, "lost"))
                state, slot = "hunt", violation
                continue
            if start + LINE_WORDS > self.length:
                break
            if next_blocked[start] < start + LINE_WORDS:
                if state == "locked":
                    events.append((int(next_blocked[start]), "reset"))
                state, slot = "hunt", block_end(int(next_blocked[start]))
                continue

            good = self.good(start)
            slot = start + LINE_WORDS
            if state == "confirm":
                if not good:
                    state = "hunt"
                    continue
                confirmed += 1
                if confirmed == CONFIRM_LINES:
                    state, bad_run, first = "locked", 0, True
                    events.append((start + LINE_WORDS - 1, "lock"))
                continue

            lines.append(RxLine(start, int(words[start + 1]), int(good), int(first)))
            first = False
            bad_run = 0 if good else bad_run + 1
            if bad_run == 2:
                events.append((start + LINE_WORDS - 1, "lost"))
                state = "hunt"
        return lines, events
