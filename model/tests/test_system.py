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
# Run start, armed flag and turnaround
# -----------------------------------------------------------------------------

def status_armed(record):
    return (record.registers["STATUS"] >> 5) & 1


def test_runs_every_epoch_once_armed():
    channels = 5
    epochs = 8
    table, banks, events = tracking_table(channels)
    events += [system.write(0, "EPOCH_LEN", SHORT), system.write(3, "UPLINK", 2)]
    records = system.simulate(noise_samples(epochs), None, epochs, events, channels, run_limit=0)

    assert [r.ran for r in records] == [False, False] + [True] * (epochs - 1)
    assert [r.armed for r in records] == [False] + [True] * epochs
    assert [status_armed(r) for r in records] == [int(r.armed) for r in records]
    assert [r.registers["EPOCH_COUNT"] for r in records] == list(range(epochs + 1))
    assert records[0].length == L0 and records[1].length == SHORT

    # broadcast words carry the setup words and load at strobe 1
    assert records[0].broadcast and records[0].turnaround_pending is None
    loaded = records[1].loaded
    assert [(c, s) for c, s, _ in loaded][:3] == [(0, 0), (0, 1), (0, 2)]
    assert dict(((c, s), w) for c, s, w in loaded)[(3, 2)] == table[filter_model.SETUP + 3]
    assert records[1].turnaround_sent is None

    # a run's words load at the next strobe, with its turnaround word
    for k in range(2, epochs):
        assert sorted(records[k].words) == sorted(records[k + 1].loaded)
        assert records[k + 1].turnaround_sent == records[k].turnaround_pending
        assert records[k + 1].turn_rate == records[k].turnaround_pending
    assert [k for k, _ in system.turnaround_words(records)] == list(range(3, epochs + 1))
    assert len(system.measurement_beats(records)) == (epochs - 1) * channels

    # uplink 0 for the runs at 2 and 3, then 2
    for k in range(2, epochs + 1):
        uplink = 0 if k < 4 else 2
        t = records[k].table_after_run
        f = t[filter_model.CARR_FREQ[(k + 1) % 2] + uplink]
        turn = fp32.cvt(fp32.mul(f, t[filter_model.TURN_SCALE])[0])
        base = (t[filter_model.TURN_BASE_HI] << 32) | t[filter_model.TURN_BASE_LO]
        assert records[k].turnaround_pending == (base + turn) & ((1 << 64) - 1)

    # beats carry the epoch of the dumps
    for k in range(2, epochs + 1):
        assert len(records[k].beats) == channels
        for c, beat in enumerate(records[k].beats):
            assert (beat >> 16) & 0xFFFF == k - 1 and (beat >> 12) & 0xF == c
            assert beat >> 64 == records[k].table_after_run[3 * c]


def test_armed_flag_clears_and_rearms():
    channels = 5
    epochs = 20
    table, banks, events = tracking_table(channels)
    events.append(system.write(0, "EPOCH_LEN", SHORT))
    ctrl = {
        3: [0],         # disable after the run at 3
        5: [1],         # enable alone does not arm
        7: [3],         # BROADCAST while enabled is ignored
        8: [2],         # and FILTER_ENABLE still takes bit 0
        9: [2],         # broadcast while disabled
        10: [1],        # enable before strobe 11
        12: [0],
        13: [2],        # broadcast, enable too late
        15: [1],
        16: [0, 3],     # broadcast and enable in one write
    }
    for epoch, values in ctrl.items():
        events += [system.write(epoch, "CTRL", value) for value in values]
    records = system.simulate(noise_samples(epochs), None, epochs, events, channels, run_limit=0)

    assert [k for k, r in enumerate(records) if r.broadcast] == [0, 9, 13, 16]
    assert [r.registers["CTRL"] for r in records] == [
        1, 1, 1, 0, 0, 1, 1, 1, 0, 0, 1, 1, 0, 0, 0, 1, 1, 1, 1, 1, 1]
    assert [k for k, r in enumerate(records) if r.armed] == [
        1, 2, 3, 10, 11, 12, 14, 17, 18, 19, 20]
    assert [status_armed(r) for r in records] == [int(r.armed) for r in records]
    assert [k for k, r in enumerate(records) if r.ran] == [2, 3, 11, 12, 18, 19, 20]
    assert [k for k, _ in system.turnaround_words(records)] == [3, 4, 12, 13, 19, 20]

    # every broadcast's words load at the next strobe
    for k in (0, 9, 13, 16):
        assert sorted(records[k].words) == sorted(records[k + 1].loaded)
        assert len(records[k + 1].loaded) == 3 * channels


