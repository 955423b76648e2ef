# Unit tests of the reference model and of the trace checker

import random
import subprocess
import sys
from pathlib import Path

import pytest

import check_trace
import mrc_model as m

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# Headers and address map

def test_opcode_classes():
    assert [m.opcode_class(op) for op in range(16)] == [m.READ] * 8 + [m.WRITE] * 4 + [m.MAINTENANCE] * 3 + [None]


def test_address_map_example():
    header = m.Header(0x2_123_0000_0000_0140)
    assert header.opcode == 2
    assert header.tag == 0x123
    assert header.address == 0x140
    assert header.subchannel == 1
    assert header.rank == 1
    assert header.rank_index == 3
    assert header.port == 1
    # The example in the Host headers section calls opcode 2 a write. The opcode table makes
    # 0x0 to 0x7 reads, and the model follows the table.
    assert header.request_class == m.READ


def test_address_map_other_bits_ignored():
    header = m.Header(m.make_header(0x9, 0xFFF, 0xFFFF_FFFF_FE3F))
    assert (header.subchannel, header.rank, header.request_class) == (0, 0, m.WRITE)
    assert m.Header(m.make_header(0xC, 0, 0x1C0)).rank_index == 7


def test_hold_rings_keep_rank_order():
    rings = m.HoldRings()
    first = m.make_header(0, 1, 0x40)
    second = m.make_header(0, 2, 0x40)
    other_rank = m.make_header(8, 3, 0x140)
    for value in (first, second, other_rank):
        rings.accept(value)
    assert rings.accept(m.config_packet(3, 800)) is None
    assert rings.release(1, other_rank) is None
    assert "ahead of 1" in rings.release(1, second)
    assert rings.release(1, first) is None
    assert rings.release(1, second) is None
    assert "never accepted" in rings.release(1, second)
    assert "port 1" in rings.release(2, m.make_header(0, 4, 0x40))


# Configuration registers

def test_config_reset_values_and_masks():
    registers = m.ConfigRegisters()
    assert registers.values == [128, 128, 0, 1023, 1023, 1023]
    assert registers.apply(m.config_packet(m.WRITE_LIMIT, 0xFFFF)) == (m.WRITE_LIMIT, 0x3FF)
    assert registers.apply(m.config_packet(m.READ_LIMIT, 0x1000 | 700)) == (m.READ_LIMIT, 700)
    assert registers.apply(m.config_packet(m.INTERVAL, 3)) == (m.INTERVAL, 3)
    assert registers.interval_cycles == 3072
    assert registers.limits() == [700, 1023, 1023]


def test_config_register_above_five_has_no_effect():
    registers = m.ConfigRegisters()
    assert registers.apply(m.config_packet(6, 5)) is None
    assert registers.apply(m.config_packet(15, 5)) is None
    assert registers.values == list(m.REGISTER_RESET)


def test_config_ignores_bits_55_to_16():
    packet = m.config_packet(m.READ_THRESHOLD, 200) | (0xFF_FFFF_FFFF << 16)
    assert m.decode_config(packet) == (m.READ_THRESHOLD, 200)


# Notices, monitor beats and update beats

def test_notice_format():
    notice = m.Notice(kind=m.NOTICE_DEFER, subchannel=2, rank=1, drops=255, discards=0x1234)
    value = m.encode_notice(notice)
    assert value == 0xF2A0_00FF_1234_0000
    assert m.decode_notice(value, 2) == (notice, [])
    assert m.encode_notice(m.Notice(m.NOTICE_DONE, 0, 0, 0, 0)) == 0xF100_0000_0000_0000


def test_notice_faults():
    _, faults = m.decode_notice(0xF300_0000_0000_0001, 1)
    assert len(faults) == 3
    _, faults = m.decode_notice(0xF1C0_0100_0000_0000, 3)
    assert faults == ["bits 52:40 not zero"]


