#!/usr/bin/env python3
"""Writes the gsel_part testbench cases to tests/cases from the lane model.

Each case is three $readmemh files, part_<case>_adc.hex, _cmd.hex and _exp.hex,
whose first data word is the number of entries that follow. The ADC file is a
ring that the bench drives as entry ((edge + shift) mod count), with adc_frame
where edge + shift is a multiple of 4; a shift command moves the stream.
"""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gsel_lane_model as model  # noqa: E402

DEPTH = 56
PERIOD_NS = 7.352
RESET_EDGES = math.ceil(model.MIN_RESET_NS / PERIOD_NS)
ARM_EDGES = model.armed_edges(DEPTH)

# first trigger edge after the rst_n release edge that the top can deliver: ARMED counts from the
# second edge that samples rst_n high, and trig reaches the partition two edges after its pin flop
FIRST_TRIGGER = 1 + ARM_EDGES + 2
ACCESS_GAP = 4
LAST_OUTPUT = model.FIRST_OUTPUT_EDGE + model.OUTPUT_STEP * (model.OUTPUTS_PER_EVENT - 1)
SPAN_BEFORE = 6
SPAN_AFTER = 13

# testbench memory sizes, entry counts excluded
ADC_WORDS = 1024
COMMAND_WORDS = 1024
EXPECTED_WORDS = 2048

OP_TRIG = 1
OP_WRITE = 2
OP_READ = 3
OP_RESET = 4
OP_RELEASE = 5
OP_SHIFT = 6
OP_END = 15
REPEAT_MAX = 256

COMMAND = "python3 model/gen_part_cases.py"
RATIO_EXTREMES = (0x0000, 0x0001, 0xFFFF, 0x0800)
CODE_MAX = model.CODE_MAX


def codes_for(rng, raw, thresholds, fixed=None):
    """Random (high, medium, low) with the given raw code, or None when fixed cannot be met."""
    ranges = []
    for gain, threshold in enumerate(thresholds):
        if gain < raw or raw == 3:
            ranges.append((threshold, CODE_MAX))
        elif gain == raw:
            ranges.append((0, threshold - 1))
        else:
            ranges.append((0, CODE_MAX))
    if any(low > high for low, high in ranges):
        return None
    codes = []
    for gain, (low, high) in enumerate(ranges):
        if fixed is not None and fixed[0] == gain:
            if not low <= fixed[1] <= high:
                return None
            codes.append(fixed[1])
            continue
        pick = rng.random()
        if pick < 0.15:
            codes.append(low)
        elif pick < 0.3:
            codes.append(high)
        else:
            codes.append(rng.randint(low, high))
    return tuple(codes)


def design_window(rng, thresholds, target, gain, selected):
    """Twelve code triples for samples w0-2 to w0+9 with window code target and the given selected codes."""
    for _ in range(2000):
        fixed = [None, None] + [(gain, value) for value in selected] + [None, None]
        peaks = [position for position in range(12) if codes_for(rng, target, thresholds, fixed[position])]
        if not peaks:
            break
        peak = rng.choice(peaks)
        triples = []
        for position in range(12):
            if position == peak:
                raw = target
            else:
                options = [r for r in range(target + 1)
                           if codes_for(rng, r, thresholds, fixed[position]) is not None]
                raw = rng.choice(options + [options[0]] * 2)
            triples.append(codes_for(rng, raw, thresholds, fixed[position]))
        raws = {n: model.raw_code(*triples[n], *thresholds) for n in range(12)}
        if model.window_code(raws, 2) == target:
            return triples
    raise RuntimeError(f"no window with code {target} for gain {gain} and codes {selected}")


def pileup_series(rng, frames, rate, largest):
    """Amplitudes of one channel with overlapping pulses, periodic over the ring."""
    shape = (1.0, 0.72, 0.41, 0.18, 0.06)
    series = [rng.gauss(0, 6) for _ in range(frames)]
    for frame in range(frames):
        if rng.random() < rate:
            amplitude = math.exp(rng.uniform(math.log(20), math.log(largest)))
            for offset, weight in enumerate(shape):
                series[(frame + offset) % frames] += amplitude * weight
    return series


def pileup_word(amplitude, pedestals):
    gains = (1, 8, 64)
    codes = [min(CODE_MAX, max(0, int(pedestal + amplitude / gain))) for pedestal, gain in zip(pedestals, gains)]
    return model.join_adc(*codes)


