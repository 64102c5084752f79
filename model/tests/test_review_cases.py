# =============================================================================
# test_review_cases.py : loop closure cases of the plan review
# =============================================================================
import dataclasses

import pytest

from model import filter as filter_model
from model import fp32
from model import signal
from model import system
from model.fp32 import MAX_FINITE, POS_ZERO

CHANNELS = 5
RESTART = signal.EPOCH_CYCLES
OSCILLATOR_INDEX = filter_model.state_size(CHANNELS) - 1


def track(truths, epochs, table_truths=None, oscillator=0.0, extra_events=(), **setup):
    """Broadcast in epoch 0, code restart at strobe 1, runs from strobe 2 on.

    The signal is made from `truths` with a real oscillator offset, and the
    table from `table_truths` (the filter's belief) with an oscillator
    estimate of 0.
    """
    samples = signal.generate(truths, (epochs + 1) * signal.EPOCH_CYCLES, RESTART, oscillator)
    table, banks, events = signal.tracking_setup(table_truths or truths, **setup)

    # table patches go in before the broadcast, whose loop closure reads them
    broadcast_index = next(i for i, e in enumerate(events) if e.target == "CTRL")
    events[broadcast_index:broadcast_index] = list(extra_events)
    return system.simulate(samples, None, epochs, events, CHANNELS)


def settled_from(errors, bound):
    """First epoch from which every later error is within the bound, or None."""
    settled = None
    for epoch, values in sorted(errors.items()):
        if max(abs(value) for value in values) < bound:
            if settled is None:
                settled = epoch
        else:
            settled = None
    return settled


def assert_clean(records):
    everyone = (1 << CHANNELS) - 1
    assert [k for k, r in enumerate(records) if r.ran] == list(range(2, len(records)))
    assert all(r.registers["STATUS"] & 0x1E == 0 for r in records)
    assert records[-1].registers["LOCK"] == everyone


# -----------------------------------------------------------------------------
# Code offset correction through the code step
# -----------------------------------------------------------------------------

def replica_offsets(records, truths):
    """Code offset of the received signal against the replica at each strobe."""
    return {r.epoch: [signal.truth_offset(truth, r.start, RESTART, r.replica[c])
                      for c, truth in enumerate(truths)]
            for r in records[1:]}


def offset_scenario(offset, corr_gain, epochs=25):
    # The filter starts at r = 0 with an exact range-rate, while the replica
    # is `offset` chips behind the signal (late for a positive offset).
    truths = [dataclasses.replace(truth, code_offset=offset)
              for truth in signal.make_truths(CHANNELS)]
    belief = [dataclasses.replace(truth, code_offset=0.0) for truth in truths]
    gain = system.load(0, system.BANK_TABLE, filter_model.CORR_GAIN,
                       [fp32.from_float(corr_gain)])
    records = track(truths, epochs, belief, extra_events=[gain], errors=(0.0, 0.0))
    return truths, records


@pytest.mark.parametrize("offset", [0.2, -0.2])
def test_replica_offset_corrected(offset):
    truths, records = offset_scenario(offset, signal.CORR_GAIN)
    assert_clean(records)
    offsets = replica_offsets(records, truths)
    assert offsets[1] == pytest.approx([offset] * CHANNELS, abs=1e-6)

    # below 0.03 chip by epoch 13 or 14, and held to the end
    settled = settled_from(offsets, 0.03)
    assert settled is not None and settled <= 16, offsets
    assert max(abs(value) for value in offsets[max(offsets)]) < 0.025


def test_replica_offset_kept_without_correction():
    # CORR_GAIN = 0 steers the code rate from the range-rate alone
    truths, records = offset_scenario(0.2, 0.0)
    assert_clean(records)
    offsets = replica_offsets(records, truths)
    assert settled_from(offsets, 0.03) is None
    for epoch, values in offsets.items():
        assert values == pytest.approx([0.2] * CHANNELS, abs=0.01), epoch

    # the filter sees the offset but never removes it
    estimates = [fp32.to_float(records[-1].table[3 * c]) for c in range(CHANNELS)]
    assert all(0.12 < estimate < 0.22 for estimate in estimates), estimates


