import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from la_model import datapath as dp  # noqa: E402
from la_model.emulate import write_emulated  # noqa: E402
from la_model.arith import wrap_signed  # noqa: E402
from la_model.files import read_case, read_run, read_ticks  # noqa: E402
from la_model.model import Model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
COMPARE = os.path.join(ROOT, "scripts", "compare_run.py")
MODEL_CASES = sorted(name for name in os.listdir(CASES)
                     if os.path.isfile(os.path.join(CASES, name, "beam.txt")))


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    made = {}

    def get(name):
        if name not in made:
            path = str(tmp_path_factory.mktemp(name))
            case = read_case(os.path.join(CASES, name))
            write_emulated(case, path)
            made[name] = (case, path)
        return made[name]
    return get


def compare(case_name, run_path):
    process = subprocess.run([sys.executable, COMPARE, os.path.join(CASES, case_name), run_path, "--show", "400"],
                             capture_output=True, text=True)
    return process.returncode, process.stdout


def closing(output):
    words = output.strip().splitlines()[-1].split()
    assert words[1:2] == ["passed,"] and words[3:4] == ["failed"], output[-400:]
    return int(words[0]), int(words[2])


def test_all_cases_present():
    assert len(MODEL_CASES) >= 25


@pytest.mark.parametrize("name", MODEL_CASES)
def test_ideal_run_passes(runs, name):
    _, path = runs(name)
    code, output = compare(name, path)
    passed, failed = closing(output)
    rows = int(output.split(f"case {name}: ")[1].split()[0])
    assert code == 0 and failed == 0 and passed >= 16 * rows, output[-2000:]


def case_copy(tmp_path, name, edit):
    target = str(tmp_path / name)
    shutil.copytree(os.path.join(CASES, name), target)
    path = os.path.join(target, "case.json")
    with open(path) as handle:
        info = json.load(handle)
    edit(info)
    with open(path, "w") as handle:
        json.dump(info, handle)
    return target


def test_late_rows_beyond_the_allowance_fail(runs, tmp_path):
    # the laggard's rows are late by design and counted, and every packet is still compared
    _, path = runs("drop_laggard")
    code, output = compare("drop_laggard", path)
    assert code == 0 and "rows over 20 us (the case allows 36)" in output, output[-1500:]
    strict = case_copy(tmp_path, "drop_laggard", lambda info: info.pop("latency_allowance"))
    process = subprocess.run([sys.executable, COMPARE, strict, path], capture_output=True, text=True)
    failures = [line for line in process.stdout.splitlines() if line.startswith("FAIL")]
    assert process.returncode == 1 and len(failures) == 1, process.stdout[-1500:]
    assert "rows leave more than 20 us after their last contributing line, the case allows 0" in failures[0]


def test_permanent_laggard_within_its_figures(runs):
    case, path = runs("drop_laggard_permanent")
    code, output = compare("drop_laggard_permanent", path)
    assert code == 0, output[-1500:]
    assert case.info["latency_allowance"] == {"late_rows": 121, "queue_rows": 2}


def test_queue_deeper_than_allowed_fails(runs, tmp_path):
    _, path = runs("stagger_random")
    target = str(tmp_path / "queued")
    shutil.copytree(path, target)
    completion = os.path.join(target, "completion.txt")
    entries = [text.split() for text in open(completion).read().splitlines()]
    # rows 40 to 44 complete together with row 40, so four of them wait behind it on every lane
    for index in range(41, 45):
        entries[index][1] = entries[40][1]
    with open(completion, "w") as handle:
        handle.write("".join(f"{row} {time}\n" for row, time in entries))
    code, output = compare("stagger_random", target)
    assert code == 1 and "complete rows not yet started" in output and "the case allows 2" in output, output[-800:]


@pytest.mark.parametrize("name, message", [
    ("completion.txt", "completion.txt: missing"),
    ("registers.txt", "registers.txt: missing (the register readback at the end of the run)"),
])
def test_missing_end_records_fail(runs, tmp_path, name, message):
    _, path = runs("stagger_random")
    target = str(tmp_path / "bad")
    shutil.copytree(path, target)
    os.remove(os.path.join(target, name))
    code, output = compare("stagger_random", target)
    assert code != 0 and message in output, output[-800:]


