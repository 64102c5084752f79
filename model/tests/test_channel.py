# =============================================================================
# test_channel.py : channel correlation against a per-sample reference
# =============================================================================
import math

import numpy as np
import pytest

from model import channel
from model.channel import ChannelState

MASK = (1 << 32) - 1


def reference_epoch(state, words, valid):
    # literal per-sample reading of the channel's rules
    ph, cp = state.carrier_phase, state.code_phase
    g1 = 0x3FF
    g2 = state.g2_start
    for _ in range(state.chip_count):
        g1, g2 = channel._g1_step(g1), channel._g2_step(g2)
    delay = list(state.delay)
    acc = [[[0, 0] for _ in range(5)] for _ in range(2)]
    for t in range(len(words)):
        k = (ph >> 28) & 0xF
        cos, sin = channel.WIPE_TABLE[k]
        for antenna in range(2):
            i_value = (words[t] >> (8 * antenna)) & 0xF
            q_value = (words[t] >> (8 * antenna + 4)) & 0xF
            i_value -= 16 if i_value >= 8 else 0
            q_value -= 16 if q_value >= 8 else 0
            wiped_i = i_value * cos + q_value * sin
            wiped_q = q_value * cos - i_value * sin
            if state.enable and valid[t]:
                for tap in range(5):
                    chip = 1 if delay[tap] == 0 else -1
                    acc[antenna][tap][0] += wiped_i * chip
                    acc[antenna][tap][1] += wiped_q * chip
        old = cp
        new = (cp + state.code_rate) & MASK
        if new < old:
            g1, g2 = channel._g1_step(g1), channel._g2_step(g2)
        if (old >> 31) != (new >> 31):
            delay = [((g1 >> 9) ^ (g2 >> 9)) & 1] + delay[:4]
        cp = new
        ph = (ph + state.carrier_rate) & MASK
    wrapped = np.array([[[channel.wrap24(v) for v in tap] for tap in antenna] for antenna in acc])
    return wrapped, ph, cp, delay


def prn1_by_phase_selector():
    # GPS C/A PRN 1: G2 from all ones, output G2[2] xor G2[6]
    g1 = g2 = 0x3FF
    chips = []
    for _ in range(1023):
        g2_out = ((g2 >> 1) ^ (g2 >> 5)) & 1
        chips.append(((g1 >> 9) & 1) ^ g2_out)
        g1, g2 = channel._g1_step(g1), channel._g2_step(g2)
    return np.array(chips, dtype=np.uint8)


def test_gold_code_matches_prn1():
    # PRN 1 starts 1440 octal; its G2 start state is G2[10..1] = 0011011111
    chips = channel.gold_sequence(0x0DF)
    assert "".join(str(c) for c in chips[:10]) == "1100100000"
    assert np.array_equal(chips, prn1_by_phase_selector())
    assert np.array_equal(channel.gold_sequence(0x0DF), channel.gold_sequence(0x4DF))


def test_wipe_table():
    for k, (cos, sin) in enumerate(channel.WIPE_TABLE):
        assert cos == round(7 * math.cos(2 * math.pi * k / 16))
        assert sin == round(7 * math.sin(2 * math.pi * k / 16))


@pytest.mark.parametrize("value, shift, packed", [
    (5, 0, 5), (100, 6, 2), (-96, 6, -1), (-97, 6, -2), (31, 6, 0), (32, 6, 1),
    ((1 << 23) - 1, 6, 32767), (-(1 << 23), 6, -32768), (-(1 << 23), 8, -32768),
    (-(1 << 23), 9, -16384), ((1 << 23) - 1, 15, 256), (40000, 0, 32767),
])
def test_pack_value(value, shift, packed):
    assert channel.pack_value(value, shift) == packed


def test_dump_words_layout():
    acc = np.zeros((2, 5, 2), dtype=np.int64)
    acc[0, 2] = (64, -64)
    acc[1, 4] = (-(1 << 23), (1 << 23) - 1)
    words = channel.dump_words(acc, 6)
    assert words[2] == 0x0001FFFF
    assert words[9] == 0x80007FFF
    assert channel.unpack_word(words[9]) == (-32768, 32767)
    assert [w for i, w in enumerate(words) if i not in (2, 9)] == [0] * 8


def test_history_address():
    assert channel.history_address(0, 0) == 0
    assert channel.history_address(23, 9) == 239
    assert channel.history_address(25, 3) == 13


@pytest.mark.parametrize("carrier_rate, code_rate", [
    (0x0F5C28F6, 0x05123456),     # ordinary rates
    (0xF0A3D70A, 0x7FFFFFFF),     # negative carrier, fastest regular code
    (0x12345678, 0xC0000001),     # code rate above 2^31
    (0, 0),
])
def test_correlate_matches_reference(carrier_rate, code_rate):
    generator = np.random.default_rng(carrier_rate ^ code_rate)
    length = 3000
    state = ChannelState(enable=True, carrier_rate=carrier_rate, code_rate=code_rate)
    state.load_setup((1 << 10) | 0x2A5)
    copy = ChannelState(**{**state.__dict__, "delay": list(state.delay)})
    for epoch in range(3):
        words = generator.integers(0, 1 << 16, length)
        valid = generator.random(length) < 0.9
        expected, ph, cp, delay = reference_epoch(copy, words, valid)
        acc = channel.correlate(state, channel.split_samples(words), valid)
        assert np.array_equal(acc, expected), epoch
        assert (state.carrier_phase, state.code_phase, state.delay) == (ph, cp, delay)
        copy = ChannelState(**{**state.__dict__, "delay": list(state.delay)})


def test_correlate_wraps_at_24_bits():
    # I = Q = -8 on a still carrier gives WI = -56 per sample
    length = 160000
    state = ChannelState(enable=True)
    words = np.full(length, 0x8888)
    acc = channel.correlate(state, channel.split_samples(words), np.ones(length, bool))
    assert acc[0, 0, 0] == channel.wrap24(-56 * length)
    assert acc[0, 0, 0] != -56 * length


def test_disabled_channel_is_zero_and_advances():
    state = ChannelState(enable=False, carrier_rate=1000, code_rate=1 << 30)
    words = np.full(100, 0x7777)
    acc = channel.correlate(state, channel.split_samples(words), np.ones(100, bool))
    assert not acc.any()
    assert state.carrier_phase == 100000
    assert state.chip_count == 25
