#!/usr/bin/env python3
# Checks a testbench trace (+trace) against the reference model.
# Usage: check_trace.py [TRACE|-] [--stalls] [--num-seq N], or check_trace.py --bench BINARY [PLUSARG ...]

import argparse
import bisect
import math
import subprocess
import sys
from dataclasses import dataclass, field

import mrc_model as m

# Margins, in core cycles, for what a trace cannot show exactly. The trace stamps an event
# with the core edge count, so every internal step is bounded rather than known.
RESET_GRACE = 4
UPD_RESET_GRACE = 6
BEAT_LATENCY_MIN = 2
BEAT_LATENCY_MAX = 20
INIT_DISCARD_MIN = 128
INIT_DISCARD_MAX = 160
MON_RESET_SETTLE = 3
MON_RESET_RECOVER_MIN = 5
MON_RESET_RECOVER_MAX = 14
MON_SPACING_MIN = 3
DROP_TAIL = 128
FIRST_BEAT_MIN = 5
STREAM_LAST_MAX = m.STREAM_MAX + 3
CHECK_START = 1
CHECK_END = 5
HOLD_QUIET_START = 10
HOLD_QUIET_END = m.HOLD_CYCLES
NOTICE_WAIT_MAX = 40
RELEASE_MIN = 5
COMMIT_END_MAX = m.PREFETCH_MAX + 10
RING_TRACE_MAX = m.RING_PLACES + 8
THRESHOLD_SETTLE = 4
PREFETCH_MARGIN = 20
STATE_LIMIT = 256

# Beat outcomes
NO = 0
MAYBE = 1
YES = 2

LANES = ("0", "1", "2", "3")
HEX_WIDTH = {"HDR": 16, "REL": 16, "MON": 4, "UPD": 4, "REF": 2}


@dataclass
class Event:
    cycle: int
    kind: str
    lane: int
    value: int
    line: int


@dataclass
class Run:
    name: str
    events: list = field(default_factory=list)
    verdict: str = None


class TraceError(Exception):
    pass


def parse_hex(text, width):
    if len(text) != width or any(c not in "0123456789abcdef" for c in text):
        raise ValueError(text)
    return int(text, 16)


def parse_event(tokens, number):
    cycle = int(tokens[1])
    kind = tokens[2]
    if kind == "RUN" and len(tokens) == 4:
        return Event(cycle, kind, 0, tokens[3], number)
    if kind in ("HDR", "REF") and len(tokens) == 4:
        return Event(cycle, kind, 0, parse_hex(tokens[3], HEX_WIDTH[kind]), number)
    if kind in ("REL", "MON", "UPD") and len(tokens) == 5 and tokens[3] in LANES:
        return Event(cycle, kind, int(tokens[3]), parse_hex(tokens[4], HEX_WIDTH[kind]), number)
    if kind == "RST" and tokens[3] == "CORE" and len(tokens) == 5 and tokens[4] in ("0", "1"):
        return Event(cycle, "RST_CORE", 0, int(tokens[4]), number)
    if kind == "RST" and tokens[3] == "MON" and len(tokens) == 6 and tokens[4] in LANES and tokens[5] in ("0", "1"):
        return Event(cycle, "RST_MON", int(tokens[4]), int(tokens[5]), number)
    raise ValueError(kind)


def parse_trace(lines):
    runs = []
    last_cycle = -1
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if line in ("BENCH PASS", "BENCH FAIL"):
            if runs:
                runs[-1].verdict = line
            continue
        if not line.startswith("TRACE"):
            continue
        tokens = line.split()
        try:
            if len(tokens) < 4 or not tokens[1].isdigit():
                raise ValueError(line)
            event = parse_event(tokens, number)
        except (ValueError, IndexError):
            raise TraceError(f"line {number}: cannot read '{line}'")
        if event.kind == "RUN":
            runs.append(Run(event.value))
            last_cycle = -1
            continue
        if not runs:
            raise TraceError(f"line {number}: TRACE line before the RUN line")
        if event.cycle < last_cycle:
            raise TraceError(f"line {number}: cycle {event.cycle} goes back from {last_cycle}")
        last_cycle = event.cycle
        runs[-1].events.append(event)
    if not runs:
        raise TraceError("no RUN line: the bench ran without +trace or printed nothing")
    return runs


@dataclass
class Request:
    value: int
    accepted: int
    rank: int
    request_class: int
    line: int
    released: int = None
    lost: bool = False
    lost_at: int = None


@dataclass
class Stream:
    lane: int
    beats: list
    rank: int = 0
    ref_cycle: int = None
    cut: bool = False
    notice_cycle: int = None

    @property
    def first(self):
        return self.beats[0][0]

    @property
    def last(self):
        return self.beats[-1][0]

    @property
    def codes(self):
        return [value & 0xFF for _, value in self.beats]


@dataclass
class Deferral:
    lane: int
    rank: int
    rise: int
    cycle: int


@dataclass
class NoticeRecord:
    port: int
    cycle: int
    notice: m.Notice
    load_low: int


