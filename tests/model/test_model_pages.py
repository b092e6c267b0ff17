import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import tcspc_model as model


def cleared_model():
    tdc = model.TcspcModel()
    tdc.finish_clear()
    return tdc


def decode(words):
    bins = np.zeros((32, 128), dtype=np.int64)
    for beat, word in enumerate(words):
        channel, low, high = model.beat_bins(beat)
        bins[channel, low] = word & 0xFFFF
        bins[channel, high] = word >> 16
    return bins


def test_bank_map_reset_and_bank_address():
    bank_map = model.bank_map_unpack(0xE4E4E4E4, 0xE4E4E4E4)
    assert bank_map[:5] == [0, 1, 2, 3, 0]
    assert bank_map[17] == 1
    assert model.bank_of(10, bank_map[5]) == 3
    assert model.bank_address(5, 10) == 162
    assert model.bank_of(127, bank_map[31]) == 2
    assert model.bank_address(31, 127) == 1023


def test_bank_map_fields_of_the_second_word():
    bank_map = model.bank_map_unpack(0, 0x3 << 30 | 0x2 << 2)
    assert bank_map[31] == 3
    assert bank_map[17] == 2
    assert bank_map[16] == 0


def test_bin_saturates():
    tdc = cleared_model()
    for _ in range(65537):
        tdc.count(9, 44)
    assert tdc.histogram(0)[9, 44] == 65535


def test_beat_order_last_and_line():
    tdc = cleared_model()
    tdc.count(0, 0)
    for _ in range(3):
        tdc.count(2, 5)
    for _ in range(7):
        tdc.count(31, 127)
    tdc.count(1, 64)

    tdc.pixel_edge(100)
    tdc.line_edge(100)
    beats = list(tdc.closed_pages[0].beats())
    assert len(beats) == 2048
    assert beats[0] == (0x00000001, False, False)
    assert beats[130] == (0x00030000, False, False)
    assert beats[96] == (0x00000001, False, False)
    assert beats[2047] == (0x00070000, True, True)
    assert sum(1 for _, last, _ in beats if last) == 1
    assert sum(1 for _, _, line in beats if line) == 1
    assert model.beat_bins(130) == (2, 4, 5)


def test_drain_reads_and_clears():
    tdc = cleared_model()
    tdc.count(4, 17)
    tdc.pixel_edge(10)
    assert tdc.closed_pages[0].page == 0
    assert not tdc.banks[0].any()
    assert tdc.filling == 1

    tdc.count(4, 17)
    tdc.finish_drain()
    tdc.pixel_edge(3000)
    tdc.finish_drain()
    tdc.count(4, 17)
    tdc.pixel_edge(6000)
    assert [page.page for page in tdc.closed_pages] == [0, 1, 0]
    assert [page.histogram[4, 17] for page in tdc.closed_pages] == [1, 1, 1]


def test_marker_before_clear_is_held_then_page_zero_closes():
    tdc = model.TcspcModel()
    tdc.pixel_edge(1)
    assert tdc.filling == 0
    assert tdc.held is not None
    tdc.finish_clear()
    assert tdc.held is None
    assert tdc.filling == 1
    assert tdc.closed_pages[0].page == 0
    assert tdc.registers.read(model.ADDRESS_STATUS) == 0b11010


def test_held_marker_and_overrun():
    tdc = cleared_model()
    tdc.pixel_edge(10)
    tdc.count(1, 1)
    tdc.pixel_edge(20)
    tdc.count(1, 1)
    tdc.pixel_edge(30)
    tdc.pixel_edge(40)
    assert tdc.registers.overrun == 2
    assert len(tdc.closed_pages) == 2
    assert tdc.filling == 1

    tdc.count(1, 1)
    tdc.finish_drain()
    assert tdc.filling == 0
    assert tdc.closed_pages[1].histogram[1, 1] == 3
    assert tdc.registers.read(model.ADDRESS_OVERRUN) == 2
    tdc.registers.write(model.ADDRESS_OVERRUN, 0)
    assert tdc.registers.read(model.ADDRESS_OVERRUN) == 0