@pytest.mark.parametrize("address, value, message", [
    (0x093, 0x5, "LINE_COUNT_3 (093) reads 00000005, model expects"),
    (0x0B7, 0x0, "LOSS_COUNT_7 (0b7) reads 00000000, model expects 00000001"),
    (0x08C, 0x601, "LINK_STATUS_12 (08c) reads 00000601, model expects 00000002 under mask fffff0ff"),
    (0x0C1, 0x9, "POS_ERRORS (0c1) reads 00000009, model expects 00000004"),
    (0x0D1, 0x63, "ROWS_SENT_R (0d1) reads 00000063, model expects 00000064"),
    (0x003, 0x2, "ERRORS (003) reads 00000002, model expects 00000000 under mask fffffff7"),
])
def test_wrong_register_readback_fails(runs, tmp_path, address, value, message):
    _, path = runs("stagger_random")
    target = str(tmp_path / "bad")
    shutil.copytree(path, target)
    registers = os.path.join(target, "registers.txt")
    lines = [text for text in open(registers).read().splitlines() if int(text.split()[0], 16) != address]
    lines.append(f"{address:03x} {value:08x} 0")
    with open(registers, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    code, output = compare("stagger_random", target)
    assert code == 1 and message in output, output[-800:]


def test_timed_out_readback_fails(runs, tmp_path):
    _, path = runs("stagger_random")
    target = str(tmp_path / "bad")
    shutil.copytree(path, target)
    registers = os.path.join(target, "registers.txt")
    text = open(registers).read().replace("\n090 ", "\n0ff ", 1)
    lines = [line if not line.startswith("0c0 ") else line[:-1] + "2" for line in text.splitlines()]
    with open(registers, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    code, output = compare("stagger_random", target)
    assert code == 1 and "LINE_COUNT_0 (090) was not read" in output and "POS_SAMPLES (0c0) read with status 2" \
        in output, output[-800:]


def test_proc_reset_needs_the_records_after_it(runs, tmp_path):
    _, path = runs("reset_proc")
    target = str(tmp_path / "bad")
    shutil.copytree(path, target)
    shutil.rmtree(os.path.join(target, "epoch1"))
    code, output = compare("reset_proc", target)
    assert code == 2 and "epoch1/writes.txt: missing" in output


def test_history_restarts_at_the_second_start(runs, tmp_path):
    _, path = runs("reset_proc")
    target = str(tmp_path / "bad")
    shutil.copytree(path, target)
    lines_path = os.path.join(target, "epoch1", "lines.txt")
    lines = open(lines_path).read().splitlines()
    index = next(i for i, text in enumerate(lines) if text.split()[0] == "3" and text.split()[4] == "1")
    fields = lines[index].split()
    lines[index] = " ".join(fields[:4] + ["0"] + fields[5:])
    with open(lines_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    code, output = compare("reset_proc", target)
    assert code == 1 and "beamlet 3" in output and "is marked first, although the link was up at START" in output, \
        output[-800:]


def corrupted_copy(source, target, edit):
    shutil.copytree(source, target)
    path = os.path.join(target, "packets.txt")
    lines = open(path).read().splitlines()
    lines = edit(lines)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))


def flip(lines, index, byte, mask):
    lane, end, data = lines[index].split()
    raw = bytearray(bytes.fromhex(data))
    raw[byte] ^= mask
    lines[index] = f"{lane} {end} {raw.hex()}"
    return lines


@pytest.mark.parametrize("edit, expect", [
    (lambda lines: flip(lines, 700, 70, 0x10), "pixel 65"),
    (lambda lines: flip(lines, 300, 133, 0x01), "(flags)"),
    (lambda lines: flip(lines, 300, 135, 0x80), "(CRC)"),
    (lambda lines: lines[:500] + lines[501:], "packet missing"),
    (lambda lines: lines[:900] + [lines[899]] + lines[900:], "extra packet"),
    (lambda lines: lines[:100] + [lines[117], lines[100]] + lines[101:117] + lines[118:], "arrived after"),
    (lambda lines: [], "no packet"),
    (lambda lines: lines[:10] + ["garbage"] + lines[10:], "cannot parse"),
])
def test_corrupted_packets_fail(runs, tmp_path, edit, expect):
    _, path = runs("stagger_random")
    target = str(tmp_path / "bad")
    corrupted_copy(path, target, edit)
    code, output = compare("stagger_random", target)
    assert code != 0
    passed, failed = closing(output)
    assert failed >= 1
    assert expect in output, output[-1500:]


def test_missing_record_file_fails(runs, tmp_path):
    _, path = runs("stagger_random")
    target = str(tmp_path / "bad")
    shutil.copytree(path, target)
    os.remove(os.path.join(target, "rows.txt"))
    code, output = compare("stagger_random", target)
    assert code != 0 and "rows.txt: missing" in output


def test_late_packet_fails_latency(runs, tmp_path):
    _, path = runs("stagger_random")
    target = str(tmp_path / "late")

    def delay(lines):
        lane, end, data = lines[800].split()
        lines[800] = f"{lane} {int(end) + 30_000_000} {data}"
        return lines
    corrupted_copy(path, target, delay)
    code, output = compare("stagger_random", target)
    assert code == 1 and "1 rows leave more than 20 us after their last contributing line, the case allows 0" in output


def test_lost_non_owner_seams(runs):
    case, path = runs("drop_non_owner")
    model = Model(case, read_run(path))
    fill = model.settings.fill_value
    rows = [r for r in range(model.settings.swath_rows) if model.row_mode[3][r]]
    assert len(rows) > 48
    row = rows[-1]
    result = model.row(row)
    assert not model.row_mode[4][row]
    # beamlet 4 owns seam 3 and repeats its own edge pixel, beamlet 3 owns seam 2 while filling
    assert all(v == fill for v in result.segments[3].pixels)
    assert result.segments[4].pixels[0] == model.zone_value(4, row, 0)
    assert model.zone_value(4, row, 0, detail=True)[1]["rule"] == "fill taps"
    assert model.zone_value(2, row, 126, detail=True)[1]["rule"] == "halo, owner filled"
    for lane in (2, 3, 4):
        assert result.packet(lane)[133] & dp.SEAM_DEGRADED
    assert result.packet(3)[133] & dp.SEGMENT_INVALID
    assert not result.packet(5)[133] & dp.SEAM_DEGRADED


def test_relock_needs_five_lines(runs):
    case, path = runs("drop_laggard")
    model = Model(case, read_run(path))
    lines = model.lines[5]
    first = next(i for i, line in enumerate(lines) if line.first and i > 0)
    normal_after = [r for r in range(model.settings.swath_rows)
                    if not model.row_mode[5][r] and model.taps_for(5, r) is not None and model.taps_for(5, r) > first]
    assert normal_after
    assert model.taps_for(5, normal_after[0]) - 2 >= first


def test_bad_crc_flags_its_rows(runs):
    case, path = runs("bad_crc")
    model = Model(case, read_run(path))
    bad = [i for i, line in enumerate(model.lines[4]) if not line.crc_ok]
    assert len(bad) == 1
    flagged = [r for r in range(model.settings.swath_rows) if model.row(r).packet(4)[133] & dp.SEGMENT_INVALID]
    expected = [r for r in range(model.settings.swath_rows)
                if model.taps_for(4, r) is not None and abs(model.taps_for(4, r) - bad[0]) <= 2]
    assert flagged == expected and 4 <= len(flagged) <= 7


def test_position_drop_flags(runs):
    case, path = runs("position_drop")
    model = Model(case, read_run(path))
    placer = model.placer
    assert len(placer.runs) == 2
    r0, settle = placer.residual[1]
    t_c = placer.stamps[placer.runs[1][0]]
    modes = set()
    for line in model.lines[0]:
        t = line.stamp - model.settings.pos_latency
        mode = line.placement.mode
        modes.add(mode)
        if mode == "interpolated":
            assert not line.pos_invalid
        elif mode == "extrapolated":
            assert line.pos_invalid and t < t_c
        else:
            assert line.pos_invalid == (settle is None or t < t_c + settle + 1200)
    assert modes == {"interpolated", "extrapolated", "recovering"}
    assert r0 != 0


def case_with_event(tmp_path, name, event):
    target = str(tmp_path / name)
    shutil.copytree(os.path.join(CASES, name), target)
    with open(os.path.join(target, "events.txt"), "a") as handle:
        handle.write(event + "\n")
    return target


def drop_left_rows(lines, rows):
    kept = []
    for line in lines:
        lane, _, data = line.split()
        if int(lane) < 8 and int(data[4:10], 16) in rows:
            continue
        kept.append(line)
    return kept


def test_transmit_reset_may_drop_rows(runs, tmp_path):
    _, path = runs("stagger_random")
    target = str(tmp_path / "dropped")
    corrupted_copy(path, target, lambda lines: drop_left_rows(lines, {40, 41, 42}))
    # a transmit reset ending at 103 us restarts ROWS_SENT_L and counts the freed rows in ROWS_DROPPED_L
    packets = [text.split() for text in open(os.path.join(target, "packets.txt")).read().splitlines()]
    sent = sum(1 for lane, end, _ in packets if lane == "0" and int(end) > 103_000_000)
    registers = os.path.join(target, "registers.txt")
    kept = [text for text in open(registers).read().splitlines() if text[:3] not in ("0d0", "0d2")]
    with open(registers, "w") as handle:
        handle.write("\n".join(kept + [f"0d0 {sent:08x} 0", "0d2 00000003 0"]) + "\n")
    writes = os.path.join(target, "writes.txt")
    taken = open(writes).read().splitlines() + ["100000000 006 00000008", "103000000 006 00000000"]
    with open(writes, "w") as handle:
        handle.write("\n".join(sorted(taken, key=lambda text: int(text.split()[0]))) + "\n")
    case = case_with_event(tmp_path, "stagger_random", "100000 soft_reset 08 3000")
    process = subprocess.run([sys.executable, COMPARE, case, target], capture_output=True, text=True)
    assert process.returncode == 0 and "rows 40 to 42 dropped" in process.stdout, process.stdout[-1000:]
    code, output = compare("stagger_random", target)
    assert code == 1 and "packet missing" in output

@pytest.mark.parametrize("name, allowance", [
    ("drop_laggard", {"late_rows": 36, "queue_rows": 3}),
    ("drop_laggard_permanent", {"late_rows": 121, "queue_rows": 2}),
    ("clock_stop_both", {"late_rows": 80, "queue_rows": 3}),
    ("clock_stop_right", None),
    ("clock_stop_left", None),
    ("drop_leader", None),
])
def test_latency_allowances(name, allowance):
    with open(os.path.join(CASES, name, "case.json")) as handle:
        assert json.load(handle).get("latency_allowance") == allowance


def edit_writes(source, target, edit):
    shutil.copytree(source, target)
    path = os.path.join(target, "writes.txt")
    lines = edit(open(path).read().splitlines())
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def test_each_swath_has_its_own_settings(runs, tmp_path):
    # the second swath compared with a stagger of the first one fails in that swath alone
    _, path = runs("swaths_earliest")
    target = str(tmp_path / "swaths_earliest")

    def edit(lines):
        starts = [i for i, text in enumerate(lines) if text.split()[1:] == ["001", "00000001"]]
        index = next(i for i, text in enumerate(lines) if text.split()[1] == "025" and starts[0] < i < starts[1])
        lines[index] = lines[index].rsplit(" ", 1)[0] + " 00000006"
        return lines
    edit_writes(path, target, edit)
    code, output = compare("swaths_earliest", target)
    # the edited write is no longer the one of the case, and every packet that differs lies in the second swath
    failures = [line for line in output.splitlines() if line.startswith("FAIL") and not line.startswith("FAIL writes")]
    assert code == 1 and failures, output[-1500:]
    assert all(line.startswith("FAIL swath 2 lane ") for line in failures), failures


def test_writes_are_assigned_by_take_order(runs, tmp_path):
    # a comparison that gives a swath the writes taken before its swath_start pulse takes the PIXEL_SLOPE write
    # that follows the second START into the second swath, and fails there
    _, path = runs("bad_columns_swaths")
    code, output = compare("bad_columns_swaths", path)
    assert code == 0, output[-1500:]
    script = open(COMPARE).read()
    anchor = "        swaths = settings_of_swaths(taken)\n"
    assert script.count(anchor) == 1
    planted = script.replace(anchor, anchor + """        pulses = [time_ps // 1000 for time_ps, _ in read_starts(os.path.join(records, "starts.txt"))]
        kept = [write for write in taken if not (write[1] == CONTROL and write[2] & 1)]
        swaths = settings_of_swaths(sorted(kept + [(t, CONTROL, 1) for t in pulses]))
""")
    copy = tmp_path / "compare_run.py"
    copy.write_text(planted)
    process = subprocess.run([sys.executable, str(copy), os.path.join(CASES, "bad_columns_swaths"), path],
                             capture_output=True, text=True,
                             env=dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model")))
    failures = [line for line in process.stdout.splitlines() if line.startswith("FAIL")]
    assert process.returncode == 1 and failures, process.stdout[-1500:]
    assert all(line.startswith("FAIL swath 2 lane ") for line in failures), failures[:5]


def test_maps_reach_the_packets(runs, tmp_path):
    # without its map writes the model filters the bad columns and differs from the run
    _, path = runs("bad_columns")
    target = str(tmp_path / "no_maps")
    edit_writes(path, target, lambda lines: [text for text in lines if not text.split()[1].startswith("2")])
    code, output = compare("bad_columns", target)
    assert code == 1 and "FAIL lane " in output and "(pixel " in output, output[-1500:]


def test_writes_must_hold_the_case(runs, tmp_path):
    _, path = runs("stagger_random")
    target = str(tmp_path / "short")
    edit_writes(path, target, lambda lines: [text for text in lines if text.split()[1] != "035"])
    code, output = compare("stagger_random", target)
    assert code == 1 and "1 writes of the case are not in writes.txt, first 035" in output, output[-800:]
    target = str(tmp_path / "missing")
    shutil.copytree(path, target)
    os.remove(os.path.join(target, "writes.txt"))
    code, output = compare("stagger_random", target)
    assert code == 2 and "writes.txt: missing" in output


def test_slew_rate_reads_back_as_the_limit(runs, tmp_path):
    _, path = runs("position_drop_slew_limit")
    code, output = compare("position_drop_slew_limit", path)
    assert code == 0, output[-1500:]
    target = str(tmp_path / "unclamped")
    shutil.copytree(path, target)
    registers = os.path.join(target, "registers.txt")
    lines = [text for text in open(registers).read().splitlines() if not text.startswith("010 ")]
    with open(registers, "w") as handle:
        handle.write("\n".join(lines + ["010 00100000 0"]) + "\n")
    code, output = compare("position_drop_slew_limit", target)
    assert code == 1 and "SLEW_RATE (010) reads 00100000, model expects 0007b665" in output, output[-800:]


def test_late_row_breakdown(runs, tmp_path):
    _, path = runs("stagger_random")
    target = str(tmp_path / "late")

    def delay(lines):
        lane, end, data = lines[800].split()
        lines[800] = f"{lane} {int(end) + 30_000_000} {data}"
        return lines
    corrupted_copy(path, target, delay)
    code, output = compare("stagger_random", target)
    row = int(open(os.path.join(target, "packets.txt")).read().splitlines()[800].split()[2][4:10], 16)
    assert code == 1 and f"row {row}: latency " in output, output[-1500:]
    breakdown = output.split(f"row {row}: latency ")[1].splitlines()[1:17]
    assert [text.split()[1] for text in breakdown] == [str(b) for b in range(16)], breakdown
    process = subprocess.run([sys.executable, COMPARE, os.path.join(CASES, "stagger_random"), path, "--breakdown"],
                             capture_output=True, text=True)
    assert process.returncode == 0 and process.stdout.count(": latency ") == 100


def test_every_start_is_recorded(runs, tmp_path):
    _, path = runs("swaths_rgmii")
    target = str(tmp_path / "bad")
    shutil.copytree(path, target)
    starts = os.path.join(target, "starts.txt")
    kept = open(starts).read().splitlines()[:2]
    with open(starts, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    code, output = compare("swaths_rgmii", target)
    assert code == 2 and "2 STARTs recorded, the case makes 3" in output, output[-800:]


def test_swath_rows_restart_at_each_start(runs):
    _, path = runs("swaths_rgmii")
    code, output = compare("swaths_rgmii", path)
    assert code == 0 and "60 rows in 3 swaths" in output
    for swath, rows in ((1, 20), (2, 24), (3, 16)):
        assert f"swath {swath} {rows} rows, {16 * rows} packets" in output, output[-1500:]


def edit_rows(source, target, edit):
    shutil.copytree(source, target)
    path = os.path.join(target, "rows.txt")
    entries = [text.split() for text in open(path).read().splitlines()]
    edit(entries)
    with open(path, "w") as handle:
        handle.write("".join(" ".join(fields) + "\n" for fields in entries))


def test_fill_inside_a_history_fails(runs, tmp_path):
    # the first row that the laggard computes after its relock, filled instead
    case, path = runs("drop_laggard")
    model = Model(case, read_run(path))
    first = next(i for i, line in enumerate(model.lines[5]) if line.first and i > 0)
    row = next(r for r in range(model.settings.swath_rows)
               if not model.row_mode[5][r] and model.taps_for(5, r) is not None and model.taps_for(5, r) > first)

    def fill(entries):
        for fields in entries:
            if fields[:2] == ["5", str(row)]:
                fields[2] = "1"
    target = str(tmp_path / "filled")
    edit_rows(path, target, fill)
    code, output = compare("drop_laggard", target)
    assert code == 1 and f"FAIL rows: beamlet 5: 1 rows filled although lines k-2 to k+2 lie in the link's " \
        f"history, it was not lost and line h+2 arrived before y_now passed them, rows [{row}]" in output, \
        output[-1500:]

    # the same row filled before the first line of that history was taken, as while the link is down
    def early(entries):
        fill(entries)
        for fields in entries:
            if fields[:2] == ["5", str(row)]:
                fields[3] = str(model.lines[5][first].taken_ps - 1000)
    target = str(tmp_path / "early")
    edit_rows(path, target, early)
    code, output = compare("drop_laggard", target)
    assert code == 1 and "FAIL rows" not in output and f"lane 5 row {row}" in output, output[-1500:]


def delay_line(source, target, beamlet, stamp, time_ps):
    # the take and the answer of one line moved to time_ps, as when a hold at START keeps its answer back
    shutil.copytree(source, target)
    for name, stamp_field, time_field, width in (("lines.txt", 1, 5, 8), ("placements.txt", 1, 4, 4)):
        path = os.path.join(target, name)
        entries = [text.split() for text in open(path).read().splitlines()]
        hits = [fields for fields in entries
                if fields[0] == str(beamlet) and fields[stamp_field] == f"{stamp & (16 ** width - 1):0{width}x}"]
        assert len(hits) == 1, name
        hits[0][time_field] = str(time_ps)
        with open(path, "w") as handle:
            handle.write("".join(" ".join(fields) + "\n" for fields in entries))


def test_fill_while_line_h2_is_outstanding(runs, tmp_path):
    # The laggard's first computed rows after its relock, filled while its line h + 2 is held back: a row that
    # y_now passes before that line arrives may be filled, one that it passes later may not.
    case, path = runs("drop_laggard")
    model = Model(case, read_run(path))
    first = next(i for i, line in enumerate(model.lines[5]) if line.first and i > 0)
    row = next(r for r in range(model.settings.swath_rows)
               if not model.row_mode[5][r] and model.taps_for(5, r) is not None and model.taps_for(5, r) > first)
    ticks = read_ticks(os.path.join(path, "ticks.txt"))

    def passed_ps(r):
        target = (r + 2 + model.settings.stagger[5]) << 16
        return next(time_ps for time_ps, y in ticks if wrap_signed(y, 40) > target)

    arrival = passed_ps(row + 1) + 500_000
    assert passed_ps(row + 2) > arrival + 100_000

    def fill(rows):
        def edit(entries):
            for fields in entries:
                if fields[0] == "5" and int(fields[1]) in rows:
                    fields[2] = "1"
        return edit

    held = str(tmp_path / "held")
    delay_line(path, held, 5, model.lines[5][first + 2].stamp, arrival)
    target = str(tmp_path / "passed")
    edit_rows(held, target, fill({row, row + 1}))
    code, output = compare("drop_laggard", target)
    assert code == 1 and "FAIL rows" not in output and f"lane 5 row {row + 1}" in output, output[-1500:]

    target = str(tmp_path / "late")
    edit_rows(held, target, fill({row, row + 1, row + 2}))
    code, output = compare("drop_laggard", target)
    assert code == 1 and f"FAIL rows: beamlet 5: 1 rows filled although lines k-2 to k+2 lie in the link's " \
        f"history, it was not lost and line h+2 arrived before y_now passed them, rows [{row + 2}]" in output, \
        output[-1500:]

    # the fill cannot be timed without the ticks
    os.remove(os.path.join(target, "ticks.txt"))
    code, output = compare("drop_laggard", target)
    assert code == 1 and f"FAIL rows: beamlet 5: row {row} is filled inside a history, and the run has no " \
        f"ticks.txt to time the fill" in output, output[-1500:]


def test_recovery_after_a_setup_start(runs, tmp_path):
    # both returns of the position link around the swath's START are judged by the lines of that swath
    _, path = runs("swath_start_relock_hold")
    code, output = compare("swath_start_relock_hold", path)
    assert code == 0 and output.count("swath 2 position link back at") == 2, output[-1500:]
    first, second = [int(text.split()[1]) for text in open(os.path.join(path, "starts.txt")).read().splitlines()]
    returns = [int(text, 16) for text in open(os.path.join(path, "pos_locked.txt")).read().split()]
    assert first < returns[-2] < second < returns[-1]

    target = str(tmp_path / "moved")
    shutil.copytree(path, target)
    placements = os.path.join(target, "placements.txt")
    entries = [text.split() for text in open(placements).read().splitlines()]
    lines = {(fields[0], fields[1][-4:]): int(fields[1], 16) for fields in
             (text.split() for text in open(os.path.join(path, "lines.txt")).read().splitlines())}
    latency = read_case(os.path.join(CASES, "swath_start_relock_hold")).info["pos_latency"]
    moved = next(fields for fields in entries
                 if lines[(fields[0], fields[1])] - latency > returns[-1] and fields[3] == "1")
    moved[2] = f"{(int(moved[2], 16) + (1 << 12)) & (2 ** 40 - 1):010x}"
    with open(placements, "w") as handle:
        handle.write("".join(" ".join(fields) + "\n" for fields in entries))
    code, output = compare("swath_start_relock_hold", target)
    assert code == 1 and "FAIL swath 2 recovery: 1 lines placed after the return have a residual that exceeds" \
        in output, output[-1500:]


def test_position_invalid_fails_where_the_case_allows_none(runs, tmp_path):
    _, path = runs("swath_start_latency_window")
    target = str(tmp_path / "flagged")
    corrupted_copy(path, target, lambda lines: flip(lines, 300, 133, dp.POSITION_INVALID))
    code, output = compare("swath_start_latency_window", target)
    row = int(open(os.path.join(target, "packets.txt")).read().splitlines()[300].split()[2][4:10], 16)
    assert code == 1 and f"FAIL swath 2 position: 1 packets of rows [{row}] carry POSITION_INVALID" in output, \
        output[-1500:]
    allowed = case_copy(tmp_path, "swath_start_latency_window", lambda info: info["expect"].pop("position_valid"))
    process = subprocess.run([sys.executable, COMPARE, allowed, target], capture_output=True, text=True)
    assert process.returncode == 1 and "position:" not in process.stdout, process.stdout[-1500:]


def test_swath_without_rows_sends_nothing(runs, tmp_path):
    # a packet sent between the START of SWATH_ROWS 0 and the next START
    _, path = runs("swath_start_latency_window")
    code, output = compare("swath_start_latency_window", path)
    assert code == 0 and "swath 1 SWATH_ROWS 0, no row" in output, output[-1500:]
    first, second = [int(text.split()[0]) for text in open(os.path.join(path, "starts.txt")).read().splitlines()]
    target = str(tmp_path / "early")

    def early(lines):
        lane, _, data = lines[0].split()
        return [f"{lane} {(first + second) // 2} {data}"] + lines
    corrupted_copy(path, target, early)
    code, output = compare("swath_start_latency_window", target)
    assert code == 1 and "FAIL swath 1 rows: SWATH_ROWS 0, but 0 rows, 1 packets" in output, output[-1500:]
