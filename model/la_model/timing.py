from .files import SAMPLE_NS, SLOT_NS

RX_RELEASE_MAX_NS = 5000
POS_RELEASE_MAX_NS = 1000
POWER_ON_RELEASE_MAX_NS = 26000
CLOCK_RUN_NS = 10000
SIDES = {"left": 0, "right": 1}
PROC_BIT = 6


def after_proc_reset(case):
    # keep only what follows the last proc reset: the registers start from their reset values and a new
    # START begins a new swath, whose records the testbench writes into epochN. Returns N and the reset end.
    resets = [(time_ns, args[1]) for time_ns, kind, args in case.events
              if kind == "soft_reset" and args[0] >> PROC_BIT & 1]
    if not resets:
        return 0, 0
    last = resets[-1][0]
    case.writes = [write for write in case.writes if write[0] > last]
    case.events = [event for event in case.events if not (event[1] == "soft_reset" and event[2][0] >> PROC_BIT & 1)]
    return len(resets), last + resets[-1][1]


def blocked_windows(case):
    # slot windows in which each receiver may be held in reset, as (first, last_min, last_max)
    # the power-on reset releases every receive domain some microseconds after time zero
    rx = {0: [(0, 0, POWER_ON_RELEASE_MAX_NS // SLOT_NS)], 1: [(0, 0, POWER_ON_RELEASE_MAX_NS // SLOT_NS)]}
    pos = [(0, 0, POWER_ON_RELEASE_MAX_NS // SAMPLE_NS)]
    for time_ns, kind, args in case.events:
        if kind == "clock_stop" and args[0] in SIDES:
            # the clock monitor holds the side in reset until its clock has run again for CLOCK_RUN_NS
            side, duration = SIDES[args[0]], args[1]
            rx[side].append((time_ns // SLOT_NS, (time_ns + duration + CLOCK_RUN_NS) // SLOT_NS,
                             (time_ns + duration + CLOCK_RUN_NS + RX_RELEASE_MAX_NS) // SLOT_NS))
        elif kind == "clock_stop" and args[0] == "position":
            # likewise the position link, whose pos_clk reset releases within POS_RELEASE_MAX_NS of the monitor
            duration = args[1]
            pos.append((time_ns // SAMPLE_NS, (time_ns + duration + CLOCK_RUN_NS) // SAMPLE_NS,
                        (time_ns + duration + CLOCK_RUN_NS + POS_RELEASE_MAX_NS) // SAMPLE_NS))
        elif kind == "soft_reset":
            mask, duration = args
            for side in (0, 1):
                if mask >> side & 1:
                    rx[side].append((time_ns // SLOT_NS, (time_ns + duration) // SLOT_NS,
                                     (time_ns + duration + RX_RELEASE_MAX_NS) // SLOT_NS))
            if mask >> 2 & 1:
                pos.append((time_ns // SAMPLE_NS, (time_ns + duration) // SAMPLE_NS,
                            (time_ns + duration + POS_RELEASE_MAX_NS) // SAMPLE_NS))
    return rx, pos


def sent_lines(words, stopped=None):
    # slots of every SYNC word sent with the 131 words after it
    import numpy
    from .link_rx import LINE_WORDS, SYNC
    words = numpy.asarray(words)
    result = []
    for slot in numpy.flatnonzero(words == SYNC):
        slot = int(slot)
        if slot + LINE_WORDS > len(words):
            break
        if stopped is not None and stopped[slot:slot + LINE_WORDS].any():
            continue
        result.append(slot)
    return result
