import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import tcspc_model as model


def test_lfsr_sequence_from_seed_one():
    codes = [1]
    for _ in range(8):
        codes.append(model.lfsr_next(codes[-1]))
    assert codes == [0x01, 0x02, 0x04, 0x08, 0x11, 0x23, 0x47, 0x8E, 0x1C]


def test_lfsr_is_maximal_and_never_zero():
    assert len(model.LFSR_SEQUENCE) == 255
    assert sorted(model.LFSR_SEQUENCE) == list(range(1, 256))


@pytest.mark.parametrize("channel, seed", [(0, 1), (3, 4), (7, 8), (8, 1), (13, 6), (31, 8)])
def test_dither_seed_in_reset(channel, seed):
    assert model.dither_code(channel, -5) == seed
    assert model.dither_code(channel, 0) == seed


def test_dither_code_after_release():
    assert [model.dither_code(0, edge) for edge in range(6)] == [0x01, 0x02, 0x04, 0x08, 0x11, 0x23]
    assert [model.dither_code(3, edge) for edge in range(3)] == [0x04, 0x08, 0x11]
    assert model.dither_code(0, 255) == 0x01


def test_channels_of_different_slices_share_a_sequence():
    for edge in range(300):
        assert model.dither_code(5, edge) == model.dither_code(13, edge) == model.dither_code(29, edge)


def test_conversion_uses_the_code_four_edges_back():
    assert model.dither_for_sample(0, 4) == 0x01
    assert model.dither_for_sample(0, 5) == 0x02
    assert model.dither_for_sample(0, 9) == 0x23
    assert model.dither_for_sample(0, 2) == 0x01


@pytest.mark.parametrize(
    "time, code, shift, period, scale, expected",
    [
        (1000, 100, 0, 4000, 2097, 28),
        (50, 200, 0, 4000, 2097, 123),
        (4000, 10, 500, 4000, 2097, 15),
        (4001, 1, 0, 4000, 2097, 0),
        (4000, 1, 0, 4000, 2097, 127),
        (0, 255, 0, 255, 32896, 0),
        (3750, 1, 0, 3750, 2236, 127),
        (3001, 1, 0, 4000, 65535, 127),
        (4000, 1, 0, 4000, 2098, 127),
        (4095, 1, 999, 1000, 8388, None),
        (0, 255, 0, 200, 41943, None),
        (2600, 100, 3500, 3000, 2796, None),
    ],
)
def test_frontend_hand_worked(time, code, shift, period, scale, expected):
    assert model.frontend_bin(time, code, shift, period, scale) == expected


def test_scale_reaches_every_bin_at_the_extreme_periods():
    for period in (129, 4095):
        scale = (1 << 23) // period
        reached = {model.frontend_bin(folded, 0, 0, period, scale) for folded in range(period)}
        assert reached == set(range(128))


def test_channel_write_with_shift_at_period_is_ignored():
    registers = model.Registers()
    registers.write(model.ADDRESS_TIMEBASE, 3000 | 2796 << 16)
    registers.write(model.ADDRESS_CHANNEL + 4, 3000 | 10 << 16 | 90 << 24)
    assert registers.read(model.ADDRESS_CHANNEL + 4) == 127 << 24
    assert registers.read(model.ADDRESS_STATUS) & 4

    registers.write(model.ADDRESS_STATUS, 4)
    assert not registers.read(model.ADDRESS_STATUS) & 4

    registers.write(model.ADDRESS_CHANNEL + 4, 2999 | 10 << 16 | 90 << 24)
    assert registers.read(model.ADDRESS_CHANNEL + 4) == 2999 | 10 << 16 | 90 << 24
    assert not registers.read(model.ADDRESS_STATUS) & 4


def test_register_reset_values_and_unused_addresses():
    registers = model.Registers()
    assert registers.read(model.ADDRESS_TIMEBASE) == 4000 | 2097 << 16
    assert registers.read(model.ADDRESS_BANK_MAP0) == 0xE4E4E4E4
    assert registers.read(model.ADDRESS_BANK_MAP1) == 0xE4E4E4E4
    assert registers.read(model.ADDRESS_ENABLE) == 0
    assert registers.read(model.ADDRESS_STATUS) == 0
    assert registers.read(0x027) == 0
    assert registers.read(0x3FF) == 0
    registers.write(0x027, 0xFFFFFFFF)
    assert registers.read(0x027) == 0
    registers.write(model.ADDRESS_CHANNEL + 2, 0xFFFF_FFFF & ~0xFFF)
    assert registers.read(model.ADDRESS_CHANNEL + 2) == 0x7F7F0000


def test_period_written_below_shift_keeps_shift():
    tdc = model.TcspcModel()
    tdc.finish_clear()
    tdc.registers.write(model.ADDRESS_ENABLE, 1 << 6)
    tdc.registers.write(model.ADDRESS_CHANNEL + 6, 3500 | 127 << 24)
    tdc.registers.write(model.ADDRESS_TIMEBASE, 3000 | 2796 << 16)
    assert tdc.registers.read(model.ADDRESS_CHANNEL + 6) == 3500 | 127 << 24

    code = model.dither_for_sample(6, 100)
    assert tdc.convert(6, 100, True, 2500 + code) is None
    assert tdc.convert(6, 100, True, 2499 + code) == 127


def test_conversion_gating_and_window():
    tdc = model.TcspcModel()
    tdc.registers.write(model.ADDRESS_ENABLE, 1 << 2)
    code = model.dither_for_sample(2, 40)
    time = 1000 + code
    assert tdc.convert(2, 40, True, time) is None

    tdc.finish_clear()
    assert tdc.convert(2, 40, True, time) == 31
    assert tdc.convert(2, 40, False, time) is None
    assert tdc.convert(3, 40, True, time) is None

    tdc.registers.write(model.ADDRESS_CHANNEL + 2, 31 << 16 | 31 << 24)
    assert tdc.convert(2, 40, True, time) == 31
    tdc.registers.write(model.ADDRESS_CHANNEL + 2, 32 << 16 | 40 << 24)
    assert tdc.convert(2, 40, True, time) is None


def test_drop_count_saturates_and_a_write_clears_it():
    tdc = model.TcspcModel()
    for _ in range(70000):
        tdc.drop(30)
    assert tdc.registers.read(model.ADDRESS_DROP_COUNT + 30) == 65535
    assert tdc.registers.read(model.ADDRESS_DROP_COUNT + 29) == 0
    tdc.registers.write(model.ADDRESS_DROP_COUNT + 30, 0x1234)
    assert tdc.registers.read(model.ADDRESS_DROP_COUNT + 30) == 0