class Registers:
    """Configuration register values against time, with reset values at each core reset."""

    def __init__(self):
        self.changes = [[(-math.inf, value)] for value in m.REGISTER_RESET]
        self.times = [[-math.inf] for _ in m.REGISTER_RESET]

    def set(self, register, cycle, value):
        self.changes[register].append((cycle, value))
        self.times[register].append(cycle)

    def reset(self, cycle):
        for register, value in enumerate(m.REGISTER_RESET):
            self.set(register, cycle, value)

    def at(self, register, cycle):
        index = bisect.bisect_right(self.times[register], cycle) - 1
        return self.changes[register][index][1]

    def between(self, register, start, end):
        values = {self.at(register, start)}
        index = bisect.bisect_right(self.times[register], start)
        while index < len(self.times[register]) and self.times[register][index] <= end:
            values.add(self.changes[register][index][1])
            index += 1
        return values

    def segments(self, register, start, end):
        result = []
        begin = start
        value = self.at(register, start)
        index = bisect.bisect_right(self.times[register], start)
        while index < len(self.times[register]) and self.times[register][index] <= end:
            cycle, next_value = self.changes[register][index]
            result.append((begin, cycle - 1, value))
            begin, value = cycle, next_value
            index += 1
        result.append((begin, end, value))
        return result


class FilterHistory:
    """States of one filter after each beat since its last known value; None is unknown."""

    def __init__(self, base):
        self.base = base
        self.entries = []

    def latest(self):
        return self.entries[-1][1] if self.entries else self.base

    def add(self, cycle, states):
        self.entries.append((cycle, states))

    def seen_by(self, read_edge, latency):
        """States that a prefetch read at this edge finds, None when unknown."""
        states = self.base
        for cycle, entry in self.entries:
            if m.prefetch_sees(cycle, read_edge, latency):
                states = entry
        return states

    def candidates(self, low, high, first=0):
        states = set()
        unknown = False
        sets = [self.base] + [entry[1] for entry in self.entries]
        times = [None] + [entry[0] for entry in self.entries]
        count = len(self.entries)
        for k in range(first, count + 1):
            if k >= 1 and times[k] + BEAT_LATENCY_MIN > high:
                break
            if k < count and times[k + 1] + BEAT_LATENCY_MAX <= low:
                continue
            if sets[k] is None:
                unknown = True
            else:
                states |= sets[k]
        return states, unknown


def fold_states(states, error, certain):
    if states is None:
        return None
    folded = {m.fold(state, error) for state in states}
    if not certain:
        folded |= states
    if len(folded) > STATE_LIMIT:
        return None
    return frozenset(folded)


@dataclass
class RankState:
    resync: float
    interval_start: float
    flag_low: float = None
    flag_filter: tuple = None
    flag_capture: int = None
    flag_sure: bool = False


@dataclass
class CodeCheck:
    """A retrain whose codes are judged once every lane's folds and due ranks are known."""
    stream: Stream
    filters: dict
    rank: RankState
    interval_low: float
    lane_folds: list


