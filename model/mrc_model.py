# Reference model of the MRC block at its ports

from collections import deque
from dataclasses import dataclass

# Request classes
READ = 0
WRITE = 1
MAINTENANCE = 2
CLASS_NAMES = ("read", "write", "maintenance")

CONFIG_OPCODE = 0xF
SUBCHANNELS = 4
RANKS = 8

# Retrain and defer check constants
HOLD_CYCLES = 164
CHECK_CYCLES = 2
CHECK_HOLD = CHECK_CYCLES + HOLD_CYCLES
CHECK_DRAIN = 4
RING_PLACES = 130
CHECK_SLACK = 8
AGE_OFFSET = 6
AGE_EXCESS_MAX = 70
SATURATION_AGE = 512
RING_FULL_LEVEL = 120
UPDATE_BEATS = 80
DATA_BITS = 40
PREFETCH_MAX = 120
STREAM_MAX = 172
INTERVAL_UNIT = 1024

# Trim words
INIT_CODE = 128
CODE_MAX = 255
COUNT_MAX = 255
DRIFT_MIN_COUNT = 4

# Notices
NOTICE_DONE = 1
NOTICE_DEFER = 2
NOTICE_KINDS = {NOTICE_DONE: "done", NOTICE_DEFER: "deferred"}
DROP_MAX = 255
DISCARD_MAX = 65535


def minimum_limit():
    return CHECK_HOLD + CHECK_DRAIN * RING_PLACES + CHECK_SLACK + AGE_OFFSET


MIN_LIMIT = minimum_limit()


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# Host headers

def opcode_class(opcode):
    if opcode <= 0x7:
        return READ
    if opcode <= 0xB:
        return WRITE
    if opcode <= 0xE:
        return MAINTENANCE
    return None


@dataclass(frozen=True)
class Header:
    value: int

    @property
    def opcode(self):
        return (self.value >> 60) & 0xF

    @property
    def tag(self):
        return (self.value >> 48) & 0xFFF

    @property
    def address(self):
        return self.value & ((1 << 48) - 1)

    @property
    def is_config(self):
        return self.opcode == CONFIG_OPCODE

    @property
    def subchannel(self):
        return (self.address >> 6) & 0x3

    @property
    def rank(self):
        return (self.address >> 8) & 0x1

    @property
    def rank_index(self):
        return rank_index(self.subchannel, self.rank)

    @property
    def port(self):
        return self.subchannel

    @property
    def request_class(self):
        return opcode_class(self.opcode)


def make_header(opcode, tag, address):
    return ((opcode & 0xF) << 60) | ((tag & 0xFFF) << 48) | (address & ((1 << 48) - 1))


def rank_index(subchannel, rank):
    return 2 * subchannel + rank


def ref_bit(subchannel, rank):
    return rank_index(subchannel, rank)


# Configuration packets and registers

READ_THRESHOLD = 0
WRITE_THRESHOLD = 1
INTERVAL = 2
READ_LIMIT = 3
WRITE_LIMIT = 4
MAINTENANCE_LIMIT = 5
REGISTER_NAMES = ("read drift threshold", "write drift threshold", "retrain interval",
                  "read hold limit", "write hold limit", "maintenance hold limit")
REGISTER_MASKS = (0xFFFF, 0xFFFF, 0xFFFF, 0x3FF, 0x3FF, 0x3FF)
REGISTER_RESET = (128, 128, 0, 1023, 1023, 1023)


def limit_register(request_class):
    return READ_LIMIT + request_class


def threshold_register(direction):
    return READ_THRESHOLD + direction


def config_packet(register, value):
    return (CONFIG_OPCODE << 60) | ((register & 0xF) << 56) | (value & 0xFFFF)


def decode_config(value):
    """Register number and masked value, or None for a packet without effect."""
    register = (value >> 56) & 0xF
    if register >= len(REGISTER_NAMES):
        return None
    return register, value & REGISTER_MASKS[register]


class ConfigRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = list(REGISTER_RESET)

    def apply(self, packet):
        decoded = decode_config(packet)
        if decoded is not None:
            register, value = decoded
            self.values[register] = value
        return decoded

    def threshold(self, direction):
        return self.values[threshold_register(direction)]

    def limit(self, request_class):
        return self.values[limit_register(request_class)]

    def limits(self):
        return [self.limit(c) for c in range(3)]

    @property
    def interval_cycles(self):
        return self.values[INTERVAL] * INTERVAL_UNIT


# Hold rings and release ports

class HoldRings:
    """Per-rank FIFO order of accepted requests; the order between ranks is free."""

    def __init__(self):
        self.rings = [deque() for _ in range(RANKS)]

    def accept(self, value, cycle=0):
        header = Header(value)
        if header.is_config:
            return None
        self.rings[header.rank_index].append((value, cycle))
        return header.rank_index

    def occupancy(self, index):
        return len(self.rings[index])

    def release(self, port, value):
        """Returns None when the release is legal, else the reason."""
        header = Header(value)
        if header.is_config:
            return "opcode 0xF on a release port is a notice, not a request"
        if header.port != port:
            return f"address maps to port {header.port}, released on port {port}"
        ring = self.rings[header.rank_index]
        for position, (waiting, _) in enumerate(ring):
            if waiting == value:
                if position:
                    return f"released ahead of {position} earlier header(s) of rank {header.rank_index}"
                ring.popleft()
                return None
        return "never accepted or released twice"


# Notices

@dataclass(frozen=True)
class Notice:
    kind: int
    subchannel: int
    rank: int
    drops: int
    discards: int


def encode_notice(notice):
    return ((CONFIG_OPCODE << 60) | ((notice.kind & 0xF) << 56) | ((notice.subchannel & 0x3) << 54)
            | ((notice.rank & 0x1) << 53) | ((notice.drops & 0xFF) << 32)
            | ((notice.discards & 0xFFFF) << 16))


def decode_notice(value, port=None):
    """The notice fields and a list of format faults."""
    notice = Notice(kind=(value >> 56) & 0xF, subchannel=(value >> 54) & 0x3, rank=(value >> 53) & 0x1,
                    drops=(value >> 32) & 0xFF, discards=(value >> 16) & 0xFFFF)
    faults = []
    if (value >> 60) != CONFIG_OPCODE:
        faults.append(f"opcode {value >> 60:x}, expected f")
    if notice.kind not in NOTICE_KINDS:
        faults.append(f"kind {notice.kind}, expected 1 or 2")
    if port is not None and notice.subchannel != port:
        faults.append(f"subchannel field {notice.subchannel} on port {port}")
    if (value >> 40) & 0x1FFF:
        faults.append("bits 52:40 not zero")
    if value & 0xFFFF:
        faults.append("bits 15:0 not zero")
    return notice, faults


# Monitor and update beats

@dataclass(frozen=True)
class MonitorBeat:
    direction: int
    rank: int
    bit: int
    error: int

    @property
    def ignored(self):
        return self.bit >= DATA_BITS


def decode_monitor(value):
    return MonitorBeat(direction=(value >> 15) & 1, rank=(value >> 14) & 1, bit=(value >> 8) & 0x3F,
                       error=signed(value, 8))


def encode_monitor(direction, rank, bit, error):
    return ((direction & 1) << 15) | ((rank & 1) << 14) | ((bit & 0x3F) << 8) | (error & 0xFF)


@dataclass(frozen=True)
class UpdateBeat:
    direction: int
    rank: int
    bit: int
    code: int


def decode_update(value):
    return UpdateBeat(direction=(value >> 15) & 1, rank=(value >> 14) & 1, bit=(value >> 8) & 0x3F,
                      code=value & 0xFF)


def encode_update(direction, rank, bit, code):
    return ((direction & 1) << 15) | ((rank & 1) << 14) | ((bit & 0x3F) << 8) | (code & 0xFF)


def update_position(direction, bit):
    return 2 * bit + direction


# Filters

@dataclass(frozen=True)
class Filter:
    code: int = INIT_CODE
    acc: int = 0
    count: int = 0


