# =============================================================================
# test_system.py : epoch-level behaviour of the whole block
# =============================================================================
import numpy as np
import pytest

from model import filter as filter_model
from model import fp32
from model import signal
from model import system
from model.channel import history_address

L0 = 31000
SHORT = 1024


def noise_samples(epochs, seed=9):
    generator = np.random.default_rng(seed)
    return generator.integers(0, 1 << 16, L0 + epochs * SHORT)


def tracking_table(channels):
    truths = signal.make_truths(channels)
    return signal.tracking_setup(truths, broadcast_epoch=0)


# -----------------------------------------------------------------------------
# Run start, parity and turnaround
# -----------------------------------------------------------------------------

def test_run_start_rule_and_turnaround():
    channels = 5
    table, banks, events = tracking_table(channels)
    events += [system.write(0, "EPOCH_LEN", SHORT), system.write(3, "UPLINK", 2)]
    records = system.simulate(noise_samples(8), None, 8, events, channels, run_limit=0)

    assert [r.ran for r in records] == [False, False, True, False, True, False, True, False, True]
    assert [r.armed for r in records] == [False, True, False, True, False, True, False, True, False]
    assert [r.registers["EPOCH_COUNT"] for r in records] == list(range(9))
    assert [(r.registers["STATUS"] >> 5) & 1 for r in records] == [int(r.armed) for r in records]
    assert records[0].length == L0 and records[1].length == SHORT

    # broadcast words carry the setup words and load at strobe 1
    assert records[0].broadcast and records[0].turnaround_pending is None
    loaded = records[1].loaded
    assert [(c, s) for c, s, _ in loaded][:3] == [(0, 0), (0, 1), (0, 2)]
    assert dict(((c, s), w) for c, s, w in loaded)[(3, 2)] == table[filter_model.SETUP + 3]

    # a run's words load at the next strobe, with its turnaround word
    for k in (2, 4, 6):
        assert sorted(records[k].words) == sorted(records[k + 1].loaded)
        assert records[k + 1].turnaround_sent == records[k].turnaround_pending
        assert records[k + 1].turn_rate == records[k].turnaround_pending
    assert all(records[k].turnaround_sent is None for k in (0, 1, 2, 4, 6, 8))
    assert [k for k, _ in system.turnaround_words(records)] == [3, 5, 7]
    assert len(system.measurement_beats(records)) == 4 * channels

    # uplink 0 for the run at 2, then 2 from epoch 3 on
    for k, uplink in ((2, 0), (4, 2), (6, 2)):
        t = records[k].table_after_run
        f = t[filter_model.CARR_FREQ[(k + 1) % 2] + uplink]
        turn = fp32.cvt(fp32.mul(f, t[filter_model.TURN_SCALE])[0])
        base = (t[filter_model.TURN_BASE_HI] << 32) | t[filter_model.TURN_BASE_LO]
        assert records[k].turnaround_pending == (base + turn) & ((1 << 64) - 1)

    # beats carry the epoch of the dumps and the lock counter after the pass
    for k in (2, 4, 6, 8):
        assert len(records[k].beats) == channels
        for c, beat in enumerate(records[k].beats):
            assert (beat >> 16) & 0xFFFF == k - 1 and (beat >> 12) & 0xF == c
            assert beat >> 64 == records[k].table_after_run[3 * c]


def test_replica_parity():
    channels = 5
    table, banks, events = tracking_table(channels)
    events.append(system.write(0, "EPOCH_LEN", SHORT))
    records = system.simulate(noise_samples(5), None, 5, events, channels, run_limit=0)

    for k in (2, 4):
        before = records[k - 1].table
        after = records[k].table_after_run
        written, kept = (k + 1) % 2, k % 2
        for c in range(channels):
            assert after[filter_model.CARR_FREQ[kept] + c] == before[filter_model.CARR_FREQ[kept] + c]
            assert after[filter_model.CODE_STEP[kept] + c] == before[filter_model.CODE_STEP[kept] + c]
        changed = [after[filter_model.CODE_STEP[written] + c] != before[filter_model.CODE_STEP[written] + c]
                   for c in range(channels)]
        assert any(changed)

    # the predict subtracts the step of parity (k + 1) mod 2, so rerunning
    # run 4 by hand from the table before it gives the same state
    engine = filter_model.Engine(channels, list(records[3].table), [list(b) for b in records[3].covariance])
    values = []
    for m in records[4].measurements:
        values += [m.code_value, m.carrier_value]
    engine.run(4, values, [0] * channels, 0)
    assert engine.table[:3 * channels + 1] == records[4].table_after_run[:3 * channels + 1]


def test_broadcast_rules():
    channels = 5
    samples = noise_samples(3)
    # CTRL = 3 keeps the filter enabled and asks for a broadcast
    enabled_first = [system.enable(0), system.write(0, "CTRL", 3),
                     system.write(0, "EPOCH_LEN", SHORT)]
    records = system.simulate(samples, None, 3, enabled_first, channels)
    assert not any(r.broadcast or r.armed or r.ran for r in records)
    assert records[0].registers["CTRL"] == 1

    with pytest.raises(ValueError):
        system.simulate(samples, None, 1, [system.write(0, "CTRL", 3)], channels)