def test_monitor_beat_decode():
    beat = m.decode_monitor(0xE7F0)
    assert (beat.direction, beat.rank, beat.bit, beat.error) == (1, 1, 39, -16)
    assert not beat.ignored
    assert m.decode_monitor(0x2880).ignored
    assert m.decode_monitor(0x2880).error == -128
    assert m.encode_monitor(0, 1, 5, -1) == 0x45FF


def test_update_stream_order():
    words = [m.TrimWord() for _ in range(m.DATA_BITS)]
    words[3] = m.TrimWord(m.Filter(128, 133, 6), m.Filter(128, -175, 2))
    beats = m.update_stream(1, words)
    assert len(beats) == 80
    for position, value in enumerate(beats):
        beat = m.decode_update(value)
        assert (beat.direction, beat.rank, beat.bit) == (position % 2, 1, position // 2)
    assert m.decode_update(beats[6]).code == 130
    assert m.decode_update(beats[7]).code == 125
    assert beats[79] == 0xE7_80


# Filters and codes

def test_filter_fixed_point_one_step():
    state = m.Filter()
    for _ in range(40):
        state = m.fold(state, 16)
    assert state.acc == 64
    assert m.fold(state, 16).acc == 64
    assert state.count == 40
    assert m.filter_code(state) == 129


def test_filter_fixed_points_and_range():
    for error in range(-128, 128):
        state = m.Filter()
        for _ in range(60):
            state = m.fold(state, error)
            assert abs(state.acc) <= 512
        assert state.acc >> 2 == error
        assert m.fold(state, error).acc == state.acc


def test_filter_steps_by_hand():
    state = m.Filter()
    seen = []
    for _ in range(6):
        state = m.fold(state, 40)
        seen.append(state.acc)
    assert seen == [40, 70, 93, 110, 123, 133]
    assert m.drifted(state, 128)
    assert not m.drifted(m.Filter(128, 133, 3), 128)
    assert not m.drifted(m.Filter(128, 127, 9), 128)
    assert m.drifted(m.Filter(128, -128, 4), 128)


def test_count_saturates():
    state = m.Filter(128, 0, 254)
    state = m.fold(state, 0)
    assert state.count == 255
    assert m.fold(state, 0).count == 255


def test_code_rounding():
    assert [m.new_code(100, acc) for acc in (31, 32, 95, 96, -32, -33, -96, -97)] == \
           [100, 101, 101, 102, 100, 99, 99, 98]
    assert m.new_code(128, -175) == 125


def test_code_clamping():
    assert m.new_code(250, 512) == 255
    assert m.new_code(255, 32) == 255
    assert m.new_code(3, -512) == 0
    assert m.new_code(0, -33) == 0
    assert m.new_code(255, -33) == 254


def test_trim_word_packing():
    assert m.pack_word(m.TrimWord()) == 0x8000_0000_8000_0000
    word = m.TrimWord(m.Filter(7, -300, 255), m.Filter(200, 511, 4))
    value = m.pack_word(word)
    assert value == 0xC8_01FF_04_07_FED4_FF
    assert m.unpack_word(value) == word


def test_trim_table_fold_and_commit():
    table = m.TrimTable()
    for _ in range(6):
        flagged = table.fold_beat(m.MonitorBeat(0, 1, 3, 40), 128)
    assert flagged
    assert not table.fold_beat(m.MonitorBeat(0, 0, 45, 40), 0)
    assert m.retrain_codes(table.prefetch(1))[6] == 130
    codes = m.retrain_codes(table.prefetch(1))
    table.commit(1, codes)
    assert not table.drift[1]
    assert table.words[m.word_address(1, 3)] == m.TrimWord(m.Filter(130), m.Filter(128))


# Defer check

def test_minimum_limit():
    assert m.MIN_LIMIT == 166 + 4 * 130 + 8 + 6 == 700


def test_defer_check_numbers():
    assert m.release_bound(0, 130) == 694
    assert m.defer_check([700, 700, 700], [6, 0, 0], [False] * 3, 130) == (True, [])
    assert m.defer_check([700, 700, 700], [7, 0, 0], [False] * 3, 130) == (False, [m.READ])
    assert m.defer_check([1023, 1023, 699], [0, 0, 0], [False] * 3, 0) == (False, [m.MAINTENANCE])
    assert m.defer_check([1023] * 3, [100, 0, 300], [False] * 3, 20) == (True, [])
    assert m.release_bound(300, 20) == 554
    assert m.defer_check([1023] * 3, [0, 0, 0], [False, True, False], 0) == (False, [m.WRITE])
    assert m.defer_check([1023] * 3, [512, 0, 0], [False] * 3, 0) == (False, [m.READ])


def test_defer_check_empty_class_uses_ring_occupancy():
    # A read arriving in the first cycle of the hold waits behind every entry of the ring.
    assert m.defer_check([800, 1023, 1023], [0, 200, 0], [False] * 3, 140 // 4) == (True, [])
    assert m.defer_check([800, 1023, 1023], [0, 0, 0], [False] * 3, 160) == (False, [m.READ])


def test_class_age_bound_tracks_true_age():
    generator = random.Random(7)
    ages = m.ClassAges()
    waiting = [[] for _ in range(3)]
    registered = [(0, False)] * 3
    for cycle in range(20000):
        for request_class in range(3):
            if waiting[request_class] and not registered[request_class][1]:
                true_age = cycle - waiting[request_class][0]
                assert true_age <= registered[request_class][0] <= true_age + m.AGE_EXCESS_MAX
        if generator.random() < 0.05:
            request_class = generator.randrange(3)
            waiting[request_class].append(cycle - 4)
            ages.enter(request_class, cycle)
        for request_class in range(3):
            if waiting[request_class] and generator.random() < 0.02:
                waiting[request_class].pop(0)
                ages.leave(request_class, cycle)
        registered = [ages.bound(c, cycle) for c in range(3)]


def test_defer_check_boundary_example():
    # Core reset released after edge 100, so the rings count 0 after edge 103. A read
    # accepted at edge 130 enters with count 29 (epoch 0). The refresh first sampled at
    # edge 330 finds count 227 (epoch 3, phase 35): A = 3 * 64 + 35 + 6 = 233.
    assert m.ring_count(103, 100) == 0
    assert m.arrival_count(130, 100) == 29
    age = m.age_bound_at([130, 150], 330, 100)
    assert age == 233
    assert m.release_bound(age, 80) == 727
    assert m.defer_check([727, 1023, 1023], [age, 0, 0], [False] * 3, 80) == (True, [])
    assert m.defer_check([726, 1023, 1023], [age, 0, 0], [False] * 3, 80) == (False, [m.READ])
    assert m.age_bound_at([], 330, 100) == 0


def test_prefetch_reads_skip_the_port_edges_of_beats():
    # Beats captured at 224 to 236 of one lane, the last one setting the flag. With a
    # capture latency of 9 the flag's word is written at edge 245, and with the
    # scheduler's clock stopped the first read follows at 252. A beat captured at 250
    # takes the port at edges 257 and 259.
    reads = m.prefetch_reads(236, [224, 228, 232, 236, 250], 9, 7)
    assert reads[:8] == [252, 253, 254, 255, 256, 258, 260, 261]
    assert len(reads) == m.DATA_BITS
    assert not m.prefetch_sees(250, reads[5], 9)
    assert m.prefetch_sees(250, reads[6], 9)
    assert len(m.prefetch_schedules(236, [236])) == 4
    assert {(latency, first) for latency, first, _ in m.prefetch_schedules(236, [236])} == {
        (9, 6), (9, 7), (10, 6), (10, 7)}


def test_class_age_saturates_after_eight_epochs():
    ages = m.ClassAges()
    ages.enter(m.WRITE, 10)
    assert ages.bound(m.WRITE, 500) == (64 * 7 + 52 + 6, False)
    assert ages.bound(m.WRITE, 512) == (m.SATURATION_AGE, True)
    ages.enter(m.WRITE, 515)
    ages.leave(m.WRITE, 520)
    assert ages.bound(m.WRITE, 521) == (6 + 9, False)


# Trace checker

def run_checker(capsys, *arguments):
    status = check_trace.main([str(argument) for argument in arguments])
    return status, capsys.readouterr().out


@pytest.mark.parametrize("case", ["order_good", "retrain_good"])
def test_checker_passes_good_traces(capsys, case):
    status, output = run_checker(capsys, CASES / f"{case}.trace")
    assert status == 0, output
    assert output.startswith(f"check_trace: PASS run {case}")


@pytest.mark.parametrize("case, message", [
    ("order_swapped", "rank order broken"),
    ("header_lost", "was never released"),
    ("wrong_port", "its address bits 7:6 select port 2"),
    ("config_released", "notice f300000000000320 on port 0"),
    ("retrain_wrong_code", "read code of bit 3 is 129, model expects 130"),
    ("retrain_wrong_discards", "counted 0 discards up to this one, the trace allows 3 to 3"),
    ("retrain_released_in_hold", "released while rank 0 was held"),
    ("retrain_needless_deferral", "deferred although every class passes"),
])
def test_checker_fails_bad_traces(capsys, case, message):
    status, output = run_checker(capsys, CASES / f"{case}.trace")
    assert status == 1
    assert output.startswith(f"check_trace: FAIL run {case}")
    assert message in output.splitlines()[0]


def test_checker_rejects_early_release(tmp_path, capsys):
    text = (CASES / "order_good.trace").read_text().replace("TRACE 36 REL 1 0123", "TRACE 35 REL 1 0123")
    path = tmp_path / "early.trace"
    path.write_text(text)
    status, output = run_checker(capsys, path)
    assert status == 1
    assert "released 4 cycles after acceptance, earliest is 5" in output


def test_checker_fails_on_bench_verdict(tmp_path, capsys):
    text = (CASES / "order_good.trace").read_text().replace("BENCH PASS", "BENCH FAIL")
    path = tmp_path / "bench_fail.trace"
    path.write_text(text)
    status, output = run_checker(capsys, path)
    assert status == 1
    assert "BENCH FAIL, although its trace agrees with the model" in output


def test_checker_retrain_codes_decided(capsys):
    _, output = run_checker(capsys, CASES / "retrain_good.trace")
    assert "update codes 80 decided (1 retrains with known prefetch reads), 0 within the free order, 0 undecidable" in output
    assert "1 retrains and 1 deferrals" in output


def beat_trace(tmp_path, beat, update, code):
    text = (CASES / "retrain_good.trace").read_text()
    anchor = "TRACE 380 HDR" if int(beat.split()[1]) < 380 else "TRACE 400 REF"
    text = text.replace(anchor, f"{beat}\n{anchor}")
    cycle, lane, value = update
    text = text.replace(f"TRACE {cycle} UPD {lane} {value:04x}", f"TRACE {cycle} UPD {lane} {value & 0xFF00 | code:04x}")
    path = tmp_path / "beat.trace"
    path.write_text(text)
    return path


@pytest.mark.parametrize("code, status", [(128, 0), (129, 0), (130, 1)])
def test_checker_free_order_beat(tmp_path, capsys, code, status):
    # The flag is set by the beat captured at 228. A read beat of bit 4 (+64) captured at
    # 240 is written at edge 249 or 250, and the prefetch reads bit 4 at 248 to 250, so
    # two of the four schedules see it. Bit 4's read code is update beat 8, at cycle 423.
    path = beat_trace(tmp_path, "TRACE 240 MON 0 0440", (423, 0, 0x0480), code)
    result, output = run_checker(capsys, path)
    assert result == status, output
    if status == 0:
        assert "79 decided (1 retrains with known prefetch reads), 1 within the free order" in output
    else:
        assert "read code of bit 4 is 130, model expects 128 or 129" in output


@pytest.mark.parametrize("code, status", [(128, 0), (129, 1)])
def test_checker_beat_after_prefetch_not_seen(tmp_path, capsys, code, status):
    # A read beat of bit 5 (+64) ten cycles before the refresh comes long after the
    # prefetch, so the code is the one without it
    path = beat_trace(tmp_path, "TRACE 390 MON 0 0540", (427, 0, 0x0580), code)
    result, output = run_checker(capsys, path)
    assert result == status, output
    if status:
        assert "read code of bit 5 is 129, model expects 128" in output


@pytest.mark.parametrize("code, status", [(129, 0), (128, 1)])
def test_checker_beat_before_read_seen(tmp_path, capsys, code, status):
    # A read beat of bit 20 (+64) captured at 236 is written by edge 246, before the
    # prefetch reads bit 20 at edge 263 at the earliest
    path = beat_trace(tmp_path, "TRACE 236 MON 0 1440", (487, 0, 0x1480), code)
    result, output = run_checker(capsys, path)
    assert result == status, output
    if status:
        assert "read code of bit 20 is 128, model expects 129" in output


def second_retrain_trace(tmp_path, read_code):
    # After the first retrain the maintenance limit goes back to 1023, four write beats of +127
    # on bit 3 flag rank 0 again (acc 349, code 128 + 5 = 133), and rank 0 is retrained from
    # the committed codes.
    codes = [128] * 80
    codes[6] = read_code
    codes[7] = 133
    codes[15] = 125
    text = (CASES / "retrain_good.trace").read_text()
    beats = "\n".join(f"TRACE {1300 + 4 * i} MON 0 {m.encode_monitor(1, 0, 3, 127):04x}" for i in range(4))
    stream = "\n".join(f"TRACE {2400 + 2 * i} UPD 0 {m.encode_update(i % 2, 0, i // 2, code):04x}"
                       for i, code in enumerate(codes))
    text = text.replace("BENCH PASS", f"TRACE 1250 HDR f5000000000003ff\n{beats}\nTRACE 2390 REF 01\n{stream}\nTRACE 2570 REL 0 f100000000000000\n"
                                      "TRACE 2626 REF 00\nBENCH PASS")
    path = tmp_path / "second_retrain.trace"
    path.write_text(text)
    return path


@pytest.mark.parametrize("read_code, status", [(130, 0), (131, 1)])
def test_checker_discards_beats_of_held_rank(tmp_path, capsys, read_code, status):
    # The three read beats of +40 on bit 3 sent during the first hold must be discarded. Folded
    # into the committed word they would give acc 93 and a read code of 131 in the second retrain.
    result, output = run_checker(capsys, second_retrain_trace(tmp_path, read_code))
    assert result == status, output
    if status:
        assert "read code of bit 3 is 131, model expects 130" in output
    else:
        assert "2 retrains and 1 deferrals" in output
        assert "160 decided" in output


def test_checker_rejects_unreadable_line(tmp_path, capsys):
    path = tmp_path / "broken.trace"
    path.write_text("TRACE 0 RUN broken\nTRACE 5 HDR 12345\n")
    status, output = run_checker(capsys, path)
    assert status == 1
    assert "cannot read" in output


def test_checker_rejects_empty_input(tmp_path, capsys):
    path = tmp_path / "empty.trace"
    path.write_text("BENCH PASS\n")
    status, output = run_checker(capsys, path)
    assert status == 1
    assert "no RUN line" in output


def test_checker_reads_standard_input():
    script = Path(check_trace.__file__)
    text = (CASES / "order_swapped.trace").read_text()
    result = subprocess.run([sys.executable, str(script)], input=text, capture_output=True, text=True)
    assert result.returncode == 1
    assert "FAIL run order_swapped" in result.stdout
