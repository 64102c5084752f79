# =============================================================================
# test_review_cases.py : loop closure cases of the plan review
# =============================================================================
import dataclasses
import functools

import pytest

from model import discriminator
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


# -----------------------------------------------------------------------------
# Engine variants and state steps
# -----------------------------------------------------------------------------

def run_variant(truths, epochs, variant=None, oscillator=0.0, step=None, signal_truths=None,
                **setup):
    """Tracking run as in track(), with the engine changed by `variant`.

    Returns the records and the measurement values z of every run, by
    strobe. step = (epoch, address, hz) adds hz to a table word after the
    run of that epoch, as a memory window write would. signal_truths, when
    given, make the signal while `truths` make the table.
    """
    samples = signal.generate(signal_truths or truths, (epochs + 1) * signal.EPOCH_CYCLES,
                              RESTART, oscillator)
    _, _, events = signal.tracking_setup(truths, errors=(0.0, 0.0), **setup)
    block = system.System(samples, None, CHANNELS)
    if variant is not None:
        variant(block.engine)

    values = {}
    run = block.engine.run

    def recording_run(epoch, *arguments):
        result = run(epoch, *arguments)
        values[epoch] = [fp32.to_float(z) for z in result.measurements]
        return result

    block.engine.run = recording_run

    records = []
    for k in range(epochs + 1):
        if k > 0:
            block.strobe()
        for event in events:
            if event.epoch == k:
                block.apply(event)
        if step is not None and step[0] == k:
            _, address, hz = step
            value = fp32.to_float(block.engine.table[address]) + hz
            block.apply(system.load(k, system.BANK_TABLE, address, [fp32.from_float(value)]))
        records.append(block.end_epoch())
    assert_clean(records)
    return records, values


def replica_frequency(record, c):
    """Carrier frequency (Hz) of the rate word that channel c runs in the epoch."""
    offset = (record.replica[c][3] - signal.CARR_NOMINAL) & 0xFFFFFFFF
    if offset >> 31:
        offset -= 1 << 32
    return offset / signal.CARR_SCALE


def true_frequency(truth, sample, oscillator):
    return signal.doppler_at(truth, sample) + oscillator


def replica_steps(records):
    return {r.epoch: [replica_frequency(r, c) - replica_frequency(previous, c)
                      for c in range(CHANNELS)]
            for previous, r in zip(records[2:], records[3:])}


def locked_from(records):
    everyone = (1 << CHANNELS) - 1
    return settled_from({r.epoch: [everyone - r.registers["LOCK"]] for r in records}, 1)


def later_than(settled, epoch):
    return settled is None or settled > epoch


def peak(errors, first):
    return max(abs(value) for epoch, values in errors.items() if epoch >= first
               for value in values)


def difference(minuend, subtrahend):
    return {epoch: [a - b for a, b in zip(values, subtrahend[epoch])]
            for epoch, values in minuend.items()}


# -----------------------------------------------------------------------------
# Carrier measurement across a replica frequency step
# -----------------------------------------------------------------------------

STEP_HZ = 480.0


def replica_mix(weight):
    """Engine variant whose carrier measurement adds (1 - weight) times the
    replica frequency of epoch k - 1 and weight times that of epoch k - 2.

    Weight 0.5 is the mean over the span of the phase change, which a fix
    would use, and -0.5 doubles the error of the block's own weight of 0.
    """
    def install(engine):
        earlier = [POS_ZERO] * engine.channels
        closure = engine.loop_closure
        update = engine.update

        def keeping_closure(epoch, uplink, result, setup):
            # the closure overwrites the frequency of epoch k - 1
            base = filter_model.CARR_FREQ[(epoch + 1) % 2]
            earlier[:] = engine.table[base:base + engine.channels]
            closure(epoch, uplink, result, setup)

        def mixed_update(matrix, state, measurement, value, parity, result):
            c, kind = divmod(measurement, 2)
            address = filter_model.CARR_FREQ[parity] + c
            last = engine.table[address]
            if kind == filter_model.CARRIER:
                engine.table[address] = engine.fma(engine.sub(earlier[c], last),
                                                   fp32.from_float(weight), last)
            try:
                return update(matrix, state, measurement, value, parity, result)
            finally:
                engine.table[address] = last

        engine.loop_closure = keeping_closure
        engine.update = mixed_update
    return install


def carrier_errors(records, values, truths, oscillator):
    """Carrier measurement of every run from strobe 3 on against the true
    frequency at strobe k - 1, the middle of the phase change."""
    return {k: [values[k][2 * c + 1] - true_frequency(truth, records[k - 1].start, oscillator)
                for c, truth in enumerate(truths)]
            for k in range(3, len(records))}