class Case:
    def __init__(self, name, ring_frames, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.ring_frames = ring_frames
        self.ring = [[[None] * model.LANE_CHANNELS for _ in range(2)] for _ in range(ring_frames)]
        self.commands = []
        self.triggers = []
        self.writes = []
        self.reads = []
        self.resets = []
        self.shifts = []
        self.last_access = -100
        self.release = 0
        self.known = {key: model.reset_value(key) for key in model.all_keys()}
        self.intended = []
        self.intended_at = []
        self.result = None

    def reset(self, edge, length=RESET_EDGES):
        self.commands.append((edge, OP_RESET, 0, 0))
        self.commands.append((edge + length, OP_RELEASE, 0, 0))
        self.resets.append((edge, edge + length))
        self.release = edge + length
        self.known = {key: model.reset_value(key) for key in model.all_keys()}
        return edge + length

    def shift(self, edge, value):
        """Moves the ADC stream by value edges from edge on, adc_frame included."""
        self.commands.append((edge, OP_SHIFT, 0, value))
        self.shifts.append((edge, value))

    def access(self, edge):
        edge = max(edge, self.last_access + ACCESS_GAP)
        self.last_access = edge
        return edge

    def write(self, edge, address, data):
        edge = self.access(edge)
        self.writes.append((edge, address, data))
        self.commands.append((edge, OP_WRITE, address, data))
        key = model.decode_address(address)
        if key is not None and (key != ("lat",) or model.lat_legal(data, DEPTH)):
            self.known[key] = data & model.register_mask(key)
        return edge

    def write_at(self, edge, address, data):
        """A write captured at exactly this edge, for checks that depend on the cycle."""
        if self.write(edge, address, data) != edge:
            raise RuntimeError(f"{self.name}: write at edge {edge} comes too soon after the access before")
        return edge

    def write_channel(self, edge, channel, kind, gain, data):
        return self.write(edge, model.channel_address(channel, kind, gain), data)

    def read(self, edge, address):
        edge = self.access(edge)
        self.reads.append((edge, address))
        self.commands.append((edge, OP_READ, address, None))
        return edge

    def trigger(self, edge):
        self.triggers.append(edge)
        self.commands.append((edge, OP_TRIG, 0, 0))
        return edge

    def thresholds(self, channel):
        return tuple(self.known[("threshold", channel, gain)] for gain in range(model.GAINS))

    def frames_free(self, first, last):
        return all(self.ring[frame % self.ring_frames][lane][channel] is None
                   for frame in range(first, last + 1) for lane in range(2)
                   for channel in range(model.LANE_CHANNELS))

    def set_sample(self, frame, lane, channel, word, replace=False):
        slot = self.ring[frame % self.ring_frames][lane]
        if slot[channel] is not None and slot[channel] != word and not replace:
            raise RuntimeError(f"{self.name}: ring frame {frame % self.ring_frames} assigned twice")
        slot[channel] = word

    def next_window(self, earliest, lat, phase=None, before=SPAN_BEFORE, after=SPAN_AFTER):
        """First trigger edge at or after earliest whose window span lies on free ring frames."""
        edge = earliest
        while True:
            if phase is None or edge % 4 == phase:
                w0 = edge // 4 - lat
                if self.frames_free(w0 - before, w0 + after):
                    return edge, w0
            edge += 1
            if edge > earliest + 64 * self.ring_frames:
                raise RuntimeError(f"{self.name}: no free ring frames for a window")

    def fill(self, background):
        for frame in range(self.ring_frames):
            for lane in range(2):
                for channel in range(model.LANE_CHANNELS):
                    if self.ring[frame][lane][channel] is None:
                        self.ring[frame][lane][channel] = background(frame, lane, channel)

    def fill_quiet(self):
        """Background of raw code 0 under the thresholds now known."""
        self.fill(lambda frame, lane, channel: model.join_adc(
            *codes_for(self.rng, 0, self.thresholds(lane * 4 + channel))))

    def fill_pileup(self, rate=0.12, largest=2.0e6):
        pedestals = [[self.rng.randint(0, 1500) for _ in range(3)] for _ in range(8)]
        series = [pileup_series(self.rng, self.ring_frames, rate, largest) for _ in range(8)]
        self.fill(lambda frame, lane, channel: pileup_word(series[lane * 4 + channel][frame],
                                                          pedestals[lane * 4 + channel]))

    def entries(self):
        entries = []
        for edge in range(4 * self.ring_frames):
            frame, channel = divmod(edge, 4)
            entries.append((self.ring[frame][0][channel], self.ring[frame][1][channel]))
        return entries

    def evaluate(self):
        triggers = sorted(self.triggers)
        end = max([edge for edge, *_ in self.commands] + [triggers[-1] + LAST_OUTPUT if triggers else 0]) + 12
        stream = model.RingStream(self.entries(), self.shifts)
        self.result = model.partition_outputs(stream, triggers, self.writes,
                                              self.reads, self.resets, depth=DEPTH, end=end)
        read_values = {(item.edge, item.address): item.value for item in self.result.reads}
        commands = []
        for edge, op, address, data in self.commands:
            if op == OP_READ:
                data = read_values[(edge, address)]
            commands.append((edge, op, address, data))
        commands.append((end, OP_END, 0, 0))
        self.commands = sorted(commands, key=lambda item: (item[0], item[1]))
        by_edge = [(self.result.accepted.index(edge), lane, channel, code)
                   for edge, lane, channel, code in self.intended_at]
        for event, lane, channel, code in self.intended + by_edge:
            for item in self.result.outputs:
                if item.event == event and item.lane == lane and item.index // 8 == channel:
                    if (item.sample >> 20) & 3 != code:
                        raise RuntimeError(f"{self.name}: event {event} lane {lane} channel {channel}"
                                           f" has window code {(item.sample >> 20) & 3}, designed {code}")
        return self.result

    def write_files(self, directory):
        entries = self.entries()
        outputs = self.result.outputs
        if len(entries) >= ADC_WORDS or len(self.commands) >= COMMAND_WORDS:
            raise RuntimeError(f"{self.name}: case too large for the bench memories")
        header = f"// {COMMAND}\n"
        adc = [header, "// lane 1 _ lane 0, 42 bits each; edge k drives entry (k + shift) mod count\n",
               f"{len(entries):08x}\n"]
        adc += [f"{lane1:011x}_{lane0:011x}\n" for lane0, lane1 in entries]
        commands = [header, "// edge _ op _ address _ data; op 1 trig, 2 write, 3 read (data expected),"
                    " 4 rst_n low, 5 rst_n high, 6 ADC shift, f end\n", f"{len(self.commands):08x}\n"]
        commands += [f"{edge:08x}_{op:02x}_{address:02x}_{data:04x}\n" for edge, op, address, data in self.commands]
        groups = []
        for item in sorted(outputs, key=lambda output: (output.lane, output.edge)):
            last = groups[-1] if groups else None
            if (last is not None and last[0].lane == item.lane and last[0].values == item.values
                    and last[0].mask == item.mask and len(last) < REPEAT_MAX
                    and item.edge == last[-1].edge + model.OUTPUT_STEP):
                last.append(item)
            else:
                groups.append([item])
        groups.sort(key=lambda group: (group[0].edge, group[0].lane))
        if len(groups) >= EXPECTED_WORDS:
            raise RuntimeError(f"{self.name}: case too large for the bench memories")
        expected = [header, "// [v3 _ v2 _ v1 _] repeats _ alternatives _ edge _ lane _ mask _ v0;"
                    " an entry covers repeats + 1 outputs 4 edges apart\n", f"{len(groups):08x}\n"]
        for group in groups:
            item = group[0]
            prefix = "".join(f"{value:06x}_" for value in reversed(item.values[1:]))
            if prefix or len(group) > 1:
                prefix += f"{len(group) - 1:02x}_{len(item.values) - 1:x}_"
            expected.append(f"{prefix}{item.edge:08x}_{item.lane:x}_{item.mask:06x}_{item.values[0]:06x}\n")
        for suffix, lines in (("adc", adc), ("cmd", commands), ("exp", expected)):
            (directory / f"part_{self.name}_{suffix}.hex").write_text("".join(lines))


def write_calibration(case, edge, channels, rng, thresholds=None, pedestals=None, ratios=None):
    """Writes thresholds, pedestals and ratios of the given channels; returns the edge after."""
    for channel in channels:
        for gain in range(model.GAINS):
            if thresholds is not None:
                edge = case.write_channel(edge, channel, "threshold", gain, thresholds(channel, gain))
            if pedestals is not None:
                edge = case.write_channel(edge, channel, "pedestal", gain, pedestals(channel, gain))
            if ratios is not None:
                edge = case.write_channel(edge, channel, "ratio", gain, ratios(channel, gain))
    return edge + ACCESS_GAP


def typical_ratio(rng, gain):
    return min(0xFFFF, int(model.RATIO_ONE * (1, 8, 64)[gain] * rng.uniform(0.85, 1.15) / (1, 2, 4)[gain]))


def case_latency():
    case = Case("latency", 64, 11)
    release = case.reset(0)
    case.read(release + 2, model.LANE_ADDRESS_LAT)
    case.read(release + 6, model.LANE_ADDRESS_TEST)
    edge = release + FIRST_TRIGGER
    for phase in range(4):
        edge = case.trigger(edge + (phase - edge) % 4)
        edge += model.READOUT_EDGES + 9
    case.fill_pileup(rate=0.1, largest=3.0e5)
    return case


def case_r1():
    case = Case("r1", 128, 101)
    rng = case.rng
    release = case.reset(0)
    lat = model.LAT_RESET
    write_calibration(case, release + 2, range(8), rng,
                      thresholds=lambda channel, gain: (5000, 9000, 12000)[gain] + 300 * channel + rng.randrange(50))
    patterns = ([2, 1, 0], [3, 2, 1, 0], [3, 1, 0])
    offsets = (-10, -9, -8, -1, 0, 1, 2, 3, 4, 5)
    windows = [(pattern, offset) for pattern in patterns for offset in offsets]
    windows += [([1, 3], 4), ([3], -10)]
    rng.shuffle(windows)
    edge = release + FIRST_TRIGGER
    for event in range(4):
        edge, w0 = case.next_window(edge, lat, phase=event % 4)
        for slot, (pattern, offset) in enumerate(windows[8 * event:8 * event + 8]):
            lane, channel = divmod(slot, 4)
            local = 4 * lane + channel
            peak = w0 - offset
            raws = {n: 0 for n in range(w0 - SPAN_BEFORE, w0 + SPAN_AFTER + 1)}
            for index, raw in enumerate(pattern):
                if peak + index in raws:
                    raws[peak + index] = raw
            for n, raw in raws.items():
                case.set_sample(n, lane, channel, model.join_adc(*codes_for(rng, raw, case.thresholds(local))))
            case.intended.append((event, lane, channel, model.window_code(raws, w0)))
        case.trigger(edge)
        edge += model.READOUT_EDGES + (0 if event == 1 else 3)
    case.fill_quiet()
    return case


def rounding_codes(rng, pedestal, ratio, gain):
    codes = [0, 1, CODE_MAX, 0x2000, 0x1FFF]
    if ratio == 0x0001:
        steps = (1023, 1024, -1024, -1025, 3071, 3072)
    elif ratio == model.RATIO_ONE:
        steps = (1, -1, 0)
    elif ratio == 0xFFFF:
        steps = (CODE_MAX, -CODE_MAX, 2)
    else:
        steps = (rng.randrange(-CODE_MAX, CODE_MAX),)
    codes += [pedestal + step for step in steps if 0 <= pedestal + step <= CODE_MAX]
    rng.shuffle(codes)
    codes = codes[:8]
    while len(codes) < 8:
        codes.append(rng.randrange(CODE_MAX + 1))
    if gain == 0:
        codes = [min(code, CODE_MAX - 1) for code in codes]
    return codes


def case_r2():
    case = Case("r2", 128, 202)
    rng = case.rng
    release = case.reset(0)
    lat = model.LAT_RESET
    pedestals = (0, 1, 0x2000, CODE_MAX, None)
    combos = [(ratio, gain, pedestal if pedestal is not None else rng.randrange(CODE_MAX + 1))
              for ratio in RATIO_EXTREMES for gain in range(3) for pedestal in pedestals]
    combos += [(rng.choice(RATIO_EXTREMES), rng.randrange(3), rng.randrange(CODE_MAX + 1)) for _ in range(4)]
    rng.shuffle(combos)
    edge = release + 2
    for event in range(8):
        group = combos[8 * event:8 * event + 8]
        for slot, (ratio, gain, pedestal) in enumerate(group):
            edge = case.write_channel(edge, slot, "pedestal", gain, pedestal)
            edge = case.write_channel(edge, slot, "ratio", gain, ratio)
        earliest = max(edge + 6, release + FIRST_TRIGGER)
        trigger_edge, w0 = case.next_window(earliest, lat, rng.randrange(4), model.LOOK, 9)
        for slot, (ratio, gain, pedestal) in enumerate(group):
            lane, channel = divmod(slot, 4)
            codes = rounding_codes(rng, pedestal, ratio, gain)
            target = gain if gain < 2 else rng.choice((2, 3))
            triples = design_window(rng, case.thresholds(slot), target, gain, codes)
            for index, triple in enumerate(triples):
                case.set_sample(w0 - 2 + index, lane, channel, model.join_adc(*triple))
            case.intended.append((event, lane, channel, target))
        case.trigger(trigger_edge)
        edge = trigger_edge + LAST_OUTPUT + 1
    case.fill_quiet()
    return case


def case_lat():
    case = Case("lat", 128, 303)
    rng = case.rng
    release = case.reset(0)
    edge = write_calibration(case, release + 2, range(8), rng,
                             thresholds=lambda channel, gain: rng.randrange(13000, 16000),
                             pedestals=lambda channel, gain: rng.randrange(0, 1200),
                             ratios=lambda channel, gain: typical_ratio(rng, gain))
    edge = case.read(edge, model.LANE_ADDRESS_LAT)
    edge = case.write(edge, model.LANE_ADDRESS_LAT, model.LAT_MIN)
    edge = case.read(edge, model.LANE_ADDRESS_LAT)
    first = case.trigger(max(edge + 8, release + FIRST_TRIGGER))
    edge = first + 20
    for value in (model.LAT_MIN - 1, model.lat_max(DEPTH) + 1, 0, 0x3F):
        edge = case.write(edge, model.LANE_ADDRESS_LAT, value)
        edge = case.read(edge, model.LANE_ADDRESS_LAT)
    edge = case.trigger(first + model.READOUT_EDGES + 1)
    edge = case.write(edge + 30, model.LANE_ADDRESS_LAT, model.lat_max(DEPTH))
    edge = case.read(edge, model.LANE_ADDRESS_LAT)
    deepest = case.trigger(edge + model.READOUT_EDGES)
    following = case.trigger(deepest + model.READOUT_EDGES)
    case.write(following + 40, model.LANE_ADDRESS_LAT, 20)
    case.read(following + 60, model.LANE_ADDRESS_LAT)
    last = case.trigger(following + model.READOUT_EDGES + 2)
    edge = case.write(last + 10, model.LANE_ADDRESS_LAT, model.LAT_MIN)
    final = case.trigger(last + model.READOUT_EDGES + 3)

    # the window start is formed in the cycle before the trigger edge, so a LAT write captured
    # three edges before the trigger applies to it and one captured two edges before does not
    taken = final + model.READOUT_EDGES + 9
    case.write_at(taken - 3, model.LANE_ADDRESS_LAT, 25)
    case.trigger(taken)
    missed = taken + model.READOUT_EDGES + 6
    case.write_at(missed - 2, model.LANE_ADDRESS_LAT, 17)
    case.trigger(missed)
    case.trigger(missed + model.READOUT_EDGES + 1)
    case.fill_pileup(rate=0.15)
    return case


def case_parity():
    case = Case("parity", 96, 404)
    rng = case.rng
    release = case.reset(0)
    edge = write_calibration(case, release + 2, range(8), rng,
                             thresholds=lambda channel, gain: rng.randrange(12000, 16000))
    edge = case.write(edge, model.LANE_ADDRESS_TEST, 0x0003)
    edge = case.read(edge, model.LANE_ADDRESS_TEST)
    first = case.trigger(release + FIRST_TRIGGER + 1)
    stop = case.write(first + 86, model.LANE_ADDRESS_TEST, 0xFFFE)
    case.read(stop + 4, model.LANE_ADDRESS_TEST)
    second = case.trigger(first + model.READOUT_EDGES)
    case.write(second + 64, model.LANE_ADDRESS_TEST, 0x0001)
    third = case.trigger(second + model.READOUT_EDGES + 2)
    case.write(third + 100, model.LANE_ADDRESS_TEST, 0x0000)
    fourth = case.trigger(third + model.READOUT_EDGES + 3 + 4 * DEPTH)

    # PARITY_INJECT set two edges before a window sample is captured marks that sample and all
    # after it, and cleared one edge before a sample is captured still marks that sample
    lat = case.known[("lat",)]
    for number, (value, sample, channel, lead) in enumerate(((1, 3, 1, 2), (0, 4, 2, 1))):
        trigger = fourth + (number + 1) * (model.READOUT_EDGES + 60) + number
        captured = 4 * (trigger // 4 - lat + sample) + channel
        case.write_at(captured - lead, model.LANE_ADDRESS_TEST, value)
        case.trigger(trigger)
    case.fill_pileup(rate=0.2)
    return case


def case_readout():
    case = Case("readout", 128, 505)
    rng = case.rng
    release = case.reset(0)
    edge = write_calibration(case, release + 2, range(8), rng,
                             thresholds=lambda channel, gain: rng.randrange(12000, 16000),
                             pedestals=lambda channel, gain: rng.randrange(0, 2000),
                             ratios=lambda channel, gain: typical_ratio(rng, gain))
    first = case.trigger(max(edge, release + FIRST_TRIGGER))
    for offset in (1, 64, model.READOUT_EDGES - 1):
        case.trigger(first + offset)
    second = case.trigger(first + model.READOUT_EDGES)
    edge = second + 8
    for _ in range(12):
        channel = rng.randrange(8)
        gain = rng.randrange(3)
        kind = rng.choice(("pedestal", "ratio"))
        value = rng.randrange(CODE_MAX + 1) if kind == "pedestal" else rng.randrange(0x10000)
        edge = case.write_channel(edge + rng.randrange(4), channel, kind, gain, value) + 4
    case.write(second + 70, model.LANE_ADDRESS_LAT, 25)
    case.write_channel(second + 80, 5, "threshold", 0, 9000)
    case.write_channel(second + 90, 2, "threshold", 1, 0)
    third = case.trigger(second + model.READOUT_EDGES + 1)
    case.trigger(third + 2)
    case.trigger(third + model.READOUT_EDGES - 1)
    case.write_channel(third + 50, 0, "ratio", 0, 0xFFFF)
    case.write_channel(third + 54, 0, "pedestal", 0, 0)
    fourth = case.trigger(third + model.READOUT_EDGES)
    same_cycle_writes(case, fourth + LAST_OUTPUT + 8)
    case.fill_pileup(rate=0.15)
    return case


def same_cycle_writes(case, edge):
    """Calibration writes that take effect in the cycle in which the lane uses them.

    A threshold write captured at C codes the samples captured at C + 2 and later. The
    pedestal and ratio of lane channel c are taken after edge E0 + 32c + 1, so a write
    captured at E0 + 32c - 1 applies to all eight samples of the channel and one captured
    at E0 + 32c to none.
    """
    # an own generator, so that the case's pile-up background stays as it was
    rng = random.Random(case.seed + 1)
    lat = case.known[("lat",)]
    quiet_limit = (9000, 9000, 9000)
    # local channel, gain, threshold, codes of the marked sample, sample in the window
    marked = ((0, 0, 9000, (10000, None, None), 1),
              (3, 2, 9000, (CODE_MAX, CODE_MAX, 10000), 3),
              (6, 1, 9000, (CODE_MAX, 10000, None), 5))
    for local, *_ in marked:
        for gain in range(model.GAINS):
            edge = case.write_channel(edge, local, "threshold", gain, 12000)

    def quiet_window(earliest):
        trigger, w0 = case.next_window(earliest, lat)
        for frame in range(w0 - model.LOOK, w0 + model.WINDOW_SAMPLES + model.LOOK):
            for local in range(8):
                lane, channel = divmod(local, 4)
                case.set_sample(frame, lane, channel, model.join_adc(*codes_for(rng, 0, quiet_limit)))
        return trigger, w0

    # thresholds: first written two edges before the marked sample, then restored one edge before
    for event, lead in enumerate((2, 1)):
        trigger, w0 = quiet_window(edge + 4 * lat + 16)
        for local, gain, threshold, codes, sample in marked:
            lane, channel = divmod(local, 4)
            filled = [code if code is not None else rng.randrange(quiet_limit[0]) for code in codes]
            case.set_sample(w0 + sample, lane, channel, model.join_adc(*filled), replace=True)
            value = threshold if event == 0 else 12000
            case.write_at(4 * (w0 + sample) + channel - lead, model.channel_address(local, "threshold", gain), value)
            case.intended_at.append((trigger, lane, channel, gain + 1))
        case.trigger(trigger)
        edge = trigger + LAST_OUTPUT + 1

    # pedestals and ratios of the high gain, each in the cycle before or at the channel's decision
    plans = (((0, "pedestal", -1), (5, "ratio", 0), (2, "ratio", -1), (7, "pedestal", 0)),
             ((4, "ratio", 0), (1, "pedestal", -1), (6, "pedestal", 0), (3, "ratio", -1)))
    for plan in plans:
        trigger, w0 = quiet_window(max(edge + 20, case.last_access + 8))
        for local, kind, offset in plan:
            old = case.known[(kind, local, 0)]
            value = old
            while value == old:
                value = rng.randrange(3000) if kind == "pedestal" else typical_ratio(rng, 0)
            write_edge = trigger + model.DECISION_STEP * (local % 4) + offset
            case.write_at(write_edge, model.channel_address(local, kind, 0), value)
        for local in range(8):
            case.intended_at.append((trigger, local // 4, local % 4, 0))
        case.trigger(trigger)
        edge = trigger + LAST_OUTPUT + 1


def case_regs():
    case = Case("regs", 64, 606)
    rng = case.rng
    release = case.reset(0)
    edge = release + 2
    channel_addresses = [0x80 | (channel << 4) | index for channel in range(8) for index in range(16)]
    lane_addresses = (model.LANE_ADDRESS_LAT, model.LANE_ADDRESS_TEST, 0x02, 0x03, 0x0F, 0x10, 0x11, 0x40, 0x7F)
    for address in channel_addresses + list(lane_addresses):
        edge = case.read(edge + rng.randrange(3), address)

    # every bit written as 0 and as 1, each pass read back in a new order
    patterns = {address: rng.randrange(0x10000) for address in channel_addresses}
    for flip in (0, 0xFFFF):
        for address in channel_addresses:
            edge = case.write(edge + rng.randrange(3), address, patterns[address] ^ flip)
        for address in (0x02, 0x03, 0x11, 0x7F):
            edge = case.write(edge, address, rng.randrange(0x10000))
        edge = case.write(edge, model.LANE_ADDRESS_TEST, 0xFFFE ^ flip)
        edge = case.write(edge, model.LANE_ADDRESS_LAT, 0x0017 if flip else 0x0025)
        order = channel_addresses + list(lane_addresses)
        rng.shuffle(order)
        for address in order:
            edge = case.read(edge + rng.randrange(3), address)

    edge = case.write(edge, model.LANE_ADDRESS_TEST, 0)
    for channel in range(8):
        for gain in range(model.GAINS):
            edge = case.write_channel(edge, channel, "threshold", gain, rng.randrange(9000, 16000))
    case.trigger(max(edge + 4 * DEPTH, release + FIRST_TRIGGER))
    case.fill_pileup(rate=0.15)
    return case


def case_reset():
    case = Case("reset", 128, 707)
    rng = case.rng
    release = case.reset(0)
    edge = write_calibration(case, release + 2, range(8), rng,
                             thresholds=lambda channel, gain: rng.randrange(12000, 16000),
                             pedestals=lambda channel, gain: rng.randrange(0, 2000),
                             ratios=lambda channel, gain: typical_ratio(rng, gain))
    edge = case.write(edge, model.LANE_ADDRESS_LAT, 20)
    edge = case.write(edge, model.LANE_ADDRESS_TEST, 1)
    first = case.trigger(max(edge + 8, release + FIRST_TRIGGER + 2))

    # rst_n falls in the cycle after output 11, while lane*_valid is 1
    start = model.output_edge(first, 11) + 1
    release = case.reset(start)
    case.shift(start + 9, 2)
    case.write(start + 5, model.LANE_ADDRESS_LAT, 30)
    case.write_channel(start + 10, 1, "ratio", 0, 0x1234)
    case.trigger(start + 20)
    case.trigger(start + RESET_EDGES - 1)
    edge = case.write(release + model.RESET_RELEASE_EDGES, model.LANE_ADDRESS_LAT, 25)
    edge = case.read(edge, model.LANE_ADDRESS_LAT)
    edge = case.read(edge, model.LANE_ADDRESS_TEST)
    for channel in (0, 1, 7):
        for index in (0, 3, 6):
            edge = case.read(edge, 0x80 | (channel << 4) | index)
    second = case.trigger(release + FIRST_TRIGGER)
    third = case.trigger(second + model.READOUT_EDGES)

    # reset right after a trigger, before its first output
    release = case.reset(third + 1)
    case.shift(third + 30, 3)
    edge = case.read(release + model.RESET_RELEASE_EDGES, model.LANE_ADDRESS_LAT)
    edge = case.write(edge, model.LANE_ADDRESS_LAT, model.LAT_MIN)
    case.trigger(release + FIRST_TRIGGER + 3)
    release_phases(case, release + FIRST_TRIGGER + LAST_OUTPUT + 20)
    case.fill_pileup(rate=0.15)
    return case


def release_phases(case, edge):
    """Resets whose first adc_frame falls on each of the four edges after the internal release.

    Each is followed by the largest LAT and a trigger at the earliest edge that the top can
    deliver, in each trigger phase, so the deepest window is read as soon as ARMED allows.
    """
    for offset in range(model.LANE_CHANNELS):
        for phase in range(model.LANE_CHANNELS):
            release = case.reset(edge)
            first_frame = release + model.RESET_RELEASE_EDGES + offset
            case.shift(edge + 10, -first_frame % model.LANE_CHANNELS)
            case.write(release + model.RESET_RELEASE_EDGES, model.LANE_ADDRESS_LAT, model.lat_max(DEPTH))
            earliest = release + FIRST_TRIGGER
            trigger = case.trigger(earliest + (first_frame + phase - earliest) % model.LANE_CHANNELS)
            edge = trigger + LAST_OUTPUT + 20


def case_slots():
    """Every code array slot of every channel decides a window code alone once.

    The ring is as long as the trigger spacing, so every trigger sees the same data while
    the window start moves by 33 slots, which visits every slot in DEPTH triggers.
    """
    spacing = 33
    case = Case("slots", spacing, 808)
    release = case.reset(0)
    lat = model.LAT_RESET
    first = release + FIRST_TRIGGER + (-(release + FIRST_TRIGGER)) % 4
    w0 = first // 4 - lat
    # peak position in the span w0-2 to w0+9 and its raw code, None for a quiet channel
    roles = ((0, 3), (11, 3), None, (0, 2), (11, 3), (0, 3), (11, 1), None)
    for local, role in enumerate(roles):
        lane, channel = divmod(local, 4)
        quiet = (1000 + 37 * local, 2000 + 41 * local, 3000 + 43 * local)
        for frame in range(spacing):
            case.set_sample(w0 - 2 + frame, lane, channel, model.join_adc(*quiet))
        if role is not None:
            position, raw = role
            peak = [CODE_MAX if gain < raw or raw == 3 else quiet[gain] for gain in range(3)]
            case.ring[(w0 - 2 + position) % spacing][lane][channel] = model.join_adc(*peak)
            case.intended += [(event, lane, channel, raw) for event in range(DEPTH)]
        else:
            case.intended += [(event, lane, channel, 0) for event in range(DEPTH)]
    for event in range(DEPTH):
        case.trigger(first + 4 * spacing * event + event % 4)
    return case


def case_deep_slots():
    """Every slot of every channel at the largest LAT, in each of the four trigger phases.

    As in the slots case the ring repeats with the triggers, so the window start visits all DEPTH
    slots. The phase changes every 16 triggers, so each phase sees every slot modulo 8. A dark
    channel is saturated everywhere except the twelve samples that decide its window, so any
    code read from outside the window turns its window code from 0 to 3.
    """
    spacing = 33
    case = Case("deep_slots", spacing, 909)
    release = case.reset(0)
    lat = model.lat_max(DEPTH)
    case.write(release + 2, model.LANE_ADDRESS_LAT, lat)
    first = release + FIRST_TRIGGER + (-(release + FIRST_TRIGGER)) % 4
    w0 = first // 4 - lat
    span = 2 * model.LOOK + model.WINDOW_SAMPLES
    roles = (("first", 3), ("last", 3), ("dark", 0), ("last", 2),
             ("dark", 0), ("first", 1), ("last", 3), ("dark", 0))
    for local, (role, raw) in enumerate(roles):
        lane, channel = divmod(local, 4)
        quiet = (1100 + 29 * local, 2100 + 31 * local, 3100 + 37 * local)
        for frame in range(spacing):
            if role == "dark" and frame >= span:
                word = model.join_adc(CODE_MAX, CODE_MAX, CODE_MAX)
            elif (role, frame) in (("first", 0), ("last", span - 1)):
                word = model.join_adc(*[CODE_MAX if gain < raw or raw == 3 else quiet[gain] for gain in range(3)])
            else:
                word = model.join_adc(*quiet)
            case.set_sample(w0 - model.LOOK + frame, lane, channel, word)
        case.intended += [(event, lane, channel, raw) for event in range(DEPTH)]
    for event in range(DEPTH):
        case.trigger(first + 4 * spacing * event + event // 16)
    return case


def case_random(seed):
    for attempt in range(50):
        case = Case(f"random_{seed}", 128, 1000 * seed + attempt)
        rng = case.rng
        release = case.reset(0)
        edge = write_calibration(
            case, release + 2, range(8), rng,
            thresholds=lambda channel, gain: rng.choice((rng.randrange(8000, CODE_MAX + 1), CODE_MAX)),
            pedestals=lambda channel, gain: rng.randrange(0, 3000),
            ratios=lambda channel, gain: rng.choice((typical_ratio(rng, gain), rng.randrange(0x10000))))
        edge = case.write(edge, model.LANE_ADDRESS_LAT, rng.randrange(model.LAT_MIN, model.lat_max(DEPTH) + 1))
        trigger_edge = release + FIRST_TRIGGER + rng.randrange(4)
        for _ in range(12):
            case.trigger(trigger_edge)
            if rng.random() < 0.5:
                case.trigger(trigger_edge + rng.randrange(1, model.READOUT_EDGES))
            moment = trigger_edge + rng.randrange(2, 60)
            for _ in range(rng.randrange(4)):
                choice = rng.random()
                channel = rng.randrange(8)
                gain = rng.randrange(3)
                if choice < 0.35:
                    moment = case.write_channel(moment, channel, "pedestal", gain, rng.randrange(3000))
                elif choice < 0.7:
                    moment = case.write_channel(moment, channel, "ratio", gain, typical_ratio(rng, gain))
                elif choice < 0.85:
                    moment = case.write(moment, model.LANE_ADDRESS_LAT,
                                        rng.randrange(model.LAT_MIN, model.lat_max(DEPTH) + 1))
                elif choice < 0.93:
                    moment = case.write_channel(moment, channel, "threshold", gain, rng.randrange(8000, CODE_MAX + 1))
                else:
                    moment = case.write(moment, model.LANE_ADDRESS_TEST, rng.randrange(2))
                moment += rng.randrange(4, 20)
            trigger_edge += model.READOUT_EDGES + rng.choice((0, 0, rng.randrange(1, 9), rng.randrange(9, 200)))
        case.fill_pileup(rate=0.16)
        try:
            case.evaluate()
        except model.AmbiguousCase:
            continue
        return case
    raise RuntimeError(f"random case {seed}: no unambiguous schedule")


CASES = {
    "latency": case_latency,
    "r1": case_r1,
    "r2": case_r2,
    "lat": case_lat,
    "parity": case_parity,
    "readout": case_readout,
    "regs": case_regs,
    "reset": case_reset,
    "slots": case_slots,
    "deep_slots": case_deep_slots,
    "random_1": lambda: case_random(1),
    "random_2": lambda: case_random(2),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    model.self_check()
    directory = pathlib.Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)
    for name in arguments.cases:
        case = CASES[name]()
        if case.result is None:
            case.evaluate()
        case.write_files(directory)
        result = case.result
        print(f"{name}: {len(result.accepted)} triggers accepted, {len(result.ignored)} ignored, "
              f"{len(result.outputs)} outputs, {len(result.reads)} reads, end at edge {case.commands[-1][0]}")


if __name__ == "__main__":
    main()