def test_ctrl_writes():
    channels = 5
    epochs = 4
    samples = noise_samples(epochs)
    table, banks, events = tracking_table(channels)
    loads = [e for e in events if e.kind == "load"] + [system.write(0, "EPOCH_LEN", SHORT)]

    # a write of 3 from the disabled state equals a broadcast and an enable
    single = system.simulate(samples, None, epochs, loads + [system.start(0)], channels,
                             run_limit=0)
    split = system.simulate(samples, None, epochs,
                            loads + [system.broadcast(0), system.enable(0)], channels,
                            run_limit=0)
    assert single[0].broadcast and single[0].registers["CTRL"] == 1
    assert [r.ran for r in single] == [False, False, True, True, True]
    for one, two in zip(single, split):
        assert one.words == two.words and one.beats == two.beats
        assert one.table == two.table and one.covariance == two.covariance

    # while enabled, BROADCAST is ignored and bit 0 still sets FILTER_ENABLE
    enabled_first = [system.write(0, "EPOCH_LEN", SHORT), system.enable(0),
                     system.write(0, "CTRL", 3), system.write(1, "CTRL", 2),
                     system.write(2, "CTRL", 1)]
    records = system.simulate(samples, None, epochs, enabled_first, channels)
    assert not any(r.broadcast or r.armed or r.ran or r.words for r in records)
    assert [r.registers["CTRL"] for r in records] == [1, 0, 1, 1, 1]


def test_uplink_beyond_channels_sends_no_word():
    channels = 5
    epochs = 8
    table, banks, events = tracking_table(channels)
    events += [system.write(0, "EPOCH_LEN", SHORT), system.write(0, "UPLINK", channels),
               system.write(3, "UPLINK", 1), system.write(5, "UPLINK", 15)]
    records = system.simulate(noise_samples(epochs), None, epochs, events, channels, run_limit=0)

    assert [k for k, r in enumerate(records) if r.ran] == list(range(2, epochs + 1))
    assert [k for k, r in enumerate(records) if r.turnaround_pending is not None] == [4, 5]
    assert [k for k, _ in system.turnaround_words(records)] == [5, 6]
    first, second = records[4].turnaround_pending, records[5].turnaround_pending
    assert first != second
    assert [r.turn_rate for r in records] == [0] * 5 + [first] + [second] * 3

    # the rest of every run goes on as usual
    for r in records[2:]:
        assert len(r.beats) == channels and len(r.words) == 2 * channels


# -----------------------------------------------------------------------------
# Replica words by parity
# -----------------------------------------------------------------------------

def rate_words(table, parity, channel):
    frequency = table[filter_model.CARR_FREQ[parity] + channel]
    step = table[filter_model.CODE_STEP[parity] + channel]
    carrier = table[filter_model.CARR_NOMINAL] + fp32.cvt(
        fp32.mul(frequency, table[filter_model.CARR_SCALE])[0])
    code = table[filter_model.CODE_NOMINAL] + fp32.cvt(
        fp32.mul(step, table[filter_model.CODE_SCALE])[0])
    return carrier & 0xFFFFFFFF, code & 0xFFFFFFFF


def test_replica_parity():
    channels = 5
    epochs = 7
    table, banks, events = tracking_table(channels)
    events.append(system.write(0, "EPOCH_LEN", SHORT))
    records = system.simulate(noise_samples(epochs), None, epochs, events, channels, run_limit=0)

    # each run writes parity (k + 1) mod 2 with the words it sends, and
    # keeps parity k mod 2, which the replica runs with in epoch k
    for k in range(2, epochs + 1):
        before = records[k - 1].table
        after = records[k].table_after_run
        written, kept = (k + 1) % 2, k % 2
        sent = dict(((c, s), w) for c, s, w in records[k].words)
        for c in range(channels):
            for words in (filter_model.CARR_FREQ, filter_model.CODE_STEP):
                assert after[words[kept] + c] == before[words[kept] + c]
            assert rate_words(after, written, c) == (sent[(c, filter_model.SELECT_CARRIER)],
                                                     sent[(c, filter_model.SELECT_CODE)])
        assert any(after[filter_model.CODE_STEP[written] + c]
                   != before[filter_model.CODE_STEP[written] + c] for c in range(channels))

    # The run at strobe e + 1 reads the table as it stands at the end of
    # epoch e. Its words of parity e mod 2 must be those the replica ran
    # with in epoch e, from the broadcast's two epochs on.
    for e in range(1, epochs):
        for c in range(channels):
            assert rate_words(records[e].table, e % 2, c) == records[e].replica[c][3:5], (e, c)

    # the predict subtracts the step of parity (k + 1) mod 2, so a run
    # repeated by hand from the table before it gives the same state
    for k in (4, 5):
        engine = filter_model.Engine(channels, list(records[k - 1].table),
                                     [list(b) for b in records[k - 1].covariance])
        values = []
        for m in records[k].measurements:
            values += [m.code_value, m.carrier_value]
        engine.run(k, values, [0] * channels, 0)
        n = 3 * channels + 1
        assert engine.table[:n] == records[k].table_after_run[:n]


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
    assert [k for k, r in enumerate(records) if r.ran] == [2, 3, 4, 5, 6]
    for k in range(2, 7):
        assert [(beat >> 5) & 3 for beat in records[k].beats] == [0, 2, 0, 0, 0]