def fold(state, error):
    acc = signed(state.acc - (state.acc >> 2) + error, 16)
    return Filter(state.code, acc, min(state.count + 1, COUNT_MAX))


def drifted(state, threshold):
    return abs(state.acc) >= threshold and state.count >= DRIFT_MIN_COUNT


def new_code(code, acc):
    return clamp(code + ((acc + 32) >> 6), 0, CODE_MAX)


def filter_code(state):
    return new_code(state.code, state.acc)


@dataclass(frozen=True)
class TrimWord:
    read: Filter = Filter()
    write: Filter = Filter()

    def direction(self, direction):
        return self.write if direction else self.read


def pack_word(word):
    return ((word.write.code & 0xFF) << 56 | (word.write.acc & 0xFFFF) << 40 | (word.write.count & 0xFF) << 32
            | (word.read.code & 0xFF) << 24 | (word.read.acc & 0xFFFF) << 8 | (word.read.count & 0xFF))


def unpack_word(value):
    write = Filter((value >> 56) & 0xFF, signed(value >> 40, 16), (value >> 32) & 0xFF)
    read = Filter((value >> 24) & 0xFF, signed(value >> 8, 16), value & 0xFF)
    return TrimWord(read, write)


def word_address(rank, bit):
    return 64 * rank + bit


class TrimTable:
    """Trim table of one subchannel with the drift flags of its two ranks."""

    def __init__(self):
        self.initialize()

    def initialize(self):
        self.words = [TrimWord() for _ in range(128)]
        self.drift = [False, False]

    def fold_beat(self, beat, threshold):
        if beat.ignored:
            return False
        address = word_address(beat.rank, beat.bit)
        word = self.words[address]
        state = fold(word.direction(beat.direction), beat.error)
        if beat.direction:
            self.words[address] = TrimWord(word.read, state)
        else:
            self.words[address] = TrimWord(state, word.write)
        if drifted(state, threshold):
            self.drift[beat.rank] = True
        return self.drift[beat.rank]

    def prefetch(self, rank):
        return [self.words[word_address(rank, bit)] for bit in range(DATA_BITS)]

    def commit(self, rank, codes):
        for bit in range(DATA_BITS):
            read_code = codes[update_position(READ, bit)]
            write_code = codes[update_position(WRITE, bit)]
            self.words[word_address(rank, bit)] = TrimWord(Filter(read_code), Filter(write_code))
        self.drift[rank] = False


# Prefetch timing, in core_clk edges. A beat is written to its trim word 9 or 10 edges
# after the mon_clk edge that captures it, one value for every beat of a lane, and
# takes the trim port at its read edge, two before the write. The first prefetch read
# takes the first free edge from 6 or 7 edges after the write that set the flag, when
# a sequencer is free, no other rank is due and no retrain runs on the subchannel.

FOLD_LATENCIES = (9, 10)
FIRST_READ_DELAYS = (6, 7)


def prefetch_reads(flag_capture, lane_captures, latency, first_read):
    """Read edges of the 40 prefetch reads, in bit order."""
    taken = set()
    for capture in lane_captures:
        taken.update((capture + latency - 2, capture + latency))
    edge = flag_capture + latency + first_read
    reads = []
    while len(reads) < DATA_BITS:
        if edge not in taken:
            reads.append(edge)
        edge += 1
    return reads


def prefetch_schedules(flag_capture, lane_captures):
    """Every schedule that the specification allows, as (latency, first read, read edges)."""
    return [(latency, first_read, prefetch_reads(flag_capture, lane_captures, latency, first_read))
            for latency in FOLD_LATENCIES for first_read in FIRST_READ_DELAYS]


def prefetch_sees(beat_capture, read_edge, latency):
    """True when the read finds the word written by the beat."""
    return beat_capture + latency < read_edge


def retrain_codes(words):
    """The 80 new codes in update beat order from the 40 prefetched words of a rank."""
    codes = []
    for word in words:
        codes.append(filter_code(word.read))
        codes.append(filter_code(word.write))
    return codes