# -----------------------------------------------------------------------------
# Oscillator offset shared by the channels
# -----------------------------------------------------------------------------

OFFSET_HZ = 500.0          # about 71 m/s of range-rate at 2.1 GHz


def single_column_update(self, matrix, state, measurement, value, parity, result):
    """Engine.update with H = 1 at the range-rate alone for a carrier
    measurement, so PH', S and the innovation omit the oscillator column."""
    t = self.table
    n = self.n
    c, kind = divmod(measurement, 2)

    if kind == filter_model.CODE:
        z = self.mul(value, t[filter_model.CODE_GAIN])
        observed = 3 * c
        noise = t[filter_model.R_CODE + c]
    else:
        z = self.fma(value, t[filter_model.CARR_GAIN], t[filter_model.CARR_FREQ[parity] + c])
        observed = 3 * c + 1
        noise = t[filter_model.R_CARR + c]
    column = [matrix[i][observed] for i in range(n)]
    result.measurements.append(z)
    s = self.add(column[observed], noise)

    if s >> 31 or s == POS_ZERO or s == MAX_FINITE:
        self.status.skipped = True
        self.status.skip_channel = c
        self.status.skip_kind = kind
        result.skips.append((c, kind))
        return False

    w = self.recip(s)
    gain = [self.mul(column[j], w) for j in range(n)]
    innovation = self.sub(z, state[observed])
    for j in range(n):
        state[j] = self.fma(gain[j], innovation, state[j])

    for i in range(n):
        minus = fp32.neg(column[i])
        row = matrix[i]
        for j in range(i, n):
            value_ij = self.fma(minus, gain[j], row[j])
            self.write_back(matrix, i, j, value_ij)
            matrix[j][i] = value_ij
    return True


def oscillator_scenario(epochs=30):
    # Range-rates start exact under their usual 30 Hz prior, and the
    # oscillator starts at 0 under a prior as wide as the real offset.
    truths = signal.make_truths(CHANNELS)
    records = track(truths, epochs, oscillator=OFFSET_HZ, errors=(0.0, 0.0),
                    sigma_oscillator=OFFSET_HZ)
    assert_clean(records)
    return truths, records


def oscillator_errors(records):
    return {r.epoch: [fp32.to_float(r.table[OSCILLATOR_INDEX]) - OFFSET_HZ]
            for r in records[2:]}


def range_rate_errors(records, truths):
    """Range-rate of each beat against the true Doppler at the run's strobe."""
    return {r.epoch: [fp32.to_float((beat >> 32) & 0xFFFFFFFF) - signal.doppler_at(truth, r.start)
                      for beat, truth in zip(r.beats, truths)]
            for r in records[2:]}


def test_oscillator_offset_estimated():
    truths, records = oscillator_scenario()

    # within 25 Hz from epoch 12, after an overshoot to about 576 Hz
    oscillator = oscillator_errors(records)
    settled = settled_from(oscillator, 25.0)
    assert settled is not None and settled <= 15, oscillator
    assert abs(oscillator[max(oscillator)][0]) < 15.0

    # range-rates keep to their truth, so the beats never carry the offset
    rates = range_rate_errors(records, truths)
    assert settled_from(rates, 30.0) == 2, rates
    assert all(abs(error) < 10.0 for epoch in range(max(rates) - 4, max(rates) + 1)
               for error in rates[epoch])


def test_oscillator_offset_absorbed_by_single_column(monkeypatch):
    monkeypatch.setattr(filter_model.Engine, "update", single_column_update)
    truths, records = oscillator_scenario()

    oscillator = oscillator_errors(records)
    assert settled_from(oscillator, 25.0) is None
    assert all(r.table[OSCILLATOR_INDEX] == POS_ZERO for r in records)

    # every channel's range-rate takes up most of the 500 Hz
    rates = range_rate_errors(records, truths)
    assert settled_from(rates, 30.0) is None
    for epoch in range(15, max(rates) + 1):
        assert all(error > 350.0 for error in rates[epoch]), (epoch, rates[epoch])
