from dataclasses import dataclass

import numpy as np

CHANNELS = 32
BINS = 128
BANKS = 4
BANK_WORDS = 1024
PAGE_BEATS = 2048
COUNT_MAX = 0xFFFF
COUNTER_MAX = 0xFFFF
TDC_LATENCY = 4
LINE_PAIR_CYCLES = 4

PERIOD_RESET = 4000
SCALE_RESET = 2097
BANK_MAP_RESET = 0xE4E4E4E4

ADDRESS_CHANNEL = 0x000
ADDRESS_ENABLE = 0x020
ADDRESS_BANK_MAP0 = 0x021
ADDRESS_BANK_MAP1 = 0x022
ADDRESS_TIMEBASE = 0x023
ADDRESS_STATUS = 0x024
ADDRESS_OVERRUN = 0x025
ADDRESS_ABORT = 0x026
ADDRESS_DROP_COUNT = 0x040


def lfsr_next(code):
    feedback = ((code >> 7) ^ (code >> 5) ^ (code >> 4) ^ (code >> 3)) & 1
    return ((code << 1) & 0xFF) | feedback


def lfsr_sequence(seed=1):
    sequence = [seed]
    code = lfsr_next(seed)
    while code != seed:
        sequence.append(code)
        code = lfsr_next(code)
    return sequence


LFSR_SEQUENCE = lfsr_sequence()
LFSR_POSITION = {code: index for index, code in enumerate(LFSR_SEQUENCE)}


def dither_seed(channel):
    return channel % 8 + 1


def dither_code(channel, edge):
    # edge 0 is the tclk edge that releases trst_n, and the code first advances at edge 1
    start = LFSR_POSITION[dither_seed(channel)]
    return LFSR_SEQUENCE[(start + max(edge, 0)) % len(LFSR_SEQUENCE)]


def dither_for_sample(channel, edge):
    return dither_code(channel, edge - TDC_LATENCY)


def frontend_bin(time, code, shift, period, scale):
    assert 0 <= time < 1 << 12
    assert 0 <= code < 1 << 8
    assert 0 <= shift < 1 << 12
    assert 0 <= period < 1 << 12
    assert 0 <= scale < 1 << 16

    folded = time - code + shift
    if folded < 0:
        folded += period
    elif folded >= period:
        folded -= period

    if folded < 0 or folded >= period:
        return None
    return min(BINS - 1, (folded * scale) >> 16)


def bank_map_unpack(word0, word1):
    return [(word0 >> 2 * channel) & 3 for channel in range(16)] + [
        (word1 >> 2 * channel) & 3 for channel in range(16)
    ]


def bank_of(bin_index, channel_map):
    return (bin_index + channel_map) % BANKS


def bank_address(channel, bin_index):
    return 32 * channel + bin_index // 4


def saturating_increment(value, limit=COUNTER_MAX):
    return min(value + 1, limit)


@dataclass
class ChannelConfig:
    shift: int = 0
    window_low: int = 0
    window_high: int = BINS - 1


class Registers:
    def __init__(self):
        self.channel = [ChannelConfig() for _ in range(CHANNELS)]
        self.enable = 0
        self.bank_map_words = [BANK_MAP_RESET, BANK_MAP_RESET]
        self.period = PERIOD_RESET
        self.scale = SCALE_RESET
        self.phase_ok = False
        self.clear_done = False
        self.cfg_error = False
        self.filling_page = 0
        self.drain_busy = False
        self.overrun = 0
        self.abort = 0
        self.drop_count = [0] * CHANNELS

    def bank_map(self):
        return bank_map_unpack(*self.bank_map_words)

    def write(self, address, data):
        data &= 0xFFFFFFFF

        if ADDRESS_CHANNEL <= address < ADDRESS_CHANNEL + CHANNELS:
            shift = data & 0xFFF
            if shift >= self.period:
                self.cfg_error = True
                return
            self.channel[address - ADDRESS_CHANNEL] = ChannelConfig(
                shift, (data >> 16) & 0x7F, (data >> 24) & 0x7F
            )
        elif address == ADDRESS_ENABLE:
            self.enable = data
        elif address in (ADDRESS_BANK_MAP0, ADDRESS_BANK_MAP1):
            self.bank_map_words[address - ADDRESS_BANK_MAP0] = data
        elif address == ADDRESS_TIMEBASE:
            self.period = data & 0xFFF
            self.scale = data >> 16
        elif address == ADDRESS_STATUS:
            if data & 4:
                self.cfg_error = False
        elif address == ADDRESS_OVERRUN:
            self.overrun = 0
        elif address == ADDRESS_ABORT:
            self.abort = 0
        elif ADDRESS_DROP_COUNT <= address < ADDRESS_DROP_COUNT + CHANNELS:
            self.drop_count[address - ADDRESS_DROP_COUNT] = 0

    def read(self, address):
        if ADDRESS_CHANNEL <= address < ADDRESS_CHANNEL + CHANNELS:
            config = self.channel[address - ADDRESS_CHANNEL]
            return config.shift | config.window_low << 16 | config.window_high << 24
        if address == ADDRESS_ENABLE:
            return self.enable
        if address in (ADDRESS_BANK_MAP0, ADDRESS_BANK_MAP1):
            return self.bank_map_words[address - ADDRESS_BANK_MAP0]
        if address == ADDRESS_TIMEBASE:
            return self.period | self.scale << 16
        if address == ADDRESS_STATUS:
            return (
                int(self.phase_ok)
                | int(self.clear_done) << 1
                | int(self.cfg_error) << 2
                | self.filling_page << 3
                | int(self.drain_busy) << 4
            )
        if address == ADDRESS_OVERRUN:
            return self.overrun
        if address == ADDRESS_ABORT:
            return self.abort
        if ADDRESS_DROP_COUNT <= address < ADDRESS_DROP_COUNT + CHANNELS:
            return self.drop_count[address - ADDRESS_DROP_COUNT]
        return 0


