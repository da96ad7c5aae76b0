"""Reference model of gsel_top above its lanes, whose function comes from gsel_lane_model.

Edges are counted as the top-level testbench counts them: the inputs of edge k are
the values that the pin flops capture at rising edge k of clk, and edge 0 is the
first rising edge of the simulation.

Where the specification leaves an outcome to the implementation's timing, the model
works with a band of edges instead of one edge, and raises AmbiguousCase when a
stimulus puts a decision inside such a band. The bands are the constants below the
register map.
"""

from dataclasses import dataclass, field

import gsel_lane_model as lane
from gsel_lane_model import AmbiguousCase

DEPTH = lane.DEPTH
ARM_CYCLES = 4 * DEPTH + 16
TRIGGER_SPACING = 128
SLOTS = 2
LANES = 8
CHANNELS = LANES * lane.LANE_CHANNELS
EVENT_WORDS = LANES * lane.OUTPUTS_PER_EVENT
PARTITION_DELAY = 2
RESET_SYNC_EDGES = 2
EVENT_COMPLETE = PARTITION_DELAY + lane.FIRST_OUTPUT_EDGE + lane.OUTPUT_STEP * (lane.OUTPUTS_PER_EVENT - 1)

ADDRESS_ID = 0x000
ADDRESS_STATUS = 0x001
ADDRESS_ACCEPTED = 0x002
ADDRESS_DROPPED = 0x003
ADDRESS_LAT = 0x010
ADDRESS_TEST = 0x011
CHANNEL_BASE = 0x200
CHANNEL_STRIDE = 16
ID_VALUE = 0x65E2
COUNTER_MAX = 0xFFFF

STATUS_ARMED = 0x1
STATUS_HELD = 0x6
STATUS_BUSY = 0x8
STATUS_PARITY = 0x10
PARITY_WORD = 1 << 30

# timing bands
# armed is counted from the synchronized release, which the pins see only to within
# a couple of edges
ARM_BAND = 3
# an access takes effect between its command edge and the edge by which the
# testbench has seen the acknowledge, and the testbench fails a slower access
ACCESS_CYCLES = 200
# thresholds are compared a few edges after the sample is captured
CAPTURE_BAND = (2, 8)
# counters and slot state change within a few edges of the trigger or the last read
DECISION_BAND = 3
# an event's first word may leave this long after the event is complete, and the
# stream may pause this long between events
READOUT_LATENCY = 40
STREAM_GAP = 8
STREAM_SLACK = 8


def channel_address(channel, index):
    return CHANNEL_BASE + CHANNEL_STRIDE * channel + index


