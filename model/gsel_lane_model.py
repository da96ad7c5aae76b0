"""Reference model of a Rognac-GSEL lane and of the gsel_part partition.

Sample-level functions (raw_code, stored_code, window_code, gain_of, parity_bit,
parity_ok, store_word, correct, lane_sample, lane_event) compute what one lane
delivers for one trigger. partition_outputs() adds the cycle relations of the
partition ports: frames from adc_frame, the trigger edge E0, register writes
through the cfg bus and resets. Edges are counted as the bench counts them: the
inputs of edge k are the values that the port flops capture at rising edge k.
"""

import math
from dataclasses import dataclass, field
from fractions import Fraction

DEPTH = 56
CODE_BITS = 14
CODE_MAX = (1 << CODE_BITS) - 1
RATIO_MAX = 0xFFFF
RATIO_ONE = 0x0800
SAMPLE_BITS = 20
SAMPLE_MASK = (1 << SAMPLE_BITS) - 1
LANE_SAMPLE_MASK = (1 << 23) - 1

LANE_CHANNELS = 4
GAINS = 3
WINDOW_SAMPLES = 8
LOOK = 2
OUTPUTS_PER_EVENT = LANE_CHANNELS * WINDOW_SAMPLES
FIRST_OUTPUT_EDGE = 7
OUTPUT_STEP = 4
READOUT_EDGES = 128

LAT_RESET = 14
LAT_MIN = 11
THRESHOLD_RESET = CODE_MAX
PEDESTAL_RESET = 0
RATIO_RESET = RATIO_ONE

WRITE_DELAY = 2
READ_DELAY = 2
# edges from E0 to the edge after which a channel's pedestal and ratio are taken, per lane channel
CALIBRATION_EDGE = 1
DECISION_STEP = 32
RESET_RELEASE_EDGES = 2
MIN_RESET_NS = 400.0
STORE_DELAY_MAX = 8

LANE_ADDRESS_LAT = 0x00
LANE_ADDRESS_TEST = 0x01

REGISTER_KINDS = ("threshold", "pedestal", "ratio")


class AmbiguousCase(ValueError):
    """Stimulus whose outcome the specification leaves open, or that it forbids."""


def lat_max(depth=DEPTH):
    """Largest legal LAT for a raw store of depth samples per channel."""
    return depth - 26


def armed_edges(depth=DEPTH):
    """Cycles from the top's synchronized rst_n release to ARMED."""
    return 4 * depth + 16


def lat_legal(value, depth=DEPTH):
    """True when a LAT value is inside the legal range."""
    return LAT_MIN <= value <= lat_max(depth)


def split_adc(word):
    """Split a 42-bit lane word into its (high, medium, low) 14-bit codes."""
    return (word & CODE_MAX, (word >> 14) & CODE_MAX, (word >> 28) & CODE_MAX)


def join_adc(high, medium, low):
    """Pack three 14-bit codes into a 42-bit lane word."""
    return (high & CODE_MAX) | ((medium & CODE_MAX) << 14) | ((low & CODE_MAX) << 28)


def raw_code(high, medium, low, thr_h, thr_m, thr_l):
    """Saturation code of one channel-sample: 0 high usable, 1 medium, 2 low, 3 low saturated."""
    if high < thr_h:
        return 0
    if medium < thr_m:
        return 1
    if low < thr_l:
        return 2
    return 3


def stored_code(raw, n):
    """Code array entry of sample n: max of raw codes n-2 to n+2 (raw maps sample to code)."""
    return max(raw[m] for m in range(n - LOOK, n + LOOK + 1))


def stored_codes(raw):
    """Code array contents for a list of raw codes; samples outside the list count as 0."""
    padded = [0] * LOOK + list(raw) + [0] * LOOK
    return [max(padded[n:n + 2 * LOOK + 1]) for n in range(len(raw))]


def window_code(raw, w0):
    """Window code W of the window starting at w0: max of raw codes w0-2 to w0+9."""
    return max(stored_code(raw, n) for n in range(w0, w0 + WINDOW_SAMPLES))


def gain_of(code):
    """Selected gain for a window code: 0 high, 1 medium, 2 low (3 reads as low)."""
    return min(code, 2)


def parity_bit(code):
    """Odd parity bit of a 14-bit code: the 15 stored bits hold an odd number of ones."""
    return 1 - (bin(code & CODE_MAX).count("1") & 1)


def parity_ok(code, parity):
    """True when the 14-bit code and its stored parity bit pass the odd parity check."""
    return (bin(code & CODE_MAX).count("1") + (parity & 1)) % 2 == 1