class ClosedPage:
    def __init__(self, pixel_cycle):
        self.pixel_cycle = pixel_cycle
        self.line = False
        self.page = None
        self.words = None
        self.histogram = None

    @property
    def closed(self):
        return self.words is not None

    def beats(self):
        assert self.closed
        for index, word in enumerate(self.words):
            last = index == PAGE_BEATS - 1
            yield int(word), last, last and self.line


class TcspcModel:
    def __init__(self):
        self.registers = Registers()
        self.banks = np.zeros((2, BANKS, BANK_WORDS), dtype=np.int64)
        self.page_map = [self.registers.bank_map(), self.registers.bank_map()]
        self.filling = 0

        # the clear after reset counts as a drain in progress
        self.drain_busy = True
        self.held = None
        self.recent_pixel = []
        self.line_waiting = False
        self.closed_pages = []

    def finish_clear(self):
        self.registers.clear_done = True
        self.finish_drain()

    def convert(self, channel, edge, valid, time):
        registers = self.registers
        if not valid or not registers.clear_done or not (registers.enable >> channel) & 1:
            return None

        config = registers.channel[channel]
        code = dither_for_sample(channel, edge)
        bin_index = frontend_bin(time, code, config.shift, registers.period, registers.scale)
        if bin_index is None:
            return None
        if not config.window_low <= bin_index <= config.window_high:
            return None
        return bin_index

    def count(self, channel, bin_index):
        bank = bank_of(bin_index, self.page_map[self.filling][channel])
        address = bank_address(channel, bin_index)
        value = self.banks[self.filling, bank, address]
        self.banks[self.filling, bank, address] = saturating_increment(value, COUNT_MAX)

    def drop(self, channel):
        counts = self.registers.drop_count
        counts[channel] = saturating_increment(counts[channel])

    def histogram(self, page):
        bins = np.zeros((CHANNELS, BINS), dtype=np.int64)
        for channel in range(CHANNELS):
            for bin_index in range(BINS):
                bank = bank_of(bin_index, self.page_map[page][channel])
                bins[channel, bin_index] = self.banks[page, bank, bank_address(channel, bin_index)]
        return bins

    def read_and_clear(self, page, address):
        words = self.banks[page, :, address].copy()
        self.banks[page, :, address] = 0
        return words

    def drain_words(self, page):
        words = []
        for address in range(BANK_WORDS):
            channel = address >> 5
            read = self.read_and_clear(page, address)
            ordered = [read[bank_of(offset, self.page_map[page][channel])] for offset in range(4)]
            words.append(ordered[0] | ordered[1] << 16)
            words.append(ordered[2] | ordered[3] << 16)
        return words

    def swap(self, closing):
        closing.page = self.filling
        closing.histogram = self.histogram(self.filling)
        closing.words = self.drain_words(self.filling)

        self.filling ^= 1
        self.page_map[self.filling] = self.registers.bank_map()
        self.registers.filling_page = self.filling
        self.drain_busy = True
        self.registers.drain_busy = True

    def finish_drain(self):
        self.drain_busy = False
        self.registers.drain_busy = False
        if self.held is not None:
            held = self.held
            self.held = None
            self.swap(held)

    def pixel_edge(self, cycle):
        if self.held is not None:
            self.registers.overrun = saturating_increment(self.registers.overrun)
            target = self.held
        else:
            target = ClosedPage(cycle)
            self.closed_pages.append(target)
            if self.drain_busy:
                self.held = target
            else:
                self.swap(target)

        if self.line_waiting:
            target.line = True
            self.line_waiting = False

        self.recent_pixel = [(edge, earlier) for edge, earlier in self.recent_pixel if cycle - edge <= LINE_PAIR_CYCLES]
        self.recent_pixel.append((cycle, target))

    def line_edge(self, cycle):
        for edge, target in reversed(self.recent_pixel):
            if 0 <= cycle - edge <= LINE_PAIR_CYCLES:
                target.line = True
                return
        self.line_waiting = True


def rising_edges(levels):
    # a marker that is high when rst_n is released is not an edge
    previous = 1
    edges = []
    for cycle, level in enumerate(levels):
        if level and not previous:
            edges.append(cycle)
        previous = level
    return edges


def beat_bins(beat):
    channel = beat // 64
    low = 2 * (beat % 64)
    return channel, low, low + 1