def update_stream(rank, words):
    beats = []
    for position, code in enumerate(retrain_codes(words)):
        beats.append(encode_update(position % 2, rank, position // 2, code))
    return beats


# Class ages and the defer check

class ClassAges:
    """Epoch counters of one ring, as the ring keeps them for the defer check."""

    EPOCHS = 8
    EPOCH_CYCLES = 64

    def __init__(self):
        self.counts = [[0] * self.EPOCHS for _ in range(3)]
        self.overflow = [0] * 3
        self.epoch = 0

    def advance(self, cycle):
        epoch = (cycle >> 6) & 0x7
        while self.epoch != epoch:
            self.epoch = (self.epoch + 1) % self.EPOCHS
            for request_class in range(3):
                self.overflow[request_class] += self.counts[request_class][self.epoch]
                self.counts[request_class][self.epoch] = 0

    def enter(self, request_class, cycle):
        self.advance(cycle)
        self.counts[request_class][self.epoch] += 1

    def leave(self, request_class, cycle):
        self.advance(cycle)
        if self.overflow[request_class]:
            self.overflow[request_class] -= 1
            return
        for distance in range(self.EPOCHS - 1, -1, -1):
            epoch = (self.epoch - distance) % self.EPOCHS
            if self.counts[request_class][epoch]:
                self.counts[request_class][epoch] -= 1
                return
        raise ValueError("departure from an empty class")

    def bound(self, request_class, cycle):
        """Age bound and saturation of a class at this cycle."""
        self.advance(cycle)
        if self.overflow[request_class]:
            return SATURATION_AGE, True
        phase = cycle & 0x3F
        for distance in range(self.EPOCHS - 1, -1, -1):
            if self.counts[request_class][(self.epoch - distance) % self.EPOCHS]:
                return self.EPOCH_CYCLES * distance + phase + AGE_OFFSET, False
        return 0, False


# The exact cycle of the defer check. The rings count cycles from zero in the cycle
# after the third core_clk edge that follows the release of core_rst_n. A header
# accepted at edge t (hdr_valid and hdr_ready sampled high at t) is counted in the
# epoch of the cycle after edge t + 2 and in the occupancy from edge t + 3. The check
# of a refresh first sampled high at edge E takes the age bound of the cycle after E,
# and the occupancy and limits of the cycle after E + 1.

def ring_count(edge, release_edge):
    """Cycle counter of the rings in the cycle after an edge."""
    return (edge - release_edge - 3) % (ClassAges.EPOCHS * ClassAges.EPOCH_CYCLES)


def arrival_count(accept_edge, release_edge):
    """Counter value with which a header accepted at this edge enters its ring."""
    return ring_count(accept_edge + 2, release_edge)


def age_bound_at(arrivals, check_edge, release_edge):
    """Age bound of one class at the check of edge E, from the accept edges of its
    entries still in the ring; 0 when it has none."""
    if not arrivals:
        return 0
    count = ring_count(check_edge, release_edge)
    epoch = count // ClassAges.EPOCH_CYCLES
    oldest = min(arrivals)
    oldest_epoch = arrival_count(oldest, release_edge) // ClassAges.EPOCH_CYCLES
    distance = (epoch - oldest_epoch) % ClassAges.EPOCHS
    return ClassAges.EPOCH_CYCLES * distance + count % ClassAges.EPOCH_CYCLES + AGE_OFFSET


def release_bound(age, occupancy):
    """Latest release, in cycles after acceptance, of a request already in the ring."""
    return age + CHECK_HOLD + CHECK_DRAIN * occupancy + CHECK_SLACK


def class_passes(limit, age, saturated, occupancy):
    if saturated or age >= SATURATION_AGE:
        return False
    if limit < MIN_LIMIT:
        return False
    return release_bound(age, occupancy) <= limit


def defer_check(limits, ages, saturated, occupancy):
    """True when the retrain may go ahead, and the list of failing classes."""
    failing = [c for c in range(3) if not class_passes(limits[c], ages[c], saturated[c], occupancy)]
    return not failing, failing


def interval_due(start, interval_register, cycle):
    return interval_register != 0 and cycle - start >= interval_register * INTERVAL_UNIT