def test_short_epoch_run_refused():
    channels = 5
    table, banks, events = tracking_table(channels)
    events.append(system.write(0, "EPOCH_LEN", SHORT))
    with pytest.raises(ValueError):
        system.simulate(noise_samples(3), None, 3, events, channels)


# -----------------------------------------------------------------------------
# Channels, dumps and history banks
# -----------------------------------------------------------------------------

def still_table(channels):
    # rates of zero, every channel enabled
    table = [0] * 256
    for c in range(channels):
        table[filter_model.SETUP + c] = (1 << 10) | (0x100 + c)
    return table


def test_dumps_shift_valid_and_history():
    channels = 5
    epochs = 30
    # antenna 0 (I, Q) = (1, -2), antenna 1 (3, 0)
    word = (1 << 0) | ((-2 & 0xF) << 4) | (3 << 8)
    samples = np.full(L0 + epochs * SHORT, word)
    valid = np.ones(samples.size, dtype=bool)
    second = L0 + SHORT
    valid[second:second + 512] = False
    events = [system.write(0, "EPOCH_LEN", 5),
              system.load(0, system.BANK_TABLE, 0, still_table(channels)),
              system.load(0, 3, 240, list(range(16))),
              system.load(0, 21, 0, [1]),
              system.broadcast(0),
              system.write(2, "DUMP_SHIFT", 0)]
    records = system.simulate(samples, valid, epochs, events, channels)

    assert records[0].rejected == [(21, 0)]
    assert records[1].length == SHORT
    # epoch 0: channels disabled
    assert records[1].dumps == [[0] * 10] * channels
    # epoch 1: shift 6 of 7 * 1024 * (1, -2) and 7 * 1024 * (3, 0)
    expected = [(112 << 16) | (-224 & 0xFFFF)] * 5 + [336 << 16] * 5
    assert records[2].dumps == [expected] * channels
    # epoch 2: shift 0, only 512 valid samples; -7168 packs as 0xE400
    expected = [(3584 << 16) | (-7168 & 0xFFFF)] * 5 + [10752 << 16] * 5
    assert records[3].dumps == [expected] * channels

    for k in range(1, epochs + 1):
        for c in range(channels):
            bank = records[k].history[c]
            assert [bank[history_address(k - 1, w)] for w in range(10)] == records[k].dumps[c]
    assert records[epochs].history[3, 240:256].tolist() == list(range(16))
    assert records[epochs].history[0, 240:256].tolist() == [0] * 16
    # epoch 24's dump replaced epoch 0's zeros in slot 0
    assert records[24].history[0][0] == 0 and records[25].history[0][0] != 0


def test_lock_register_and_threshold():
    channels = 5
    events = [system.write(0, "EPOCH_LEN", SHORT), system.write(0, "LOCK_THRESHOLD", 0),
              system.write(9, "LOCK_THRESHOLD", 0xFFFFFFFF)]
    records = system.simulate(noise_samples(12), None, 12, events, channels)
    # counters reach 8 at pass 8, then fall from pass 10 to 8 and 7
    locks = [r.registers["LOCK"] for r in records]
    assert locks == [0] * 8 + [0x1F] * 3 + [0] * 2


# -----------------------------------------------------------------------------
# Status bits
# -----------------------------------------------------------------------------

def test_status_sticky_and_clear():
    channels = 5
    table, banks, events = tracking_table(channels)
    events += [system.write(0, "EPOCH_LEN", SHORT),
               system.load(0, system.BANK_TABLE, filter_model.F01, [fp32.POS_ZERO] * 2),
               system.load(0, system.BANK_TABLE, filter_model.Q00, [fp32.POS_ZERO]),
               system.load(0, system.BANK_TABLE, filter_model.Q22, [fp32.POS_ZERO]),
               system.load(0, system.BANK_TABLE, filter_model.R_CODE + 1, [fp32.POS_ZERO]),
               system.clear_status(3, 0x10), system.clear_status(5, 0x04)]
    # With F01 = F02 = 0, Q00 = 0 and zero diagonals written after the
    # covariance loads, P(3, 3) stays 0 and channel 1's code update is
    # skipped in every run
    n = 3 * channels + 1
    for i in (3, 5):
        bank, address = filter_model.entry_location(i, i, n)
        events.insert(7, system.load(0, system.BANK_COVARIANCE + bank, address, [fp32.POS_ZERO]))
    records = system.simulate(noise_samples(6), None, 6, events, channels, run_limit=0)

    status = [r.registers["STATUS"] for r in records]
    assert [(s >> 4) & 1 for s in status] == [0, 0, 1, 0, 1, 1, 1]
    assert [(s >> 2) & 1 for s in status] == [0, 0, 1, 1, 1, 0, 1]
    assert [(s >> 1) & 1 for s in status] == [0] * 7
    assert all((s >> 8) & 0x1F == 1 for s in status[2:])
    for k in (2, 4, 6):
        assert [(beat >> 5) & 3 for beat in records[k].beats] == [0, 2, 0, 0, 0]