def mean_carrier_errors(records, truths, oscillator):
    """The same from the same dumps, with the mean replica frequency of
    epochs k - 2 and k - 1 in place of epoch k - 1 alone."""
    errors = {}
    for k in range(3, len(records)):
        row = []
        for c, truth in enumerate(truths):
            change = fp32.to_float(records[k].measurements[c].carrier_value) * signal.CARR_GAIN
            mean = (replica_frequency(records[k - 1], c) + replica_frequency(records[k - 2], c)) / 2
            row.append(change + mean - true_frequency(truth, records[k - 1].start, oscillator))
        errors[k] = row
    return errors


def replica_errors(records, truths, oscillator):
    """Replica carrier frequency against the truth in the middle of each epoch."""
    return {r.epoch: [replica_frequency(r, c)
                      - true_frequency(truth, r.start + r.length // 2, oscillator)
                      for c, truth in enumerate(truths)]
            for r in records[3:]}


@functools.lru_cache(maxsize=None)
def start_up(weight=None):
    # the start-up of test_oscillator_offset_estimated, whose first working
    # update moves every replica by about 480 Hz
    truths = signal.make_truths(CHANNELS)
    variant = None if weight is None else replica_mix(weight)
    records, values = run_variant(truths, 30, variant, oscillator=OFFSET_HZ,
                                  sigma_oscillator=OFFSET_HZ)
    return truths, records, values


def start_up_misses(truths, records, values):
    """Names of the start-up bounds that a run misses."""
    misses = []
    if not all(440.0 < step < 520.0 for step in replica_steps(records)[4]):
        misses.append("step")
    if not all(150.0 < error < 330.0
               for error in carrier_errors(records, values, truths, OFFSET_HZ)[5]):
        misses.append("measurement")

    oscillator = oscillator_errors(records)
    if peak(oscillator, 4) > 110.0:
        misses.append("oscillator peak")
    if later_than(settled_from(oscillator, 25.0), 15):
        misses.append("oscillator settling")
    if abs(oscillator[30][0]) > 15.0:
        misses.append("oscillator tail")

    replica = replica_errors(records, truths, OFFSET_HZ)
    if peak(replica, 5) > 130.0:
        misses.append("replica peak")
    if later_than(settled_from(replica, 30.0), 18):
        misses.append("replica settling")
    if later_than(settled_from(replica, 20.0), 23):
        misses.append("replica tail")

    if peak(range_rate_errors(records, truths), 3) > 30.0:
        misses.append("range-rate")
    if later_than(locked_from(records), 10):
        misses.append("lock")
    return misses


def test_replica_step_at_start_up():
    truths, records, values = start_up()
    assert start_up_misses(truths, records, values) == []

    # the mean of both epochs would have measured the same dumps within 100 Hz
    assert all(abs(error) < 100.0 for error in mean_carrier_errors(records, truths, OFFSET_HZ)[5])

    # with that mean the oscillator estimate holds within 10 Hz
    truths, records, values = start_up(0.5)
    oscillator = oscillator_errors(records)
    assert not later_than(settled_from(oscillator, 10.0), 4)
    assert abs(oscillator[30][0]) < 5.0
    replica = replica_errors(records, truths, OFFSET_HZ)
    assert peak(replica, 5) < 40.0
    assert not later_than(settled_from(replica, 30.0), 5)
    assert not later_than(settled_from(replica, 20.0), 8)
    assert peak(range_rate_errors(records, truths), 3) < 30.0
    assert not later_than(locked_from(records), 10)


def test_replica_step_at_start_up_doubled_error():
    misses = start_up_misses(*start_up(-0.5))
    assert "step" not in misses and "lock" not in misses
    assert {"measurement", "oscillator peak", "oscillator settling", "oscillator tail",
            "replica peak", "replica settling", "replica tail"} <= set(misses), misses


@functools.lru_cache(maxsize=None)
def channel_step(weight=None):
    # channel 0's range-rate estimate is moved by 480 Hz after the run at
    # strobe 10, so its replica steps at strobe 12
    truths = signal.make_truths(CHANNELS)
    variant = None if weight is None else replica_mix(weight)
    records, values = run_variant(truths, 30, variant,
                                  step=(10, filter_model.X_BASE + 1, STEP_HZ))
    return truths, records, values


def channel_step_misses(weight):
    """Names of the channel step bounds that a run misses, against the fix."""
    truths, records, values = channel_step(weight)
    misses = []
    steps = replica_steps(records)
    if not 400.0 < steps[12][0] < 480.0:
        misses.append("step")
    if any(abs(step) > 40.0 for epoch, row in steps.items() for step in row[1:]):
        misses.append("other channels")
    if not 150.0 < carrier_errors(records, values, truths, 0.0)[13][0] < 330.0:
        misses.append("measurement")

    # the step itself decays slowly with or without the fix
    rates = range_rate_errors(records, truths)
    if not (400.0 < rates[11][0] < 470.0 and 120.0 < rates[30][0] < 240.0):
        misses.append("decay")

    _, fixed, _ = channel_step(0.5)
    extra = difference(rates, range_rate_errors(fixed, truths))
    extra = {epoch: row[:1] for epoch, row in extra.items()}
    if not 8.0 < peak(extra, 2) < 25.0:
        misses.append("range-rate peak")
    if later_than(settled_from(extra, 5.0), 24):
        misses.append("range-rate settling")

    if later_than(locked_from(records), 10):
        misses.append("lock")
    return misses


def test_replica_step_of_one_channel():
    assert channel_step_misses(None) == []
    truths, records, _ = channel_step()
    assert abs(mean_carrier_errors(records, truths, 0.0)[13][0]) < 100.0


def test_replica_step_of_one_channel_doubled_error():
    misses = channel_step_misses(-0.5)
    assert "step" not in misses and "lock" not in misses
    assert {"measurement", "range-rate peak", "range-rate settling"} <= set(misses), misses


# -----------------------------------------------------------------------------
# Oscillator offset in the code step
# -----------------------------------------------------------------------------

def code_oscillator_weight(weight):
    """Engine variant whose code step takes `weight` times the oscillator
    offset, where the block takes it once.

    Weight 0 forms the step from fma(F12, a, v) alone, which a fix for an
    offset of the local oscillator would do, and 2 doubles the error.
    """
    def install(engine):
        def weighted_closure(epoch, uplink, result, setup):
            t = engine.table
            osc = engine.n - 1
            current = epoch % 2
            following = (epoch + 1) % 2
            for c in range(engine.channels):
                r, v, a = t[3 * c], t[3 * c + 1], t[3 * c + 2]
                rate = engine.fma(t[filter_model.F12], a, v)
                frequency = engine.add(rate, t[osc])
                code_frequency = engine.fma(t[osc], fp32.from_float(weight), rate)
                offset = engine.sub(engine.fma(t[filter_model.F02], a,
                                               engine.fma(t[filter_model.F01], v, r)),
                                    t[filter_model.CODE_STEP[current] + c])
                step = engine.fma(offset, t[filter_model.CORR_GAIN],
                                  engine.mul(code_frequency, t[filter_model.CODE_DOPPLER]))
                carrier_word = (t[filter_model.CARR_NOMINAL]
                                + fp32.cvt(engine.mul(frequency, t[filter_model.CARR_SCALE])))
                code_word = (t[filter_model.CODE_NOMINAL]
                             + fp32.cvt(engine.mul(step, t[filter_model.CODE_SCALE])))
                for parity in ((0, 1) if setup else (following,)):
                    t[filter_model.CARR_FREQ[parity] + c] = frequency
                    t[filter_model.CODE_STEP[parity] + c] = step

                if setup:
                    result.words.append((c, filter_model.SELECT_SETUP, t[filter_model.SETUP + c]))
                result.words.append((c, filter_model.SELECT_CARRIER, carrier_word & 0xFFFFFFFF))
                result.words.append((c, filter_model.SELECT_CODE, code_word & 0xFFFFFFFF))

                if c == uplink:
                    base = (t[filter_model.TURN_BASE_HI] << 32) | t[filter_model.TURN_BASE_LO]
                    turn = fp32.cvt(engine.mul(frequency, t[filter_model.TURN_SCALE]))
                    result.turnaround = (base + turn) & ((1 << 64) - 1)

        engine.loop_closure = weighted_closure
    return install


def range_errors(records, truths):
    """Code offset r of each beat against the true offset at the run's strobe."""
    return {r.epoch: [fp32.to_float(beat >> 64)
                      - signal.truth_offset(truth, r.start, RESTART, r.replica[c])
                      for c, (beat, truth) in enumerate(zip(r.beats, truths))]
            for r in records[2:]}


def steady_mean(errors, first):
    """Mean of each channel's values from epoch `first` on."""
    rows = [values for epoch, values in errors.items() if epoch >= first]
    return [sum(column) / len(rows) for column in zip(*rows)]


def linear_limit(tolerance=0.1):
    """Code offset (chips) up to which the code discriminator, scaled by
    CODE_GAIN, stays within `tolerance` of the offset on an ideal
    correlation triangle with taps half a chip from the prompt."""
    amplitude = 1 << 14
    for step in range(1, 500):
        offset = step / 1000
        early = round(amplitude * (0.5 + offset))
        late = round(amplitude * (0.5 - offset))
        response = discriminator.code_quotient(early * early, late * late) * 2.0 ** -15
        if abs(response * signal.CODE_GAIN / offset - 1) > tolerance:
            return offset
    return 0.5


@functools.lru_cache(maxsize=None)
def oscillator_code(weight=None, shared=False):
    # the start-up of test_oscillator_offset_estimated, run to epoch 40; a
    # shared reference also moves the code, as a Doppler of the same size
    # does, while the filter's table stays the same
    truths = signal.make_truths(CHANNELS)
    variant = None if weight is None else code_oscillator_weight(weight)
    if shared:
        received = [dataclasses.replace(truth, doppler=truth.doppler + OFFSET_HZ)
                    for truth in truths]
        records, _ = run_variant(truths, 40, variant, signal_truths=received,
                                 sigma_oscillator=OFFSET_HZ)
    else:
        received = truths
        records, _ = run_variant(truths, 40, variant, oscillator=OFFSET_HZ,
                                 sigma_oscillator=OFFSET_HZ)
    return replica_offsets(records, received), range_errors(records, received)


def code_step_misses(weight):
    """Names of the code step bounds that a run misses, against the fix."""
    offsets, ranges = oscillator_code(weight)
    fixed_offsets, fixed_ranges = oscillator_code(0.0)
    misses = []

    # replica code fast by F01 x 500 Hz in the first epoch after the estimate
    moved = difference(offsets, fixed_offsets)
    if not all(-1.7e-4 < value < -1.2e-4 for value in moved[5]):
        misses.append("first epoch")

    # steady offset near F01 x 500 Hz / CORR_GAIN, the replica ahead
    steady = steady_mean(moved, 20)
    if not all(-4.5e-4 < value < -1.5e-4 for value in steady):
        misses.append("offset")
    if not -3.6e-4 < sum(steady) / CHANNELS < -2.4e-4:
        misses.append("mean offset")

    # the filter follows the replica, so the beats keep their code offset
    if any(abs(value) > 1.5e-4 for value in steady_mean(difference(ranges, fixed_ranges), 20)):
        misses.append("range")
    return misses


def test_oscillator_in_code_step():
    assert code_step_misses(None) == []

    # every replica offset from epoch 10 on, cross-correlation included,
    # stays within a fifth of the discriminator's linear range
    offsets, _ = oscillator_code()
    assert 0.15 < linear_limit() < 0.18
    assert peak(offsets, 10) < 0.2 * linear_limit()


def test_oscillator_in_code_step_doubled_error():
    misses = code_step_misses(2.0)
    assert {"first epoch", "mean offset"} <= set(misses), misses


def test_oscillator_as_shared_reference():
    # the predict misses F01 x o of code per epoch, so the replica falls
    # behind and the beats' code offset does not follow
    offsets, ranges = oscillator_code(shared=True)
    local_offsets, local_ranges = oscillator_code()
    behind = difference(offsets, local_offsets)
    missed = difference(ranges, local_ranges)
    assert all(2.0e-3 < value < 3.5e-3 for value in behind[40]), behind[40]
    assert all(-3.5e-3 < value < -1.5e-3 for value in missed[40]), missed[40]
    assert sum(behind[40]) > sum(behind[30]) + CHANNELS * 3e-4


def test_variants_reproduce_the_block():
    # at the block's own weights both variants match it bit for bit
    truths = signal.make_truths(CHANNELS)
    block, _ = run_variant(truths, 12, oscillator=OFFSET_HZ, sigma_oscillator=OFFSET_HZ)
    for variant in (replica_mix(0.0), code_oscillator_weight(1.0)):
        records, _ = run_variant(truths, 12, variant, oscillator=OFFSET_HZ,
                                 sigma_oscillator=OFFSET_HZ)
        assert [r.table for r in records] == [r.table for r in block]
        assert [r.covariance for r in records] == [r.covariance for r in block]
        assert [r.beats for r in records] == [r.beats for r in block]
        assert [r.loaded for r in records] == [r.loaded for r in block]
