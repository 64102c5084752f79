# =============================================================================
# test_signal.py : test signals, constants and a tracking run
# =============================================================================
import numpy as np
import pytest

from model import channel
from model import filter as filter_model
from model import fp32
from model import signal
from model import system
from model.channel import ChannelState
from model.discriminator import Discriminator


def test_frequency_plan():
    assert abs(signal.CHIP_RATE - 3.07e6) < 20
    assert signal.CODE_NOMINAL == 0x0512091E and signal.CARR_NOMINAL == 0x0F5C28F6
    assert signal.CARR_NOMINAL < 1 << 31
    # largest Doppler of the test set stays within the int32 conversions
    assert signal.CARR_SCALE * 60e3 < 2 ** 31
    assert signal.TURN_SCALE * 60e3 < 2 ** 31
    assert signal.TURN_BASE < 1 << 63


# G2 phase selector taps of PRN 1 to 14
PRN_TAPS = ((2, 6), (3, 7), (4, 8), (5, 9), (1, 9), (2, 10), (1, 8), (2, 9), (3, 10),
            (2, 3), (3, 4), (5, 6), (6, 7), (7, 8))


def test_g2_starts_give_prn_codes():
    for (a, b), start in zip(PRN_TAPS, signal.G2_STARTS):
        g1 = g2 = 0x3FF
        chips = []
        for _ in range(1023):
            chips.append(((g1 >> 9) ^ (g2 >> (a - 1)) ^ (g2 >> (b - 1))) & 1)
            g1, g2 = channel._g1_step(g1), channel._g2_step(g2)
        assert np.array_equal(channel.gold_sequence(start), np.array(chips, dtype=np.uint8))


def test_sample_words():
    truths = signal.make_truths(5)
    words = signal.generate(truths, 4000, restart=0)
    assert words.dtype == np.uint16
    fields = channel.split_samples(words)
    assert all(f.min() >= -8 and f.max() <= 7 for f in fields)
    assert all(0.5 < f.std() < 4 for f in fields)
    assert np.array_equal(words, signal.generate(truths, 4000, restart=0))


@pytest.mark.parametrize("offset", [-0.2, -0.05, 0.0, 0.1, 0.2])
def test_code_discriminator_gain(offset):
    # one clean channel restarted at sample 0 with the replica on the
    # nominal code rate: CODE_GAIN * qc must come back near the offset
    truth = signal.Truth(g2_start=0x0DF, code_offset=offset, doppler=0.0, acceleration=0.0,
                         amplitude=2.0, antenna_phase=0.0, carrier_phase=0.3)
    words = signal.generate([truth], signal.EPOCH_CYCLES, restart=0, noise=0.3)
    state = ChannelState(carrier_rate=signal.CARR_NOMINAL, code_rate=signal.CODE_NOMINAL)
    state.load_setup((1 << 10) | 0x0DF)
    acc = channel.correlate(state, channel.split_samples(words),
                            np.ones(words.size, dtype=bool))
    result = Discriminator(1).run_pass([channel.dump_words(acc, 6)], 0)[0]
    estimate = fp32.to_float(result.code_value) * signal.CODE_GAIN
    assert abs(estimate - offset) < 0.03


def test_tracking_keeps_lock():
    channels = 12
    epochs = 30
    oscillator = 25.0
    truths = signal.make_truths(channels)
    restart = signal.EPOCH_CYCLES
    samples = signal.generate(truths, epochs * signal.EPOCH_CYCLES, restart, oscillator)
    table, banks, events = signal.tracking_setup(truths, oscillator=oscillator)
    records = system.simulate(samples, None, epochs, events, channels)

    everyone = (1 << channels) - 1
    assert [r.registers["LOCK"] for r in records[9:]] == [everyone] * (epochs - 8)
    assert all(r.registers["STATUS"] & 0x1E == 0 for r in records)
    assert [k for k, r in enumerate(records) if r.ran] == list(range(2, epochs + 1))

    # large carrier noise for the first run only
    noise = slice(filter_model.R_CARR, filter_model.R_CARR + channels)
    assert records[2].table_after_run[noise] == [fp32.from_float(signal.R_CARR_FIRST)] * channels
    assert records[3].table_after_run[noise] == [fp32.from_float(signal.R_CARR)] * channels

    # replica against the truth, with tighter bounds once settled
    for r in records[2:]:
        settled = r.epoch >= 15
        for c, truth in enumerate(truths):
            offset = signal.truth_offset(truth, r.start, restart, r.replica[c])
            assert abs(offset) < (0.03 if settled else 0.12), (r.epoch, c, offset)
            replica = r.replica[c][3] * signal.SAMPLE_RATE / 2 ** 32
            error = replica - (signal.CARRIER_IF + oscillator
                               + signal.doppler_at(truth, r.start + signal.EPOCH_CYCLES // 2))
            assert abs(error) < (25 if settled else 100), (r.epoch, c, error)