def test_overrun_counter_saturates():
    tdc = cleared_model()
    tdc.pixel_edge(0)
    tdc.pixel_edge(6)
    for index in range(70000):
        tdc.pixel_edge(12 + 6 * index)
    assert tdc.registers.overrun == 65535


def test_line_pairs_with_pixel_up_to_four_cycles_before():
    tdc = cleared_model()
    tdc.pixel_edge(100)
    tdc.line_edge(104)
    assert tdc.closed_pages[0].line

    tdc.finish_drain()
    tdc.pixel_edge(200)
    tdc.line_edge(205)
    assert not tdc.closed_pages[1].line
    tdc.finish_drain()
    tdc.pixel_edge(300)
    assert tdc.closed_pages[2].line


def test_line_before_pixel_goes_to_the_next_one():
    tdc = cleared_model()
    tdc.line_edge(50)
    tdc.pixel_edge(52)
    tdc.finish_drain()
    tdc.pixel_edge(60)
    assert [page.line for page in tdc.closed_pages] == [True, False]


def test_both_markers_in_one_cycle_make_one_page():
    for order in ("pixel first", "line first"):
        tdc = cleared_model()
        if order == "pixel first":
            tdc.pixel_edge(70)
            tdc.line_edge(70)
        else:
            tdc.line_edge(70)
            tdc.pixel_edge(70)
        tdc.finish_drain()
        tdc.pixel_edge(90)
        assert [page.line for page in tdc.closed_pages] == [True, False]


def test_line_with_an_overrun_marker_goes_to_the_held_one():
    tdc = cleared_model()
    tdc.pixel_edge(10)
    tdc.pixel_edge(20)
    tdc.pixel_edge(30)
    tdc.line_edge(32)
    assert tdc.registers.overrun == 1
    tdc.finish_drain()
    assert [page.line for page in tdc.closed_pages] == [False, True]


def test_line_for_the_held_marker_after_its_swap():
    tdc = cleared_model()
    tdc.pixel_edge(10)
    tdc.pixel_edge(20)
    tdc.finish_drain()
    tdc.line_edge(23)
    assert [page.line for page in tdc.closed_pages] == [False, True]
    assert list(tdc.closed_pages[1].beats())[-1][2]


def test_bank_map_write_takes_effect_at_the_next_swap():
    tdc = cleared_model()
    tdc.registers.write(model.ADDRESS_BANK_MAP0, 0)
    tdc.count(1, 0)
    assert tdc.banks[0, 1, 32] == 1

    tdc.pixel_edge(10)
    tdc.count(1, 0)
    assert tdc.banks[1, 0, 32] == 1
    tdc.finish_drain()
    tdc.pixel_edge(20)
    assert [page.histogram[1, 0] for page in tdc.closed_pages] == [1, 1]


def test_drained_page_does_not_depend_on_the_bank_map():
    generator = np.random.default_rng(5)
    channels = generator.integers(0, 32, 3000)
    bins = generator.integers(0, 128, 3000)
    words = []
    for map_words in ((0xE4E4E4E4, 0xE4E4E4E4), (0, 0), (0x1B2D3E4F, 0xFFFF0000)):
        tdc = cleared_model()
        tdc.registers.write(model.ADDRESS_BANK_MAP0, map_words[0])
        tdc.registers.write(model.ADDRESS_BANK_MAP1, map_words[1])
        tdc.pixel_edge(0)
        tdc.finish_drain()
        for channel, bin_index in zip(channels, bins):
            tdc.count(int(channel), int(bin_index))
        tdc.pixel_edge(100)
        words.append([word for word, _, _ in tdc.closed_pages[1].beats()])

        expected = np.zeros((32, 128), dtype=np.int64)
        np.add.at(expected, (channels, bins), 1)
        assert (tdc.closed_pages[1].histogram == expected).all()
        assert (decode(words[-1]) == expected).all()
    assert words[0] == words[1] == words[2]


def test_marker_high_at_reset_release_is_not_an_edge():
    assert model.rising_edges([1, 1, 0, 0, 0, 1, 1, 1, 0, 0, 0, 1]) == [5, 11]
    assert model.rising_edges([0, 0, 1]) == [2]