class Checker:
    def __init__(self, run, stalls=False, num_seq=2):
        self.run = run
        self.events = run.events
        self.rule = not stalls
        self.num_seq = num_seq
        self.errors = []
        self.stats = {}
        self.end = self.events[-1].cycle if self.events else 0

    def error(self, cycle, text):
        self.errors.append((cycle, text))

    # Resets, registers and refresh status

    def build_timelines(self):
        self.core_resets = []
        self.mon_resets = [[] for _ in range(4)]
        self.registers = Registers()
        self.ref_changes = [(-math.inf, 0)]
        self.rises = [[] for _ in range(m.RANKS)]
        self.falls = [[] for _ in range(m.RANKS)]
        ref_value = 0
        for event in self.events:
            if event.kind == "RST_CORE":
                if event.value:
                    if not self.core_resets or self.core_resets[-1][1] != math.inf:
                        self.core_resets.append([event.cycle, math.inf])
                        self.registers.reset(event.cycle)
                else:
                    if not self.core_resets or self.core_resets[-1][1] != math.inf:
                        self.core_resets.append([-math.inf, math.inf])
                    self.core_resets[-1][1] = event.cycle
                    for bit in range(m.RANKS):
                        if (ref_value >> bit) & 1:
                            self.rises[bit].append(event.cycle)
            elif event.kind == "RST_MON":
                resets = self.mon_resets[event.lane]
                if event.value:
                    if not resets or resets[-1][1] != math.inf:
                        resets.append([event.cycle, math.inf])
                else:
                    if not resets or resets[-1][1] != math.inf:
                        resets.append([-math.inf, math.inf])
                    resets[-1][1] = event.cycle
            elif event.kind == "REF":
                for bit in range(m.RANKS):
                    before = (ref_value >> bit) & 1
                    after = (event.value >> bit) & 1
                    if after and not before:
                        self.rises[bit].append(event.cycle)
                    if before and not after:
                        self.falls[bit].append(event.cycle)
                ref_value = event.value
            elif event.kind == "HDR" and m.Header(event.value).is_config and not self.in_core_reset(event.cycle, 0):
                decoded = m.decode_config(event.value)
                if decoded is not None:
                    self.registers.set(decoded[0], event.cycle, decoded[1])
        for rises in self.rises:
            rises.sort()

    def in_core_reset(self, cycle, grace):
        return any(start + grace <= cycle <= end for start, end in self.core_resets)

    def last_core_release(self, cycle):
        releases = [end for start, end in self.core_resets if end <= cycle]
        return max(releases) if releases else -math.inf

    def core_assert_between(self, start, end):
        return any(start <= begin <= end for begin, _ in self.core_resets)

    def latest_rise(self, bit, before, after=-math.inf):
        index = bisect.bisect_right(self.rises[bit], before) - 1
        if index < 0 or self.rises[bit][index] < after:
            return None
        return self.rises[bit][index]

    # Update streams

    def build_streams(self):
        self.streams = []
        open_streams = [None] * 4
        for event in self.events:
            if event.kind != "UPD":
                continue
            if self.in_core_reset(event.cycle, UPD_RESET_GRACE):
                self.error(event.cycle, f"update beat {event.value:04x} on lane {event.lane} during a core reset")
            stream = open_streams[event.lane]
            if stream is not None and event.cycle - stream.last <= 4:
                if event.cycle - stream.last != 2:
                    self.error(event.cycle, f"update beats on lane {event.lane} {event.cycle - stream.last} cycles apart, "
                                            "expected one per upd_clk cycle (2 core cycles)")
                stream.beats.append((event.cycle, event.value))
            else:
                stream = Stream(event.lane, [(event.cycle, event.value)])
                open_streams[event.lane] = stream
                self.streams.append(stream)

        for stream in self.streams:
            stream.rank = m.decode_update(stream.beats[0][1]).rank
            stream.cut = len(stream.beats) < m.UPDATE_BEATS and self.core_assert_between(stream.first, stream.last + 4)
            if len(stream.beats) != m.UPDATE_BEATS and not stream.cut:
                self.error(stream.first, f"retrain of lane {stream.lane} rank {stream.rank} sent {len(stream.beats)} "
                                         f"update beats, expected {m.UPDATE_BEATS}")
            for position, (cycle, value) in enumerate(stream.beats[:m.UPDATE_BEATS]):
                beat = m.decode_update(value)
                expected = (position % 2, stream.rank, position // 2)
                if (beat.direction, beat.rank, beat.bit) != expected:
                    self.error(cycle, f"update beat {position} of lane {stream.lane} is {value:04x} (direction "
                                      f"{beat.direction}, rank {beat.rank}, bit {beat.bit}), expected direction "
                                      f"{expected[0]}, rank {expected[1]}, bit {expected[2]}")
                    break
            bit = m.ref_bit(stream.lane, stream.rank)
            rise = self.latest_rise(bit, stream.first - FIRST_BEAT_MIN, self.last_core_release(stream.first))
            if rise is None:
                self.error(stream.first, f"retrain of lane {stream.lane} rank {stream.rank} with no rise of "
                                         f"ref_active[{bit}] before it")
                continue
            stream.ref_cycle = rise
            if stream.last - rise > STREAM_LAST_MAX:
                self.error(stream.last, f"last update beat of lane {stream.lane} rank {stream.rank} is "
                                        f"{stream.last - rise} cycles after the refresh started, limit {STREAM_LAST_MAX}")
            ended = [fall for fall in self.falls[bit] if rise < fall <= stream.last]
            if ended:
                self.error(ended[0], f"refresh of lane {stream.lane} rank {stream.rank} ended before its last update beat")

        self.check_held_count()
        self.stats["retrains"] = sum(1 for stream in self.streams if stream.ref_cycle is not None and not stream.cut)
        if self.streams:
            self.stats["stream_end_max"] = max((s.last - s.ref_cycle for s in self.streams
                                                if s.ref_cycle is not None and not s.cut), default=0)

    def check_held_count(self):
        edges = []
        for stream in self.streams:
            if stream.ref_cycle is not None:
                edges.append((stream.ref_cycle + CHECK_END, 1))
                edges.append((stream.last + 1, -1))
        held = 0
        for cycle, step in sorted(edges, key=lambda edge: (edge[0], edge[1])):
            held += step
            if held > self.num_seq:
                self.error(cycle, f"{held} ranks held at once, NUM_SEQ is {self.num_seq}")
                return

    # Request path

    def check_requests(self):
        self.requests = []
        self.notice_events = []
        rings = [[] for _ in range(m.RANKS)]
        reset_start = None
        released = 0
        configs = 0
        for event in self.events:
            if event.kind == "RST_CORE":
                if event.value:
                    reset_start = event.cycle
                    for ring in rings:
                        for request in ring:
                            request.lost = True
                            request.lost_at = event.cycle
                else:
                    reset_start = None
                    for ring in rings:
                        ring.clear()
            elif event.kind == "HDR":
                if reset_start is not None and event.cycle >= reset_start + RESET_GRACE:
                    self.error(event.cycle, f"header {event.value:016x} accepted during a core reset")
                    continue
                header = m.Header(event.value)
                if header.is_config:
                    configs += 1
                    continue
                request = Request(event.value, event.cycle, header.rank_index, header.request_class, event.line)
                if reset_start is not None:
                    request.lost = True
                    request.lost_at = reset_start
                rings[header.rank_index].append(request)
                self.requests.append(request)
                waiting = sum(1 for r in rings[header.rank_index] if not r.lost)
                if waiting > RING_TRACE_MAX:
                    self.error(event.cycle, f"rank {header.rank_index} has {waiting} headers waiting, more than "
                                            f"its ring and pipeline hold: hdr_ready was not lowered")
            elif event.kind == "REL":
                if reset_start is not None and event.cycle >= reset_start + RESET_GRACE:
                    self.error(event.cycle, f"release port {event.lane} handshake during a core reset")
                    continue
                header = m.Header(event.value)
                if header.is_config:
                    self.notice_events.append(event)
                    continue
                if header.port != event.lane:
                    self.error(event.cycle, f"header {event.value:016x} released on port {event.lane}, its address "
                                            f"bits 7:6 select port {header.port}")
                    continue
                ring = rings[header.rank_index]
                position = next((i for i, r in enumerate(ring) if r.value == event.value), None)
                if position is None:
                    self.error(event.cycle, f"header {event.value:016x} released on port {event.lane} was never "
                                            "accepted or was already released")
                    continue
                ahead = [r for r in ring[:position] if not r.lost]
                if ahead:
                    self.error(event.cycle, f"header {event.value:016x} (rank {header.rank_index}, accepted at "
                                            f"{ring[position].accepted}) released before {ahead[0].value:016x} "
                                            f"(accepted at {ahead[0].accepted}): rank order broken or header lost")
                    continue
                request = ring[position]
                if event.cycle - request.accepted < RELEASE_MIN:
                    self.error(event.cycle, f"header {event.value:016x} released {event.cycle - request.accepted} "
                                            f"cycles after acceptance, earliest is {RELEASE_MIN}")
                del ring[:position + 1]
                request.released = event.cycle
                released += 1
        for ring in rings:
            for request in ring:
                if not request.lost:
                    self.error(self.end, f"header {request.value:016x} accepted at {request.accepted} "
                                         f"(trace line {request.line}) was never released")
        self.stats["headers"] = released
        self.stats["config_packets"] = configs

    # Notices

    def check_notices(self):
        self.notices = []
        self.deferrals = []
        previous = [-math.inf] * 4
        retrain_rises = {(s.lane, s.rank, s.ref_cycle) for s in self.streams if s.ref_cycle is not None}
        for event in self.notice_events:
            notice, faults = m.decode_notice(event.value, event.lane)
            if faults:
                self.error(event.cycle, f"notice {event.value:016x} on port {event.lane}: {', '.join(faults)}")
                continue
            load_low = previous[event.lane]
            if notice.kind == m.NOTICE_DONE:
                # A core reset between the last beat and the notice loses the notice of that retrain
                stream = next((s for s in self.streams if s.lane == event.lane and s.rank == notice.rank
                               and s.ref_cycle is not None and not s.cut and s.notice_cycle is None
                               and s.last < event.cycle
                               and not self.core_assert_between(s.last - UPD_RESET_GRACE, event.cycle)), None)
                if stream is None:
                    self.error(event.cycle, f"done notice {event.value:016x} on port {event.lane} with no retrain "
                                            f"of rank {notice.rank} before it")
                    continue
                stream.notice_cycle = event.cycle
                load_low = max(load_low, stream.last - 4)
                if self.rule and event.cycle - stream.last > NOTICE_WAIT_MAX:
                    self.error(event.cycle, f"done notice on port {event.lane} {event.cycle - stream.last} cycles "
                                            f"after the last update beat, limit {NOTICE_WAIT_MAX}")
            else:
                bit = m.ref_bit(event.lane, notice.rank)
                rise = self.latest_rise(bit, event.cycle - 3, self.last_core_release(event.cycle))
                if rise is None:
                    self.error(event.cycle, f"deferral notice on port {event.lane} for rank {notice.rank} with no "
                                            f"rise of ref_active[{bit}] before it")
                    continue
                if (event.lane, notice.rank, rise) in retrain_rises:
                    self.error(event.cycle, f"deferral notice on port {event.lane} for rank {notice.rank} at a "
                                            f"refresh that started a retrain")
                    continue
                if self.rule and event.cycle - rise > NOTICE_WAIT_MAX:
                    self.error(event.cycle, f"deferral notice on port {event.lane} {event.cycle - rise} cycles after "
                                            f"the refresh started, limit {NOTICE_WAIT_MAX}")
                self.deferrals.append(Deferral(event.lane, notice.rank, rise, event.cycle))
                load_low = max(load_low, rise + 1)
            self.notices.append(NoticeRecord(event.lane, event.cycle, notice, load_low))
            previous[event.lane] = event.cycle
        for stream in self.streams:
            if (stream.ref_cycle is not None and not stream.cut and stream.notice_cycle is None
                    and stream.last + NOTICE_WAIT_MAX < self.end
                    and not self.core_assert_between(stream.last - UPD_RESET_GRACE, stream.last + NOTICE_WAIT_MAX)):
                self.error(stream.last + NOTICE_WAIT_MAX, f"retrain of lane {stream.lane} rank {stream.rank} "
                                                          f"(last beat at {stream.last}) has no done notice")
        self.stats["notices"] = len(self.notices)
        self.stats["deferrals"] = len(self.deferrals)

    # Monitor beats

    def build_beat_context(self):
        self.beats = [[] for _ in range(4)]
        for event in self.events:
            if event.kind == "MON":
                self.beats[event.lane].append((event.cycle, m.decode_monitor(event.value)))
        self.drop_zones = [[] for _ in range(4)]
        for lane in range(4):
            times = [cycle for cycle, _ in self.beats[lane]]
            for earlier, later in zip(times, times[1:]):
                if later - earlier < MON_SPACING_MIN:
                    zones = self.drop_zones[lane]
                    if zones and earlier <= zones[-1][1]:
                        zones[-1][1] = later + DROP_TAIL
                    else:
                        zones.append([earlier, later + DROP_TAIL])
        self.windows = {}
        for stream in self.streams:
            if stream.ref_cycle is None:
                continue
            if stream.cut:
                cut = min(begin for begin, _ in self.core_resets if begin >= stream.first)
                commit_low = commit_high = cut
            else:
                commit_low = stream.last - 4
                commit_high = stream.last + COMMIT_END_MAX
            self.windows.setdefault((stream.lane, stream.rank), []).append(
                (stream.ref_cycle + CHECK_START, stream.ref_cycle + CHECK_END, commit_low, commit_high))

    def classify(self, lane, cycle, beat):
        """Fold, counted discard and possible drop of one monitor beat."""
        reset_maybe = False
        for start, end in self.core_resets:
            if start <= cycle <= end + INIT_DISCARD_MIN:
                return NO, NO, NO
            if end + INIT_DISCARD_MIN < cycle <= end + INIT_DISCARD_MAX:
                reset_maybe = True
        for start, end in self.mon_resets[lane]:
            if start + MON_RESET_SETTLE <= cycle <= end + MON_RESET_RECOVER_MIN:
                return NO, NO, NO
            if start - BEAT_LATENCY_MAX <= cycle < start + MON_RESET_SETTLE:
                reset_maybe = True
            if end + MON_RESET_RECOVER_MIN < cycle <= end + MON_RESET_RECOVER_MAX:
                reset_maybe = True
        dropped = any(start <= cycle <= end for start, end in self.drop_zones[lane])
        definite = False
        possible = False
        for check_low, check_high, commit_low, commit_high in self.windows.get((lane, beat.rank), []):
            if cycle + BEAT_LATENCY_MIN >= check_high and cycle + BEAT_LATENCY_MAX <= commit_low:
                definite = True
            elif cycle + BEAT_LATENCY_MAX >= check_low and cycle + BEAT_LATENCY_MIN <= commit_high:
                possible = True
        drop = MAYBE if dropped else NO
        if beat.ignored:
            return NO, (MAYBE if definite or possible else NO), drop
        if definite:
            return NO, (MAYBE if reset_maybe or dropped else YES), drop
        if possible:
            return MAYBE, MAYBE, drop
        return (MAYBE if reset_maybe or dropped else YES), NO, drop

    # Filters and retrain codes

    def interval_due_low(self, start, end):
        for begin, finish, value in self.registers.segments(m.INTERVAL, start, end):
            if value:
                cycle = max(begin, start + value * m.INTERVAL_UNIT - 8)
                if cycle <= finish:
                    return cycle
        return None

    def check_filters(self):
        self.code_stats = {"decided": 0, "free_order": 0, "unknown": 0, "exact_retrains": 0}
        self.code_checks = []
        self.due_spans = []
        for lane in range(4):
            self.check_lane_filters(lane)
        for check in self.code_checks:
            if self.prefetch_known(check):
                self.check_codes_exact(check)
            else:
                self.check_codes(check.stream, check.filters, check.rank, check.interval_low)
        self.stats.update(self.code_stats)

    def prefetch_known(self, check):
        """True when the trace fixes the read edge of every prefetch read up to the
        schedules that the specification allows: the flag was set by one certain fold,
        no interval ran, every beat of the lane near the prefetch surely folded or
        surely did not, and a sequencer was free with no other rank due nearby."""
        rank = check.rank
        stream = check.stream
        by_flag = rank.flag_low is not None and (check.interval_low is None or rank.flag_low <= check.interval_low)
        if not by_flag or not rank.flag_sure or check.interval_low is not None:
            return False
        flag = rank.flag_capture
        if self.registers.between(m.INTERVAL, flag - 2 * m.INTERVAL_UNIT, flag + PREFETCH_MARGIN) != {0}:
            return False
        # A beat that may or may not fold must keep its port edges clear of the reads
        latest = m.prefetch_reads(flag, [cycle for cycle, _ in check.lane_folds], max(m.FOLD_LATENCIES),
                                  max(m.FIRST_READ_DELAYS))[-1]
        earliest = flag + min(m.FOLD_LATENCIES) + min(m.FIRST_READ_DELAYS)
        if any(fold == MAYBE and cycle + max(m.FOLD_LATENCIES) >= earliest and cycle + min(m.FOLD_LATENCIES) - 2 <= latest
               for cycle, fold in check.lane_folds):
            return False
        index = m.rank_index(stream.lane, stream.rank)
        busy = 0
        for other, start, end in self.due_spans:
            if other == index or end < flag - PREFETCH_MARGIN or start > flag + PREFETCH_MARGIN:
                continue
            if other // 2 == stream.lane or abs(start - flag) <= PREFETCH_MARGIN or abs(end - flag) <= PREFETCH_MARGIN:
                return False
            busy += 1
        return busy < self.num_seq

    def check_codes_exact(self, check):
        """Codes against the words as each prefetch schedule reads them; one schedule
        must explain all 80 codes."""
        stream = check.stream
        flag = check.rank.flag_capture
        captures = [cycle for cycle, fold in check.lane_folds if fold == YES]
        codes = stream.codes
        results = []
        for latency, first_read, reads in m.prefetch_schedules(flag, captures):
            expected = {}
            for bit in range(m.DATA_BITS):
                for direction in (m.READ, m.WRITE):
                    expected[(bit, direction)] = check.filters[(stream.rank, bit, direction)].seen_by(
                        reads[bit], latency)
            misses = [key for key, states in expected.items() if states is not None
                      and codes[m.update_position(key[1], key[0])] not in {m.filter_code(s) for s in states}]
            results.append((len(misses), latency, first_read, expected, misses))
        best = min(results, key=lambda result: result[0])
        for bit in range(m.DATA_BITS):
            for direction in (m.READ, m.WRITE):
                choices = [result[3][(bit, direction)] for result in results]
                if any(states is None for states in choices):
                    self.code_stats["unknown"] += 1
                elif len({m.filter_code(s) for states in choices for s in states}) == 1:
                    self.code_stats["decided"] += 1
                else:
                    self.code_stats["free_order"] += 1
        self.code_stats["exact_retrains"] += 1
        if best[0]:
            bit, direction = best[4][0]
            position = m.update_position(direction, bit)
            wanted = " or ".join(str(code) for code in sorted({m.filter_code(s) for result in results
                                                               for s in result[3][(bit, direction)] or ()}))
            self.error(stream.beats[position][0],
                       f"retrain of lane {stream.lane} rank {stream.rank}: {'write' if direction else 'read'} code of "
                       f"bit {bit} is {codes[position]}, model expects {wanted} (prefetch with capture latency "
                       f"{best[1]} and first read {best[2]} edges after the flag, {best[0]} codes differ)")

    def check_lane_filters(self, lane):
        agenda = []
        for cycle, beat in self.beats[lane]:
            agenda.append((cycle, 1, "beat", beat))
        for start, end in self.core_resets:
            if end != math.inf:
                agenda.append((end, 0, "reset", None))
        for stream in self.streams:
            if stream.lane == lane and stream.ref_cycle is not None:
                agenda.append((stream.ref_cycle + CHECK_END - BEAT_LATENCY_MIN, 2, "retrain", stream))
        for deferral in self.deferrals:
            if deferral.lane == lane:
                agenda.append((deferral.rise + 2, 2, "deferral", deferral))
        agenda.sort(key=lambda item: (item[0], item[1]))

        histories = {}
        ranks = [RankState(-math.inf, -math.inf), RankState(-math.inf, -math.inf)]

        def history(rank, bit, direction):
            key = (rank, bit, direction)
            if key not in histories:
                histories[key] = FilterHistory(frozenset([m.Filter()]))
            return histories[key]

        # Folds of the lane, which take the trim port
        lane_folds = []
        for cycle, beat in self.beats[lane]:
            if not beat.ignored:
                fold, _, _ = self.classify(lane, cycle, beat)
                if fold != NO:
                    lane_folds.append((cycle, fold))

        for cycle, _, kind, item in agenda:
            if kind == "reset":
                histories.clear()
                for rank_number, rank in enumerate(ranks):
                    if rank.flag_low is not None:
                        self.due_spans.append((m.rank_index(lane, rank_number), rank.flag_low, cycle))
                ranks = [RankState(cycle, cycle), RankState(cycle, cycle)]
            elif kind == "beat":
                fold, _, _ = self.classify(lane, cycle, item)
                if fold == NO:
                    continue
                filter_history = history(item.rank, item.bit, item.direction)
                states = fold_states(filter_history.latest(), item.error, fold == YES)
                filter_history.add(cycle, states)
                thresholds = self.registers.between(m.threshold_register(item.direction), cycle - THRESHOLD_SETTLE,
                                                    cycle + BEAT_LATENCY_MAX)
                threshold = min(thresholds)
                rank = ranks[item.rank]
                if rank.flag_low is None and (states is None or any(m.drifted(s, threshold) for s in states)):
                    rank.flag_low = cycle + BEAT_LATENCY_MIN
                    rank.flag_filter = ((item.rank, item.bit, item.direction), len(filter_history.entries))
                    rank.flag_capture = cycle
                    rank.flag_sure = (fold == YES and states is not None and len(thresholds) == 1
                                      and all(m.drifted(s, threshold) for s in states))
            else:
                rank_number = item.rank
                rise = item.ref_cycle if kind == "retrain" else item.rise
                rank = ranks[rank_number]
                interval_low = self.interval_due_low(rank.interval_start, rise)
                due = [value for value in (rank.flag_low, interval_low) if value is not None]
                if not due:
                    self.error(rise, f"{kind} of lane {lane} rank {rank_number}, which no fold could have flagged "
                                     "and whose interval did not run out")
                if kind == "deferral":
                    continue
                if item.cut or len(item.beats) != m.UPDATE_BEATS:
                    continue
                filters = {(rank_number, bit, direction): history(rank_number, bit, direction)
                           for bit in range(m.DATA_BITS) for direction in (m.READ, m.WRITE)}
                self.code_checks.append(CodeCheck(item, filters, rank, interval_low, lane_folds))
                starts = [value for value in (rank.flag_low, interval_low, rank.resync) if value is not None]
                self.due_spans.append((m.rank_index(lane, rank_number), min(due) if due else min(starts),
                                       item.last + COMMIT_END_MAX))
                codes = item.codes
                for bit in range(m.DATA_BITS):
                    for direction in (m.READ, m.WRITE):
                        code = codes[m.update_position(direction, bit)]
                        histories[(rank_number, bit, direction)] = FilterHistory(frozenset([m.Filter(code)]))
                ranks[rank_number] = RankState(item.ref_cycle + CHECK_END, item.last - 4)
        for rank_number, rank in enumerate(ranks):
            if rank.flag_low is not None:
                self.due_spans.append((m.rank_index(lane, rank_number), rank.flag_low, math.inf))

    def check_codes(self, stream, filters, rank, interval_low):
        bit_of_rise = m.ref_bit(stream.lane, stream.rank)
        previous_rise = self.latest_rise(bit_of_rise, stream.ref_cycle - 1)
        low = rank.resync
        by_flag = rank.flag_low is not None and (interval_low is None or rank.flag_low <= interval_low)
        due_low = rank.flag_low if by_flag else interval_low
        if due_low is not None:
            low = max(low, due_low)
        if previous_rise is not None:
            low = max(low, previous_rise - m.PREFETCH_MAX - 8)
        high = stream.ref_cycle + 2
        codes = stream.codes
        for bit in range(m.DATA_BITS):
            for direction in (m.READ, m.WRITE):
                key = (stream.rank, bit, direction)
                first = rank.flag_filter[1] if by_flag and rank.flag_filter and rank.flag_filter[0] == key else 0
                states, unknown = filters[key].candidates(low, high, first)
                position = m.update_position(direction, bit)
                actual = codes[position]
                expected = {m.filter_code(state) for state in states}
                if unknown:
                    self.code_stats["unknown"] += 1
                elif actual not in expected:
                    wanted = " or ".join(str(code) for code in sorted(expected))
                    self.error(stream.beats[position][0],
                               f"retrain of lane {stream.lane} rank {stream.rank}: {'write' if direction else 'read'} "
                               f"code of bit {bit} is {actual}, model expects {wanted}")
                elif len(expected) == 1:
                    self.code_stats["decided"] += 1
                else:
                    self.code_stats["free_order"] += 1

    # Notice counters

    def check_counters(self):
        counted = [[] for _ in range(4)]
        for lane in range(4):
            for cycle, beat in self.beats[lane]:
                _, discard, drop = self.classify(lane, cycle, beat)
                counted[lane].append((cycle, discard, drop))
        totals = {}
        saturated = {}
        for record in self.notices:
            port = record.port
            epoch = max((start for start, _ in self.core_resets if start <= record.cycle), default=-math.inf)
            key = (port, epoch)
            discards, drops = totals.get(key, (0, 0))
            discards += record.notice.discards
            drops += record.notice.drops
            totals[key] = (discards, drops)
            flags = saturated.setdefault(key, [False, False])
            flags[0] |= record.notice.discards == m.DISCARD_MAX
            flags[1] |= record.notice.drops == m.DROP_MAX
            beats = [entry for entry in counted[port] if entry[0] > epoch]
            for index, (name, total, column) in enumerate((("discards", discards, 1), ("drops", drops, 2))):
                if flags[index]:
                    continue
                low = sum(1 for entry in beats if entry[column] == YES
                          and entry[0] + BEAT_LATENCY_MAX < record.load_low)
                high = sum(1 for entry in beats if entry[column] != NO and entry[0] + BEAT_LATENCY_MIN <= record.cycle)
                if not low <= total <= high:
                    self.error(record.cycle, f"notices on port {port} have counted {total} {name} up to this one, "
                                             f"the trace allows {low} to {high}")

    # Hold, latency and defer decisions

    def check_holds(self):
        by_rank = [[] for _ in range(m.RANKS)]
        for request in self.requests:
            by_rank[request.rank].append(request)
        self.by_rank = by_rank
        for stream in self.streams:
            if stream.ref_cycle is None or stream.cut:
                continue
            index = m.rank_index(stream.lane, stream.rank)
            start = stream.ref_cycle
            for request in by_rank[index]:
                if request.released is None:
                    continue
                if self.rule and start + HOLD_QUIET_START <= request.released <= start + HOLD_QUIET_END:
                    self.error(request.released, f"header {request.value:016x} released while rank {index} was held "
                                                 f"(refresh started at {start})")
                elif request.accepted >= start + 3 and request.released < start + HOLD_QUIET_END:
                    self.error(request.released, f"header {request.value:016x} accepted during the hold of rank "
                                                 f"{index} was released before the hold ended")

    def check_latency(self):
        judged = 0
        held = 0
        worst = None
        deferrals = [(m.rank_index(d.lane, d.rank), d.rise) for d in self.deferrals]
        holds = [(m.rank_index(s.lane, s.rank), s.ref_cycle, s.last) for s in self.streams
                 if s.ref_cycle is not None and not s.cut]
        for request in self.requests:
            if request.released is None or request.lost or not self.rule:
                continue
            limits = self.registers.between(m.limit_register(request.request_class), request.accepted - 2,
                                            request.released)
            if min(limits) < m.MIN_LIMIT:
                continue
            if any(rank == request.rank and request.accepted <= rise <= request.released for rank, rise in deferrals):
                continue
            judged += 1
            latency = request.released - request.accepted
            limit = max(limits)
            if any(rank == request.rank and request.accepted <= last and request.released >= rise
                   for rank, rise, last in holds):
                held += 1
                if worst is None or latency - limit > worst[0] - worst[1]:
                    worst = (latency, limit)
            if latency > limit:
                self.error(request.released, f"{m.CLASS_NAMES[request.request_class]} header {request.value:016x} "
                                             f"released {latency} cycles after acceptance, class limit {limit}")
        self.stats["latency_judged"] = judged
        self.stats["latency_held"] = held
        self.stats["held_worst"] = worst

    def defer_bounds(self, rank, rise):
        check_low = rise + CHECK_START
        check_high = rise + CHECK_END
        possible = []
        definite = []
        for request in self.by_rank[rank]:
            if request.accepted > check_high - 3:
                break
            gone = request.released if request.released is not None else (
                request.lost_at if request.lost else math.inf)
            if gone < check_low:
                continue
            possible.append(request)
            if request.accepted <= check_low - 5 and gone > check_high:
                definite.append(request)
        # The port's pin and skid registers can hold the two oldest outside the ring.
        definite = definite[2:]
        must_pass = True
        must_fail = False
        reasons = []
        for request_class in range(3):
            limits = self.registers.between(m.limit_register(request_class), rise - 4, rise + CHECK_END)
            oldest_possible = next((r for r in possible if r.request_class == request_class), None)
            oldest_definite = next((r for r in definite if r.request_class == request_class), None)
            true_high = check_high - oldest_possible.accepted if oldest_possible else None
            true_low = check_low - oldest_definite.accepted if oldest_definite else None
            age_high = true_high + m.AGE_EXCESS_MAX if true_high is not None else 0
            age_low = true_low if true_low is not None else 0
            saturated_possible = age_high >= m.SATURATION_AGE
            saturated_definite = true_low is not None and true_low >= m.SATURATION_AGE + 8
            if (saturated_possible or min(limits) < m.MIN_LIMIT
                    or m.release_bound(age_high, len(possible)) > min(limits)):
                must_pass = False
            if (saturated_definite or max(limits) < m.MIN_LIMIT
                    or m.release_bound(age_low, len(definite)) > max(limits)):
                must_fail = True
                reasons.append(f"{m.CLASS_NAMES[request_class]} (age at least {age_low}, {len(definite)} entries, "
                               f"limit {max(limits)})")
        return must_pass, must_fail, reasons

    def check_defer_decisions(self):
        decided = 0
        for stream in self.streams:
            if stream.ref_cycle is None:
                continue
            must_pass, must_fail, reasons = self.defer_bounds(m.rank_index(stream.lane, stream.rank), stream.ref_cycle)
            decided += must_pass or must_fail
            if must_fail:
                self.error(stream.ref_cycle, f"retrain of lane {stream.lane} rank {stream.rank} went ahead although "
                                             f"the defer check fails for {', '.join(reasons)}")
        for deferral in self.deferrals:
            must_pass, must_fail, _ = self.defer_bounds(m.rank_index(deferral.lane, deferral.rank), deferral.rise)
            decided += must_pass or must_fail
            if must_pass:
                self.error(deferral.cycle, f"rank {deferral.rank} of lane {deferral.lane} deferred although every "
                                           "class passes the defer check")
        self.stats["defer_decided"] = decided

    def check(self):
        if not self.events:
            self.error(0, "the run has no TRACE events")
            return
        self.build_timelines()
        self.build_streams()
        self.check_requests()
        self.check_notices()
        self.build_beat_context()
        self.check_filters()
        self.check_counters()
        self.check_holds()
        self.check_latency()
        self.check_defer_decisions()
        if self.run.verdict == "BENCH FAIL":
            if self.errors:
                self.error(self.end, "the bench printed BENCH FAIL")
            else:
                self.error(self.end, f"the bench printed BENCH FAIL, although its trace agrees with the model: "
                                     f"{self.summary()}")

    def summary(self):
        stats = self.stats
        worst = stats.get("held_worst")
        worst_text = f", worst held request {worst[0]} of {worst[1]} cycles" if worst else ""
        rule_text = "" if self.rule else ", limits not judged (--stalls)"
        return (f"{stats.get('headers', 0)} headers released in order, {stats.get('config_packets', 0)} configuration "
                f"packets, {stats.get('notices', 0)} notices, {stats.get('retrains', 0)} retrains and "
                f"{stats.get('deferrals', 0)} deferrals; update codes {stats.get('decided', 0)} decided "
                f"({stats.get('exact_retrains', 0)} retrains with known prefetch reads), "
                f"{stats.get('free_order', 0)} within the free order, {stats.get('unknown', 0)} undecidable; "
                f"{stats.get('latency_judged', 0)} latencies judged ({stats.get('latency_held', 0)} held{worst_text})"
                f"{rule_text}; {stats.get('defer_decided', 0)} defer decisions decided")


def check_runs(runs, stalls, num_seq, require_pass=False):
    failed = False
    for run in runs:
        checker = Checker(run, stalls=stalls, num_seq=num_seq)
        checker.check()
        if require_pass and run.verdict != "BENCH PASS" and not checker.errors:
            checker.error(checker.end, "the bench did not print BENCH PASS")
        if checker.errors:
            failed = True
            errors = sorted(checker.errors, key=lambda error: error[0])
            cycle, text = errors[0]
            print(f"check_trace: FAIL run {run.name}: cycle {cycle}: {text}")
            for cycle, text in errors[1:6]:
                print(f"  also at cycle {cycle}: {text}")
            if len(errors) > 6:
                print(f"  and {len(errors) - 6} more")
        else:
            print(f"check_trace: PASS run {run.name}: {checker.summary()}")
    return failed


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a testbench trace against the MRC reference model.")
    parser.add_argument("trace", nargs="?", default="-", help="trace file, or - for standard input")
    parser.add_argument("--stalls", action="store_true",
                        help="the run breaks the controller ready rule, so class limits are not judged")
    parser.add_argument("--num-seq", type=int, default=2, help="NUM_SEQ of the design under test")
    parser.add_argument("--bench", help="bench binary to run with +trace and the plusargs that follow")
    parser.add_argument("--timeout", type=int, default=600)
    arguments, plusargs = parser.parse_known_args(argv)

    if arguments.bench and arguments.trace != "-":
        plusargs.insert(0, arguments.trace)

    try:
        if arguments.bench:
            result = subprocess.run([arguments.bench, "+trace", *plusargs], capture_output=True, text=True,
                                    timeout=arguments.timeout)
            if result.returncode:
                print(f"check_trace: FAIL: bench exited with status {result.returncode}")
                print(result.stderr[-2000:], file=sys.stderr)
                return 1
            lines = result.stdout.splitlines()
        elif plusargs:
            parser.error(f"unknown arguments {' '.join(plusargs)}")
        elif arguments.trace == "-":
            lines = sys.stdin.read().splitlines()
        else:
            with open(arguments.trace) as handle:
                lines = handle.read().splitlines()
        runs = parse_trace(lines)
    except (TraceError, OSError, subprocess.TimeoutExpired) as problem:
        print(f"check_trace: FAIL: {problem}")
        return 1
    return 1 if check_runs(runs, arguments.stalls, arguments.num_seq, require_pass=bool(arguments.bench)) else 0


if __name__ == "__main__":
    sys.exit(main())