def register_key(address):
    """Key of a clk-domain register for a port address, or None."""
    if address == ADDRESS_LAT:
        return ("lat",)
    if address == ADDRESS_TEST:
        return ("inject",)
    if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNEL_STRIDE * CHANNELS:
        channel, index = divmod(address - CHANNEL_BASE, CHANNEL_STRIDE)
        if index < 3 * lane.GAINS:
            return (lane.REGISTER_KINDS[index // 3], channel, index % 3)
    return None


def all_register_keys():
    keys = [("lat",), ("inject",)]
    for kind in lane.REGISTER_KINDS:
        for channel in range(CHANNELS):
            for gain in range(lane.GAINS):
                keys.append((kind, channel, gain))
    return keys


def write_effect(address, data):
    """(key, stored value) of a register write, or None where the write changes nothing."""
    key = register_key(address)
    if key is None:
        return None
    if key == ("lat",):
        if data > 0x3F:
            raise AmbiguousCase(f"LAT write of 0x{data:04x} sets bits above 5")
        if not lane.lat_legal(data, DEPTH):
            return None
    return key, data & lane.register_mask(key)


def newest_frame(trigger_edge, frame_offset):
    """n0 of a trigger sampled at the trig pin at trigger_edge."""
    return (trigger_edge + PARTITION_DELAY - frame_offset) // lane.LANE_CHANNELS


def capture_edge(frame, lane_channel, frame_offset):
    return frame_offset + lane.LANE_CHANNELS * frame + lane_channel


def readout_word(first, sample, channel, index):
    """32-bit readout word from a 23-bit lane output."""
    parity_error, code, _ = lane.split_sample(sample)
    return ((int(first) << 31) | (parity_error << 30) | (code << 28) | (channel << 23)
            | (index << 20) | (sample & lane.SAMPLE_MASK))


class AdcTable:
    """ADC codes that repeat every len(frames) frames; frames[f][channel] = (high, medium, low)."""

    def __init__(self, frames):
        self.frames = frames

    def codes(self, frame, channel):
        return self.frames[frame % len(self.frames)][channel]

    def lane_frames(self, lane_index):
        table = self

        class View:
            def __getitem__(self, frame):
                return [lane.join_adc(*table.codes(frame, lane.LANE_CHANNELS * lane_index + channel))
                        for channel in range(lane.LANE_CHANNELS)]

        return View()


class History:
    """Possible values of one register over edges.

    Each change is (begin, settled, values): from begin the register may hold any of
    values, and from settled on it holds one of them. Changes are kept in order of
    begin, and a change is possible until a later one has settled.
    """

    def __init__(self, key):
        self.changes = [(-10**9, -10**9, frozenset([lane.reset_value(key)]))]

    def add(self, begin, settled, values):
        index = len(self.changes)
        while index and self.changes[index - 1][0] > begin:
            index -= 1
        self.changes.insert(index, (begin, settled, frozenset(values)))

    def values_over(self, first, last):
        result = set()
        for index, (begin, _, values) in enumerate(self.changes):
            later = [settled for _, settled, _ in self.changes[index + 1:]]
            ends = min(later) - 1 if later else 10**12
            if begin <= last and ends >= first:
                result |= values
        return result

    def single(self, first, last, what):
        values = self.values_over(first, last)
        if len(values) != 1:
            raise AmbiguousCase(f"{what}: register changes between edges {first} and {last}")
        return next(iter(values))


@dataclass
class Access:
    edge: int
    write: bool
    address: int
    data: int = 0
    deadline: int = 0
    first_after_reset: bool = False
    may_abort: bool = False
    expect: tuple = ()
    mask: int = 0xFFFF
    low: int = 0
    high: int = 0
    ranged: bool = False
    scramble: bool = False


@dataclass
class Event:
    trigger: int
    segment: int
    words: list = field(default_factory=list)
    first_transfer_min: int = 0
    first_transfer_max: int = 0
    last_transfer_min: int = 0
    last_transfer_max: int = 0
    free_min: int = 0
    free_max: int = 0


@dataclass
class ClockReset:
    assert_edge: int
    release_edge: int

    @property
    def running_edge(self):
        return self.release_edge + RESET_SYNC_EDGES


@dataclass
class RelativeTrigger:
    """A request placed by the testbench relative to the transfer of a word of the event of trigger
    anchor. The outcome is given by the generator, and edge is a nominal edge for ordering."""

    anchor: int
    word: int
    offset: int
    accepted: bool
    edge: int = 0


@dataclass
class Stimulus:
    adc: AdcTable
    frame_offset: int = 1
    ready: list = field(default_factory=lambda: [(0, 1)])
    triggers: list = field(default_factory=list)
    clock_resets: list = field(default_factory=list)
    control_resets: list = field(default_factory=list)
    accesses: list = field(default_factory=list)
    relative: list = field(default_factory=list)


class TopModel:
    """With lenient set, a trigger or read whose outcome is left to the timing is listed
    in unresolved instead of raising, so that a generator can take it out."""

    def __init__(self, stimulus, lenient=False):
        self.stimulus = stimulus
        self.lenient = lenient
        self.unresolved = []
        self.histories = {key: History(key) for key in all_register_keys()}
        self.clock_resets = sorted(stimulus.clock_resets, key=lambda reset: reset.assert_edge)
        self.ready_changes = sorted(stimulus.ready)
        self.events = []
        self.dropped = []
        self.ignored = []

    def ready_at(self, edge):
        value = 1
        for change, level in self.ready_changes:
            if change > edge:
                break
            value = level
        return value

    def ready_edge(self, start, count):
        """Edge of the count-th edge at or after start with ro_ready high."""
        horizon = max([change for change, _ in self.ready_changes] + [start]) + count + 1
        edge = start - 1
        while count:
            if edge > horizon and not self.ready_at(edge):
                return 10**9
            edge += 1
            if self.ready_at(edge):
                count -= 1
        return edge

    def reset_before(self, edge):
        """Last clk-domain reset asserted at or before edge."""
        found = None
        for reset in self.clock_resets:
            if reset.assert_edge <= edge:
                found = reset
        return found

    def in_control_reset(self, first, last):
        return any(begin <= last and end >= first for begin, end in self.stimulus.control_resets)

    def segment_of(self, edge):
        return sum(1 for reset in self.clock_resets if reset.assert_edge <= edge)

    def attempt(self, item, work, *arguments):
        try:
            work(*arguments)
            return True
        except AmbiguousCase:
            if not self.lenient:
                raise
            self.unresolved.append(item)
            return False

    def run(self):
        self.apply_writes()
        self.accept_triggers()
        for event in self.events:
            self.attempt(event.trigger, self.fill_words, event)
        self.parity_transfers = self.parity_transfer_spans()
        self.parity_clears = self.parity_clear_spans()
        for access in self.stimulus.accesses:
            if not access.write:
                self.attempt(access, self.expect_read, access)
        return self

    def fill_words(self, event):
        event.words = self.event_words(event.trigger)

    def access_window(self, access):
        """Edges at which the clk side may perform an access, as one or two spans."""
        end = access.deadline or access.edge + ACCESS_CYCLES
        reset = None
        for candidate in self.clock_resets:
            if access.edge <= candidate.assert_edge <= end or \
                    candidate.assert_edge <= access.edge < candidate.running_edge:
                reset = candidate
        if reset is None:
            return [(access.edge, end)]
        later = (reset.running_edge, reset.running_edge + ACCESS_CYCLES)
        if access.edge >= reset.assert_edge:
            return [later]
        return [(access.edge, reset.assert_edge), later]

    def apply_writes(self):
        actions = [(reset.assert_edge, 0, reset) for reset in self.clock_resets]
        actions += [(access.edge, 1, access) for access in self.stimulus.accesses if access.write]
        for _, _, item in sorted(actions, key=lambda action: action[:2]):
            if isinstance(item, ClockReset):
                for key, history in self.histories.items():
                    history.add(item.assert_edge, item.assert_edge, [lane.reset_value(key)])
                continue
            effect = write_effect(item.address, item.data)
            if effect is None:
                continue
            key, value = effect
            history = self.histories[key]
            spans = self.access_window(item)
            if len(spans) > 1:
                # performed before the reset and then cleared, or performed again after it
                before = history.values_over(spans[0][0] - 1, spans[0][0] - 1)
                history.add(spans[0][0], spans[0][0], before | {value})
                history.add(spans[1][0], spans[1][0], {lane.reset_value(key), value})
            elif item.may_abort:
                # a write cut by the control reset may or may not have been performed
                begin = spans[0][0]
                history.add(begin, begin, history.values_over(begin - 1, begin - 1) | {value})
            else:
                history.add(spans[0][0], spans[0][1], [value])

    def accept_triggers(self):
        accepted_last = None
        segment = -1
        requests = [(trigger, None) for trigger in self.stimulus.triggers]
        requests += [(relative.edge, relative) for relative in self.stimulus.relative]
        for trigger, relative in sorted(requests, key=lambda request: request[0]):
            if relative is not None:
                accepted_last, segment = self.decide_relative(relative, accepted_last, segment)
                continue
            try:
                accepted_last, segment = self.decide(trigger, accepted_last, segment)
            except AmbiguousCase:
                if not self.lenient:
                    raise
                self.unresolved.append(trigger)

    def decide_relative(self, relative, accepted_last, segment):
        if self.segment_of(relative.edge) != segment:
            raise AmbiguousCase(f"relative request near edge {relative.edge} crosses a reset")
        if accepted_last is not None and relative.edge - accepted_last < TRIGGER_SPACING + DECISION_BAND:
            raise AmbiguousCase(f"relative request near edge {relative.edge} depends on the spacing rule")
        if not relative.accepted:
            self.dropped.append(relative.edge)
            return accepted_last, segment
        held = [event for event in self.events if event.segment == segment]
        self.schedule(Event(relative.edge, segment), held[-1] if held else None)
        return relative.edge, segment

    def decide(self, trigger, accepted_last, segment):
        reset = self.reset_before(trigger)
        if reset is None:
            raise AmbiguousCase(f"trigger at edge {trigger} before the first reset")
        if self.segment_of(trigger) != segment:
            segment = self.segment_of(trigger)
            accepted_last = None
        # the pin flop is held in reset until the synchronized release, two edges after rst_n rises
        if trigger < reset.running_edge:
            self.ignored.append(trigger)
            return accepted_last, segment
        since = trigger - reset.running_edge
        if ARM_CYCLES - ARM_BAND <= since < ARM_CYCLES + ARM_BAND:
            raise AmbiguousCase(f"trigger at edge {trigger} lands on the ARMED edge")
        if since < ARM_CYCLES:
            self.dropped.append(trigger)
            return accepted_last, segment
        if accepted_last is not None and trigger - accepted_last < TRIGGER_SPACING:
            self.dropped.append(trigger)
            return accepted_last, segment
        # a slot is freed when the event's last word has been read from the derandomizer,
        # which the readout's latency decides, so only a count that holds over the whole
        # band is taken
        held = [event for event in self.events if event.segment == segment]
        surely = [event for event in held if event.free_min >= trigger + DECISION_BAND]
        maybe = [event for event in held if event.free_max > trigger - DECISION_BAND]
        if len(surely) >= SLOTS:
            self.dropped.append(trigger)
            return accepted_last, segment
        if len(maybe) >= SLOTS:
            raise AmbiguousCase(f"trigger at edge {trigger} depends on when a slot is freed")
        self.schedule(Event(trigger, segment), held[-1] if held else None)
        return trigger, segment

    def schedule(self, event, previous):
        complete = event.trigger + EVENT_COMPLETE
        first_min = complete + 3
        read_min = complete + EVENT_WORDS
        first_max = complete + READOUT_LATENCY
        if previous is not None:
            first_min = max(first_min, previous.last_transfer_min + 1)
            read_min = max(read_min, previous.free_min + EVENT_WORDS)
            first_max = max(first_max, previous.last_transfer_max + 1 + STREAM_GAP)
        # the last read waits for a free FIFO entry, so most of the event has left by then
        read_min = max(read_min, self.ready_edge(first_min, EVENT_WORDS - 6))
        event.first_transfer_min = first_min
        event.last_transfer_min = self.ready_edge(first_min, EVENT_WORDS)
        event.first_transfer_max = self.ready_edge(first_max, 1)
        event.last_transfer_max = self.ready_edge(first_max, EVENT_WORDS + STREAM_SLACK)
        event.free_min = read_min
        event.free_max = event.last_transfer_max + DECISION_BAND
        self.events.append(event)

    def event_words(self, trigger):
        frame_offset = self.stimulus.frame_offset
        partition_edge = trigger + PARTITION_DELAY
        lat = self.histories[("lat",)].single(partition_edge - 2, partition_edge + 2, f"LAT at edge {trigger}")
        n0 = newest_frame(trigger, frame_offset)
        w0 = n0 - lat
        reset = self.reset_before(trigger)
        if capture_edge(w0 - lane.LOOK, 0, frame_offset) < reset.running_edge:
            raise AmbiguousCase(f"trigger at edge {trigger} reads samples from before the reset")
        last_output = partition_edge + lane.FIRST_OUTPUT_EDGE + lane.OUTPUT_STEP * (lane.OUTPUTS_PER_EVENT - 1)
        inject_first = capture_edge(w0, 0, frame_offset)
        newest = w0 + lane.WINDOW_SAMPLES - 1
        inject_last = capture_edge(newest, lane.LANE_CHANNELS - 1, frame_offset) + lane.STORE_DELAY_MAX + 2
        inject = self.histories[("inject",)].single(inject_first, inject_last, f"inject for edge {trigger}")
        words = []
        for lane_index in range(LANES):
            settings = lane.LaneSettings(inject=bool(inject))
            for local in range(lane.LANE_CHANNELS):
                channel = lane.LANE_CHANNELS * lane_index + local
                first = capture_edge(w0 - lane.LOOK, local, frame_offset) - CAPTURE_BAND[0]
                newest = w0 + lane.WINDOW_SAMPLES + lane.LOOK - 1
                last = capture_edge(newest, local, frame_offset) + CAPTURE_BAND[1]
                for gain in range(lane.GAINS):
                    what = f"channel {channel} gain {gain} for edge {trigger}"
                    settings.thresholds[local][gain] = self.histories[("threshold", channel, gain)].single(
                        first, last, "threshold of " + what)
                    settings.pedestals[local][gain] = self.histories[("pedestal", channel, gain)].single(
                        partition_edge, last_output, "pedestal of " + what)
                    settings.ratios[local][gain] = self.histories[("ratio", channel, gain)].single(
                        partition_edge, last_output, "ratio of " + what)
            outputs = lane.lane_event(self.stimulus.adc.lane_frames(lane_index), n0, lat, settings)
            for j, sample in enumerate(outputs):
                channel = lane.LANE_CHANNELS * lane_index + j // lane.WINDOW_SAMPLES
                words.append(readout_word(not words, sample, channel, j % lane.WINDOW_SAMPLES))
        return words

    def counter_range(self, triggers, spans):
        low = None
        high = None
        for first, last in spans:
            segment = self.segment_of(first)
            ours = [t for t in triggers if self.segment_of(t) == segment]
            count_low = sum(1 for t in ours if t + DECISION_BAND < first)
            count_high = sum(1 for t in ours if t <= last)
            low = count_low if low is None else min(low, count_low)
            high = count_high if high is None else max(high, count_high)
        return min(low, COUNTER_MAX), min(high, COUNTER_MAX)

    def parity_transfer_spans(self):
        """Per event that may carry parity words: the span in which they may transfer, and the
        spans in which its first and its last word surely transfer when they are parity words."""
        result = []
        for event in self.events:
            if event.words and not any(word & PARITY_WORD for word in event.words):
                continue
            cut = min([reset.assert_edge for reset in self.clock_resets if reset.assert_edge > event.trigger]
                      + [10**12])
            sure = []
            if event.words and event.words[0] & PARITY_WORD and event.first_transfer_max < cut:
                sure.append((event.first_transfer_min, event.first_transfer_max))
            if event.words and event.words[-1] & PARITY_WORD and event.last_transfer_max < cut:
                sure.append((event.last_transfer_min, event.last_transfer_max))
            result.append(((event.first_transfer_min, min(event.last_transfer_max, cut - 1)), sure))
        return result

    def parity_clear_spans(self):
        """(first, last, sure) spans of the edges that clear PARITY_SEEN: STATUS writes with bit 4 at 1
        and clk resets. A write that ctl_rst_n may cut is not sure."""
        result = [(reset.assert_edge, reset.assert_edge, True) for reset in self.clock_resets]
        for access in self.stimulus.accesses:
            if access.write and access.address == ADDRESS_STATUS and access.data & STATUS_PARITY:
                spans = self.access_window(access)
                result.append((spans[0][0], spans[-1][1], not access.may_abort))
        return result

    def parity_values(self, edge):
        """Values that PARITY_SEEN may hold after edge. A word and a clear at one edge leave it at 1."""
        values = set()
        for (low, high), _ in self.parity_transfers:
            latest = min(high, edge)
            if latest >= low and not any(sure and first > latest and last <= edge
                                         for first, last, sure in self.parity_clears):
                values.add(1)
                break
        zeroings = [min(last, edge) for first, last, _ in self.parity_clears if first <= edge]
        if not zeroings:
            return {0, 1}
        zero = max(zeroings)
        if not any(zero <= low and high <= edge for _, sure in self.parity_transfers for low, high in sure):
            values.add(0)
        return values

    def status(self, spans):
        """Expected STATUS value and the mask of its bits that the timing settles."""
        parity = set()
        for first, last in spans:
            for edge in range(first, last + 1):
                parity |= self.parity_values(edge)
        value = 0
        mask = 0xFFE0
        if len(parity) == 1:
            value |= STATUS_PARITY * parity.pop()
            mask |= STATUS_PARITY
        if len(spans) != 1:
            return value, mask
        first, last = spans[0]
        reset = self.reset_before(first)
        if self.reset_before(last) is reset:
            early = first - reset.running_edge
            late = last - reset.running_edge
            if late < ARM_CYCLES - ARM_BAND:
                mask |= STATUS_ARMED
            elif early >= ARM_CYCLES + ARM_BAND:
                mask |= STATUS_ARMED
                value |= STATUS_ARMED
        segment = self.segment_of(first)
        events = [event for event in self.events
                  if event.segment == segment and event.trigger <= last + DECISION_BAND]
        held = [event for event in events
                if event.trigger + DECISION_BAND < first and event.free_min > last + DECISION_BAND]
        gone = [event for event in events if event.free_max + DECISION_BAND < first]
        if len(held) + len(gone) == len(events):
            mask |= STATUS_HELD
            value |= len(held) << 1
            if not held and all(event.last_transfer_max + STREAM_SLACK < first for event in events):
                mask |= STATUS_BUSY
        return value, mask

    def expect_read(self, access):
        spans = self.access_window(access)
        if access.may_abort:
            spans = [(access.edge, access.deadline or access.edge + ACCESS_CYCLES)]
        address = access.address
        access.mask = 0xFFFF
        if address == ADDRESS_ID:
            access.expect = (ID_VALUE,)
        elif address == ADDRESS_STATUS:
            value, mask = self.status(spans)
            access.expect = (value,)
            access.mask = mask
        elif address in (ADDRESS_ACCEPTED, ADDRESS_DROPPED):
            triggers = [event.trigger for event in self.events] if address == ADDRESS_ACCEPTED else self.dropped
            access.low, access.high = self.counter_range(triggers, spans)
            access.ranged = True
        else:
            key = register_key(address)
            if key is None:
                access.expect = (0,)
            else:
                values = set()
                for first, last in spans:
                    values |= self.histories[key].values_over(first, last)
                if len(values) > 2:
                    raise AmbiguousCase(f"read of 0x{address:03x} at edge {access.edge} has {len(values)} outcomes")
                access.expect = tuple(sorted(values))

    def segments(self):
        """Expected words of each stretch between clk-domain resets."""
        count = len(self.clock_resets)
        result = [[] for _ in range(count + 1)]
        for event in self.events:
            result[event.segment].extend(event.words)
        return result

    def delivered_bounds(self, reset):
        """Fewest and most words of the segment that a reset ends which leave before it."""
        segment = self.segment_of(reset.assert_edge) - 1
        events = [event for event in self.events if event.segment == segment]
        fewest = sum(EVENT_WORDS for event in events if event.last_transfer_max < reset.assert_edge)
        return fewest, EVENT_WORDS * len(events)

    def last_edge(self):
        edges = [event.last_transfer_max for event in self.events]
        edges += [access.edge for access in self.stimulus.accesses]
        return max(edges + [0])