def store_word(high, medium, low, inject=False):
    """48-bit raw store word; inject inverts every parity bit, as TEST.PARITY_INJECT does."""
    word = 0
    for index, code in enumerate((high, medium, low)):
        parity = parity_bit(code) ^ int(bool(inject))
        word |= ((code & CODE_MAX) | (parity << CODE_BITS)) << (15 * index)
    return word


def split_word(word):
    """Unpack a raw store word into three (code, parity) pairs, high gain first."""
    return tuple(((word >> (15 * index)) & CODE_MAX, (word >> (15 * index + 14)) & 1)
                 for index in range(GAINS))


def correct(code, pedestal, ratio):
    """Corrected sample ((code - pedestal) * ratio + 1024) >> 11 as a signed integer."""
    return ((code - pedestal) * ratio + 1024) >> 11


def to_signed(value, bits=SAMPLE_BITS):
    """Two's complement value of an unsigned field."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lane_sample(parity_error, code, corrected):
    """23-bit lane output {parity_error, window code, 20-bit corrected sample}."""
    return ((parity_error & 1) << 22) | ((code & 3) << 20) | (corrected & SAMPLE_MASK)


def split_sample(sample):
    """Fields (parity_error, window code, signed corrected sample) of a 23-bit lane output."""
    return ((sample >> 22) & 1, (sample >> 20) & 3, to_signed(sample))


@dataclass
class LaneSettings:
    """Per-channel thresholds, pedestals and ratios of one lane ([channel][gain]) and the inject flag."""

    thresholds: list = field(default_factory=lambda: [[THRESHOLD_RESET] * GAINS for _ in range(LANE_CHANNELS)])
    pedestals: list = field(default_factory=lambda: [[PEDESTAL_RESET] * GAINS for _ in range(LANE_CHANNELS)])
    ratios: list = field(default_factory=lambda: [[RATIO_RESET] * GAINS for _ in range(LANE_CHANNELS)])
    inject: bool = False


def channel_window(codes, raw, w0, pedestals, ratios, inject=False):
    """Eight outputs of one channel: codes[n] = (high, medium, low), raw[n] = raw code."""
    code = window_code(raw, w0)
    gain = gain_of(code)
    samples = []
    for n in range(w0, w0 + WINDOW_SAMPLES):
        value = correct(codes[n][gain], pedestals[gain], ratios[gain])
        samples.append(lane_sample(int(bool(inject)), code, value))
    return samples


def lane_event(frames, n0, lat, settings=None):
    """The 32 outputs of one lane for a trigger whose newest frame is n0.

    frames[n][c] is the 42-bit word of lane channel c in frame n, and must cover
    frames n0 - lat - 2 to n0 - lat + 9. Output j is channel j // 8, sample
    w0 + j % 8, with w0 = n0 - lat.
    """
    settings = settings or LaneSettings()
    w0 = n0 - lat
    outputs = []
    for channel in range(LANE_CHANNELS):
        codes = {}
        raw = {}
        for n in range(w0 - LOOK, w0 + WINDOW_SAMPLES + LOOK):
            codes[n] = split_adc(frames[n][channel])
            raw[n] = raw_code(*codes[n], *settings.thresholds[channel])
        outputs += channel_window(codes, raw, w0, settings.pedestals[channel],
                                  settings.ratios[channel], settings.inject)
    return outputs


def output_edge(e0, j):
    """Edge at which output j of a trigger captured at edge e0 is presented."""
    return e0 + FIRST_OUTPUT_EDGE + OUTPUT_STEP * j


def decode_address(address):
    """Register key of a cfg address, or None where reads give 0 and writes are ignored.

    Keys: ("threshold" | "pedestal" | "ratio", local channel 0..7, gain), ("lat",), ("inject",).
    """
    if address & 0x80:
        channel = (address >> 4) & 7
        index = address & 0xF
        if index < 9:
            return (REGISTER_KINDS[index // 3], channel, index % 3)
        return None
    if address == LANE_ADDRESS_LAT:
        return ("lat",)
    if address == LANE_ADDRESS_TEST:
        return ("inject",)
    return None


def channel_address(channel, kind, gain):
    """cfg address of a channel register (local channel 0..7)."""
    return 0x80 | (channel << 4) | (REGISTER_KINDS.index(kind) * 3 + gain)


def all_keys():
    """Every register of a partition."""
    return [(kind, channel, gain) for kind in REGISTER_KINDS
            for channel in range(2 * LANE_CHANNELS) for gain in range(GAINS)] + [("lat",), ("inject",)]


def reset_value(key):
    """Value of a register after reset."""
    return {"threshold": THRESHOLD_RESET, "pedestal": PEDESTAL_RESET, "ratio": RATIO_RESET,
            "lat": LAT_RESET, "inject": 0}[key[0]]


def register_mask(key):
    """Implemented bits of a register."""
    return {"threshold": CODE_MAX, "pedestal": CODE_MAX, "ratio": RATIO_MAX,
            "lat": 0x3F, "inject": 1}[key[0]]


@dataclass
class Expected:
    """One expected lane output: any of values, compared under mask."""

    edge: int
    lane: int
    values: tuple
    mask: int = LANE_SAMPLE_MASK
    event: int = 0
    index: int = 0

    @property
    def sample(self):
        return self.values[0]


@dataclass
class ReadResult:
    """Expected cfg_rdata of a read captured at edge, shown from edge + 2."""

    edge: int
    address: int
    value: int


@dataclass
class PartitionResult:
    outputs: list
    reads: list
    accepted: list
    ignored: list


class RingStream:
    """ADC stream that drives entries[(k + shift) mod len] at edge k, with adc_frame where k + shift is a multiple of 4.

    shifts lists (edge, shift) pairs, each applying from its edge on; the shift starts at 0.
    """

    def __init__(self, entries, shifts=()):
        if len(entries) % LANE_CHANNELS:
            raise ValueError("ring length must be a multiple of 4")
        self.entries = entries
        self.shifts = sorted(shifts)

    def shift_at(self, edge):
        shift = 0
        for first, value in self.shifts:
            if edge >= first:
                shift = value
        return shift

    def __getitem__(self, edge):
        position = edge + self.shift_at(edge)
        lane0, lane1 = self.entries[position % len(self.entries)]
        return (int(position % LANE_CHANNELS == 0), lane0, lane1)


class Timeline:
    """Values of one register over edges. A change at edge k is held from edge k on, so logic
    that samples the register at edge k + 1 is the first to see it."""

    def __init__(self, key):
        self.key = key
        self.changes = [(-10**9, reset_value(key))]

    def add(self, edge, value):
        self.changes.append((edge, value))

    def value_after(self, edge):
        """Value held between edge and edge + 1."""
        value = self.changes[0][1]
        for change, changed_value in self.changes:
            if change <= edge:
                value = changed_value
        return value


def frame_starts(stream, end, resets=()):
    """Edges of channel 0 of every frame up to end, from adc_frame and the cycles between.

    resets holds (first, last) edges of internal reset; the channel order restarts at the
    first adc_frame after each.
    """
    starts = []
    last = None
    for edge in range(end + 1):
        if any(first <= edge <= final for first, final in resets):
            last = None
            continue
        frame = stream[edge][0]
        if frame:
            if last is not None and (edge - last) % LANE_CHANNELS:
                raise AmbiguousCase(f"adc_frame at edge {edge} breaks the channel order")
            last = edge
        if last is not None and (edge - last) % LANE_CHANNELS == 0:
            starts.append(edge)
    return starts


def newest_frame(starts, e0):
    """Index n0 of the most recent frame whose channel-0 edge is at or before e0."""
    low, high = 0, len(starts) - 1
    if high < 0 or starts[0] > e0:
        raise AmbiguousCase(f"no frame before edge {e0}")
    while low < high:
        middle = (low + high + 1) // 2
        if starts[middle] <= e0:
            low = middle
        else:
            high = middle - 1
    return low


def partition_outputs(stream, triggers, writes=(), reads=(), resets=(), depth=DEPTH, end=None):
    """Expected outputs of gsel_part.

    stream[k] = (adc_frame, adc_lane0, adc_lane1) at edge k; triggers are the edges
    E0 at which trig=1 is captured; writes are (edge, address, data) and reads
    (edge, address) cfg accesses as captured at the port flop; resets are
    (assert_edge, release_edge) with rst_n low at the edges in between. Returns
    a PartitionResult whose outputs are Expected records sorted by edge and lane.
    """
    events = sorted([(a, 0, "reset", (a, r)) for a, r in resets]
                    + [(c, 1, "write", (c, addr, data)) for c, addr, data in writes]
                    + [(e, 2, "trigger", e) for e in triggers]
                    + [(c, 3, "read", (c, addr)) for c, addr in reads])
    if end is None:
        end = max([e for e, *_ in events] + [0]) + FIRST_OUTPUT_EDGE + OUTPUT_STEP * OUTPUTS_PER_EVENT + 8
    reset_spans = [(first, release + RESET_RELEASE_EDGES - 1) for first, release in resets]
    starts = frame_starts(stream, end, reset_spans)

    timelines = {}

    def timeline(key):
        if key not in timelines:
            timelines[key] = Timeline(key)
        return timelines[key]

    def in_reset(edge):
        return any(first <= edge <= last for first, last in reset_spans)

    def last_release(edge):
        released = [last + 1 for first, last in reset_spans if last < edge]
        return max(released) if released else None

    access_edges = sorted([c for c, _, _ in writes] + [c for c, _ in reads])
    for before, after in zip(access_edges, access_edges[1:]):
        if after - before < 4:
            raise AmbiguousCase(f"cfg accesses at edges {before} and {after} are closer than 4 cycles")

    accepted = []
    ignored = []
    read_results = []
    busy_until = None
    for edge, _, kind, item in events:
        if kind == "reset":
            first, release = item
            if (release - first) < 1:
                raise AmbiguousCase("reset shorter than one cycle")
            for key in all_keys():
                timeline(key).add(first - 1, reset_value(key))
            busy_until = None
        elif kind == "write":
            c, address, data = item
            if in_reset(c) or in_reset(c + WRITE_DELAY):
                if not in_reset(c) or not in_reset(c + WRITE_DELAY):
                    raise AmbiguousCase(f"write at edge {c} meets a reset edge")
                continue
            key = decode_address(address)
            if key is None:
                continue
            if key == ("lat",):
                if data > 0x3F:
                    raise AmbiguousCase(f"LAT write of 0x{data:04x} sets bits above 5")
                if not lat_legal(data, depth):
                    continue
            timeline(key).add(c + WRITE_DELAY, data & register_mask(key))
        elif kind == "trigger":
            if in_reset(edge):
                ignored.append(edge)
                continue
            if busy_until is not None and edge < busy_until:
                ignored.append(edge)
                continue
            accepted.append(edge)
            busy_until = edge + READOUT_EDGES
        else:
            c, address = item
            if in_reset(c) or in_reset(c + READ_DELAY):
                raise AmbiguousCase(f"read at edge {c} meets a reset")
            key = decode_address(address)
            value = 0 if key is None else timeline(key).value_after(c + READ_DELAY - 1)
            read_results.append(ReadResult(c, address, value))

    outputs = []
    for number, e0 in enumerate(accepted):
        # the window start is formed in the cycle before the trigger edge
        lat = timeline(("lat",)).value_after(e0 - 1)
        n0 = newest_frame(starts, e0)
        w0 = n0 - lat
        if w0 - LOOK < 0:
            raise AmbiguousCase(f"trigger at edge {e0} reads before the first frame")
        release = last_release(e0)
        if release is not None and e0 < release + armed_edges(depth) + 1:
            raise AmbiguousCase(f"trigger at edge {e0} comes before the top's ARMED rule allows")
        if release is not None:
            usable = [start for start in starts if start >= release and stream[start][0]]
            if not usable or starts[w0 - LOOK] < usable[0]:
                raise AmbiguousCase(f"trigger at edge {e0} reads samples taken before the reset ended")
        cancel = min([a for a, _ in reset_spans if a > e0], default=None)
        for lane in range(2):
            for channel in range(LANE_CHANNELS):
                local = lane * LANE_CHANNELS + channel
                codes = {}
                raw = {}
                for n in range(w0 - LOOK, w0 + WINDOW_SAMPLES + LOOK):
                    captured = starts[n] + channel
                    codes[n] = split_adc(stream[captured][1 + lane])
                    thresholds = [timeline(("threshold", local, g)).value_after(captured) for g in range(GAINS)]
                    raw[n] = raw_code(*codes[n], *thresholds)
                code = window_code(raw, w0)
                gain = gain_of(code)
                taken = e0 + DECISION_STEP * channel + CALIBRATION_EDGE
                pedestal = timeline(("pedestal", local, gain)).value_after(taken)
                ratio = timeline(("ratio", local, gain)).value_after(taken)
                for i in range(WINDOW_SAMPLES):
                    j = channel * WINDOW_SAMPLES + i
                    edge = output_edge(e0, j)
                    if cancel is not None and edge >= cancel:
                        continue
                    n = w0 + i
                    inject = timeline(("inject",)).value_after(starts[n] + channel)
                    value = lane_sample(inject, code, correct(codes[n][gain], pedestal, ratio))
                    outputs.append(Expected(edge, lane, (value,), LANE_SAMPLE_MASK, number, j))
    outputs.sort(key=lambda item: (item.edge, item.lane))
    return PartitionResult(outputs, read_results, accepted, ignored)


def self_check():
    """Identities that the specification states; raises AssertionError on a mismatch."""
    # product bound of the 5.11 ratio
    largest = correct(CODE_MAX, 0, RATIO_MAX)
    smallest = correct(0, CODE_MAX, RATIO_MAX)
    assert largest == 524248 and smallest == -524248, (largest, smallest)
    assert int(16383 * 31.9995) == 524247
    assert -(1 << 19) <= smallest and largest < (1 << 19)
    assert correct(1000, 0, RATIO_ONE) == 1000
    assert correct(0, 1, RATIO_ONE) == -1
    assert correct(1, 0, 0x0400) == 1 and correct(0, 1, 0x0400) == 0
    assert correct(0, 1, 0x03FF) == 0 and correct(0, 1, 0x0401) == -1
    # R2 sweep at the ratio extremes against exact rational rounding, half up
    corners = [0, 1, 2, 1023, 1024, 1025, 0x1FFF, 0x2000, CODE_MAX - 1, CODE_MAX]
    values = sorted(set(corners + list(range(0, CODE_MAX + 1, 97))))
    for ratio in (0x0000, 0x0001, RATIO_MAX, RATIO_ONE):
        for code in values:
            for pedestal in values:
                exact = Fraction((code - pedestal) * ratio, 2048) + Fraction(1, 2)
                result = correct(code, pedestal, ratio)
                assert result == math.floor(exact), (code, pedestal, ratio)
                assert -(1 << 19) <= result < (1 << 19)
    assert lane_sample(0, 0, -1) == 0x0FFFFF
    assert split_sample(lane_sample(1, 3, smallest)) == (1, 3, smallest)

    # odd parity
    assert parity_bit(0) == 1 and parity_bit(1) == 0 and parity_bit(CODE_MAX) == 1
    for code in (0, 1, 0x2AAA, CODE_MAX):
        assert parity_ok(code, parity_bit(code)) and not parity_ok(code, 1 - parity_bit(code))
    word = store_word(0x1234, 0x0ABC, CODE_MAX)
    assert word >> 45 == 0
    assert all(parity_ok(*pair) for pair in split_word(word))
    assert not any(parity_ok(*pair) for pair in split_word(store_word(0x1234, 0x0ABC, CODE_MAX, True)))

    # saturation codes, equal to the threshold counts as saturated
    assert raw_code(99, 0, 0, 100, 100, 100) == 0
    assert raw_code(100, 99, 0, 100, 100, 100) == 1
    assert raw_code(100, 100, 99, 100, 100, 100) == 2
    assert raw_code(100, 100, 100, 100, 100, 100) == 3

    # plan review R1: peaks 2,1,0 and 3,2,1,0 and 3,1,0 at sample 20
    def windows(pattern):
        raw = [0] * 60
        raw[20:20 + len(pattern)] = pattern
        return {w0 - 20: window_code(raw, w0) for w0 in range(8, 28)}

    assert windows([2, 1, 0]) == {**{k: 0 for k in range(-12, -9)}, **{k: 2 for k in range(-9, 3)},
                                  3: 1, 4: 0, 5: 0, 6: 0, 7: 0}
    review = [0] * 30
    review[20:23] = [2, 1, 0]
    assert stored_code(review, 22) == 2 and stored_code(review, 23) == 1 and stored_code(review, 24) == 0
    assert windows([3, 2, 1, 0])[1] == 3 and windows([3, 2, 1, 0])[2] == 3
    assert windows([3, 2, 1, 0])[3] == 2 and windows([3, 2, 1, 0])[4] == 1
    assert windows([3, 2, 1, 0])[5] == 0
    assert windows([3, 1, 0])[2] == 3 and windows([3, 1, 0])[3] == 1 and windows([3, 1, 0])[4] == 0
    assert windows([3, 1, 0])[-9] == 3 and windows([3, 1, 0])[-10] == 0
    assert stored_codes([0, 0, 2, 1, 0, 0, 0]) == [2, 2, 2, 2, 2, 1, 0]

    # depth budget
    assert lat_max(64) == 38 and lat_max(56) == 30
    assert not lat_legal(10, 64) and lat_legal(11, 64) and lat_legal(38, 64) and not lat_legal(39, 64)
    assert lat_legal(30, 56) and not lat_legal(31, 56)
    return True


if __name__ == "__main__":
    self_check()
    print("gsel_lane_model self-check passed")
