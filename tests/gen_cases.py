#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : bench programs and expected data from the model
# =============================================================================
"""Writes the case files that tb/potteryl_vtd_tb.sv reads.

Each run NAME has NAME.program.hex and, for every session between core
resets S, NAME.sS.samples.hex, NAME.sS.beats.hex and NAME.sS.turns.hex.
"""

import argparse
import copy
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import channel as channel_model  # noqa: E402
from model import filter as filter_model    # noqa: E402
from model import fp32, signal, system      # noqa: E402

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

REGISTER = {
    "ID": 0x000, "SCRATCH": 0x004, "APB_STATUS": 0x008, "CTRL": 0x010,
    "STATUS": 0x014, "STATUS_CLEAR": 0x018, "EPOCH_LEN": 0x01C,
    "EPOCH_COUNT": 0x020, "DUMP_SHIFT": 0x024, "LOCK_THRESHOLD": 0x028,
    "UPLINK": 0x02C, "MEM_BANK": 0x030, "MEM_ADDR": 0x034, "MEM_DATA": 0x038,
    "OVERFLOW": 0x03C, "FILTER_CYCLES": 0x040, "LOCK": 0x044,
}

READ_WRITE_MASK = {
    "SCRATCH": 0xFFFFFFFF, "EPOCH_LEN": 0xFFFFF, "DUMP_SHIFT": 0xF,
    "LOCK_THRESHOLD": 0xFFFFFFFF, "UPLINK": 0xF, "MEM_BANK": 0x1F, "MEM_ADDR": 0xFF,
}

BANK_COVARIANCE = system.BANK_COVARIANCE
BANK_TABLE = system.BANK_TABLE
ALL = 0xFFFFFFFF

# -----------------------------------------------------------------------------
# Program codes, shared with the bench
# -----------------------------------------------------------------------------

PROGRAM_MAGIC = 0x56544450

OP_END, OP_WRITE, OP_READ, OP_WRITE_ERROR, OP_READ_ERROR = 0x00, 0x01, 0x02, 0x03, 0x04
OP_POLL, OP_WAIT_EDGE, OP_DEADLINE, OP_MEM_WRITE, OP_MEM_CHECK = 0x05, 0x06, 0x07, 0x08, 0x09
OP_MEM_EITHER, OP_SNAP_BEGIN, OP_SNAP_CHECK, OP_SNAP_END = 0x0A, 0x0B, 0x0C, 0x0D
OP_READY, OP_WAIT_BEATS, OP_WAIT_TURNS, OP_CORE_RESET = 0x0E, 0x0F, 0x10, 0x11
OP_APB_RESET, OP_FILTER_SPAN, OP_HIST_BURST, OP_TIMED_ACCESS = 0x12, 0x13, 0x14, 0x15
OP_SESSION_END, OP_FIGURES, OP_MARK, OP_WAIT_SPAN = 0x16, 0x17, 0x18, 0x19
OP_TEST_MODE = 0x1A

RESET_CUT_BEATS = 1
RESET_CUT_TURNS = 2
RESET_ACCESS_INSIDE = 4
RESET_ACCESS_AFTER = 8

READY_LOW, READY_HIGH, READY_RANDOM, READY_MOSTLY, READY_SPARSE = 0, 1, 2, 3, 4

TIMED_WRITE = 1
TIMED_SELECTED = 2

# -----------------------------------------------------------------------------
# Planning figures
# -----------------------------------------------------------------------------

# Clock cycles that one core register or memory access takes through the
# crossing, for planning only. Every plan that depends on it is guarded by a
# deadline in the program, which fails the run if the design is slower.
ACCESS_CYCLES = 40

# longest filter run the plans allow for (the specification's bound)
RUN_CYCLES = 16000

# longest wait of a memory-window access behind a run, from the strobe to the
# end of the loop closure and beats, by CHANNELS (the interface's bound)
WINDOW_WAIT = {5: 2400, 12: 12700, 14: 18600}

# Window accesses that must meet a run are raised this long after its strobe,
# inside the predict for every legal run length, so that no case rests on how
# long the updates take.
INSIDE_RUN = 300

FAST_EPOCH = 20000
NOMINAL_EPOCH = 31000

HEADER = "// Made by tests/gen_cases.py from the reference model: {}"


# =============================================================================
# Program and sessions
# =============================================================================


class Program:
    def __init__(self):
        self.words = []

    def emit(self, *words):
        for word in words:
            self.words.append(int(word) & 0xFFFFFFFF)


class Session:
    def __init__(self, samples, valid):
        self.samples = samples
        self.valid = valid
        self.drive = 0
        self.beats = []
        self.turns = []
        self.end_edge = None


class Scenario:
    """One bench run: a program, its sessions and the model beside them."""

    def __init__(self, name, channels, watchdog):
        self.name = name
        self.channels = channels
        self.n = filter_model.state_size(channels)
        self.watchdog = watchdog
        self.program = Program()
        self.sessions = []
        self.system = None
        self.epoch = 0

    # -------------------------------------------------------------------------
    # Model
    # -------------------------------------------------------------------------

    def start_session(self, samples, valid, drive, table=None, covariance=None, history=None):
        self.session = Session(samples, valid)
        self.session.drive = drive
        self.sessions.append(self.session)
        self.system = system.System(samples, valid, self.channels, table, covariance, history)
        self.epoch = 0

    def strobe(self):
        self.before_strobe = (list(self.system.engine.table),
                              [list(bank) for bank in self.system.engine.banks])
        record = self.system.strobe()
        self.epoch = record.epoch
        self.session.beats += record.beats
        if record.turnaround_sent is not None:
            self.session.turns.append((record.start + 4, record.turnaround_sent))
        return record

    def advance(self, epoch):
        record = None
        while self.epoch < epoch:
            record = self.strobe()
        return record

    def strobe_edge(self, epoch):
        """Edge that captures the first sample of `epoch`, with the lengths
        now in force."""
        if epoch <= self.epoch:
            raise ValueError("epoch %d has started" % epoch)
        edge = self.system.start + self.system.length
        for _ in range(self.epoch + 1, epoch):
            edge += self.system.epoch_len
        return edge

    def registers(self):
        return self.system.end_epoch().registers

    def memory(self, bank):
        if bank < self.channels:
            return self.system.history[bank]
        if BANK_COVARIANCE <= bank < BANK_COVARIANCE + 4:
            return self.system.engine.banks[bank - BANK_COVARIANCE]
        if bank == BANK_TABLE:
            return self.system.engine.table
        raise ValueError("bank %d" % bank)

    # -------------------------------------------------------------------------
    # Program steps
    # -------------------------------------------------------------------------

    def write(self, name, value):
        self.program.emit(OP_WRITE, REGISTER[name], value)
        if name in system.REGISTERS:
            self.system.apply(system.write(self.epoch, name, value))

    def read(self, name, expected, mask=ALL):
        self.program.emit(OP_READ, REGISTER[name], mask, expected)

    def read_model(self, *names):
        values = self.registers()
        for name in names:
            self.read(name, values[name])

    def read_status(self):
        # BUSY is low whenever the bench reads STATUS between runs
        self.read("STATUS", self.registers()["STATUS"])

    def poll(self, name, mask, expected, limit):
        self.program.emit(OP_POLL, REGISTER[name], mask, expected, limit)

    def wait_edge(self, edge):
        self.program.emit(OP_WAIT_EDGE, edge)

    def deadline(self, edge):
        self.program.emit(OP_DEADLINE, edge)

    def ready(self, mode):
        self.program.emit(OP_READY, mode)

    def wait_beats(self, count, limit):
        self.program.emit(OP_WAIT_BEATS, count, limit)

    def wait_turns(self, count, limit):
        self.program.emit(OP_WAIT_TURNS, count, limit)

    def mark(self, number):
        self.program.emit(OP_MARK, number)

    def load(self, bank, address, words):
        words = [int(word) & 0xFFFFFFFF for word in words]
        self.program.emit(OP_MEM_WRITE, bank, address, len(words), *words)
        self.system.apply(system.load(self.epoch, bank, address, words))

    def check(self, bank, address, count):
        memory = self.memory(bank)
        words = [memory[(address + i) % 256] for i in range(count)]
        self.program.emit(OP_MEM_CHECK, bank, address, count, *words)

    def end(self):
        self.program.emit(OP_END)

    # -------------------------------------------------------------------------
    # Files
    # -------------------------------------------------------------------------

    def write_files(self, folder):
        words = [PROGRAM_MAGIC, self.channels, self.watchdog, 0] + self.program.words
        write_hex(folder / ("%s.program.hex" % self.name), words, 8,
                  "program of run %s" % self.name)
        for number, session in enumerate(self.sessions):
            base = "%s.s%d" % (self.name, number)
            drive = session.drive
            stream = [int(session.samples[t]) | (int(session.valid[t]) << 16) for t in range(drive)]
            write_hex(folder / (base + ".samples.hex"), [drive] + stream, 5,
                      "samples of run %s, session %d" % (self.name, number))
            write_hex(folder / (base + ".beats.hex"), [len(session.beats)] + session.beats, 24,
                      "measurement beats of run %s, session %d" % (self.name, number))
            turns = [(edge << 64) | word for edge, word in session.turns
                     if session.end_edge is None or edge < session.end_edge]
            write_hex(folder / (base + ".turns.hex"), [len(turns)] + turns, 24,
                      "turnaround words (edge, word) of run %s, session %d" % (self.name, number))


def write_hex(path, words, digits, title):
    lines = [HEADER.format(title)]
    lines += ["%0*x" % (digits, word) for word in words]
    path.write_text("\n".join(lines) + "\n")


# =============================================================================
# Memory images
# =============================================================================


def table_ranges(channels):
    """Table words that the filter reads, as (address, count)."""
    n = filter_model.state_size(channels)
    constants = filter_model.TURN_BASE_HI - filter_model.F01 + 1
    ranges = [(filter_model.X_BASE, n), (filter_model.F01, constants)]
    for base in (filter_model.R_CODE, filter_model.R_CARR, filter_model.SETUP) + \
            filter_model.CODE_STEP + filter_model.CARR_FREQ:
        ranges.append((base, channels))
    return ranges


def covariance_counts(channels):
    """Words used in each covariance bank, which fill addresses 0 upwards."""
    n = filter_model.state_size(channels)
    used = [set() for _ in range(filter_model.COVARIANCE_BANKS)]
    for i in range(n):
        for j in range(i, n):
            bank, address = filter_model.entry_location(i, j, n)
            used[bank].add(address)
    counts = []
    for addresses in used:
        if addresses != set(range(len(addresses))):
            raise ValueError("covariance bank not filled from address 0")
        counts.append(len(addresses))
    return counts


def tracking_table(truths, restart, epoch_cycles, oscillator, seed=3):
    """Table for tracking `truths`, with the per-epoch constants scaled to
    epochs of `epoch_cycles`."""
    table = signal.initial_table(truths, restart, oscillator, seed=seed)
    seconds = epoch_cycles / signal.SAMPLE_RATE
    f01 = signal.CHIP_RATE * seconds / signal.CARRIER_RF
    scaled = {
        filter_model.F01: f01, filter_model.F02: f01 / 2, filter_model.CODE_DOPPLER: f01,
        filter_model.CARR_GAIN: 1 / seconds, filter_model.CODE_SCALE: 2 ** 32 / epoch_cycles,
    }
    for address, value in scaled.items():
        table[address] = fp32.from_float(value)
    return table


def stream(truths, length, restart, oscillator, seed):
    words = signal.generate(truths, length, restart, oscillator, seed=seed)
    return words, np.ones(length, dtype=bool)


def quiet_stream(length):
    return np.zeros(length, dtype=np.uint16), np.zeros(length, dtype=bool)


def f32(value):
    return fp32.from_float(value)


# =============================================================================
# Common sequences
# =============================================================================


def load_memories(scn, table, banks):
    for address, count in table_ranges(scn.channels):
        scn.load(BANK_TABLE, address, table[address:address + count])
    for bank, count in enumerate(covariance_counts(scn.channels)):
        scn.load(BANK_COVARIANCE + bank, 0, banks[bank][:count])


def start_tracking(scn, table, banks, broadcast_epoch=1, load=True, enable=True,
                   one_write=False):
    """Load the memories from epoch 0 on, then broadcast and enable the
    filter in `broadcast_epoch`; the first run starts two strobes later."""
    if load:
        load_memories(scn, table, banks)
    scn.advance(broadcast_epoch)
    scn.wait_edge(scn.system.start + 40)
    if one_write:
        scn.write("CTRL", 3)
        scn.poll("CTRL", 0x2, 0x0, 4000)
    else:
        scn.write("CTRL", 2)
        scn.poll("CTRL", 0x2, 0x0, 4000)
        if enable:
            scn.write("CTRL", 1)
    scn.read_model("CTRL")
    scn.deadline(scn.strobe_edge(broadcast_epoch + 1) - 300)


def finish_run(scn, epoch, first_beat, wait_for_beats=True):
    """Wait for the run started at strobe `epoch` and check its registers."""
    strobe = scn.system.start
    scn.wait_edge(strobe + 200)
    scn.poll("STATUS", 0x1, 0x0, RUN_CYCLES + 4000)
    if wait_for_beats:
        scn.wait_beats(first_beat + scn.channels, 4000)
        scn.program.emit(OP_FILTER_SPAN, strobe, first_beat)
    scn.read_status()
    scn.read_model("LOCK", "EPOCH_COUNT", "OVERFLOW")


def check_dumps(scn, epoch, channels):
    address = channel_model.history_address(epoch, 0)
    for c in channels:
        scn.check(c, address, channel_model.DUMP_WORDS)


def check_state(scn):
    n = scn.n
    scn.check(BANK_TABLE, filter_model.X_BASE, n)


def check_replica(scn):
    for base in filter_model.CODE_STEP + filter_model.CARR_FREQ:
        scn.check(BANK_TABLE, base, scn.channels)


def check_covariance(scn, banks):
    counts = covariance_counts(scn.channels)
    for bank in banks:
        scn.check(BANK_COVARIANCE + bank, 0, counts[bank])


def session_samples(channels, length, restart, oscillator, seed, truth_seed=1):
    truths = signal.make_truths(channels, seed=truth_seed)
    samples, valid = stream(truths, length, restart, oscillator, seed)
    return truths, samples, valid


# =============================================================================
# Runs
# =============================================================================


def run_workload(channels):
    """Tracking at the nominal epoch over two filter runs."""
    oscillator = 3.0
    first = FAST_EPOCH
    restart = NOMINAL_EPOCH + first
    length = restart + 3 * NOMINAL_EPOCH + 20
    truths, samples, valid = session_samples(channels, length, restart, oscillator, seed=11)
    table = tracking_table(truths, restart, NOMINAL_EPOCH, oscillator)
    working_noise = table[filter_model.R_CARR:filter_model.R_CARR + channels]
    first_noise = [f32(signal.R_CARR_FIRST)] * channels
    table[filter_model.R_CARR:filter_model.R_CARR + channels] = first_noise
    banks = signal.initial_covariance(channels)

    scn = Scenario("workload", channels, length + 2000)
    scn.start_session(samples, valid, length)

    # epoch 1 only holds the broadcast, so it is short
    scn.read_model("EPOCH_LEN", "DUMP_SHIFT", "LOCK_THRESHOLD", "CTRL")
    scn.write("EPOCH_LEN", first)
    scn.write("UPLINK", 3 % channels)
    start_tracking(scn, table, banks)
    scn.write("EPOCH_LEN", NOMINAL_EPOCH)

    # first run at strobe 3, on the dumps of epoch 2
    scn.advance(3)
    finish_run(scn, 3, 0)
    scn.load(BANK_TABLE, filter_model.R_CARR, working_noise)
    check_dumps(scn, 2, range(channels))
    check_state(scn)
    check_covariance(scn, (0,))
    scn.deadline(scn.strobe_edge(4) - 200)

    # second run at strobe 4, with the first run's turnaround word
    scn.advance(4)
    finish_run(scn, 4, channels)
    check_dumps(scn, 3, range(channels))
    check_state(scn)
    check_replica(scn)
    check_covariance(scn, (2,))
    scn.deadline(scn.strobe_edge(5) - 200)

    # the second run's turnaround word at strobe 5, then the figures
    scn.advance(5)
    end = scn.system.start + 10
    scn.wait_edge(end)
    scn.wait_turns(2, 100)
    scn.session.end_edge = end
    scn.session.beats = scn.session.beats[:2 * channels]
    scn.program.emit(OP_FIGURES)
    scn.end()
    return scn


def run_reset_alone(channels):
    """presetn and then rst_n while a run's beats flow."""
    oscillator = -2.0
    restart = NOMINAL_EPOCH + FAST_EPOCH
    length = restart + 3 * FAST_EPOCH
    truths, samples, valid = session_samples(channels, length, restart, oscillator, seed=21,
                                             truth_seed=2)
    table = tracking_table(truths, restart, FAST_EPOCH, oscillator)
    banks = signal.initial_covariance(channels)

    scn = Scenario("reset_alone", channels, length + 40000)
    scn.start_session(samples, valid, length)
    scn.write("EPOCH_LEN", FAST_EPOCH)
    scn.write("UPLINK", 5 % channels)
    scn.write("SCRATCH", 0x600DCAFE)
    start_tracking(scn, table, banks)

    # presetn while run 1's beats trickle out; the streams go on
    scn.advance(3)
    scn.ready(READY_SPARSE)
    scn.wait_edge(scn.system.start + 200)
    scn.wait_beats(1, RUN_CYCLES + 4000)
    scn.program.emit(OP_APB_RESET, 0, REGISTER["LOCK_THRESHOLD"], 0, 2, 6,
                     0, REGISTER["EPOCH_LEN"], 0, FAST_EPOCH, 0, 0)
    scn.wait_beats(channels, 4000)
    scn.ready(READY_HIGH)
    finish_run(scn, 3, 0, wait_for_beats=False)
    scn.deadline(scn.strobe_edge(4) - 200)

    # rst_n just after run 2's first beat, by which time its loop closure
    # has written every channel's replica words
    scn.advance(4)
    scn.wait_edge(scn.system.start + 10)
    scn.wait_turns(1, 100)
    scn.wait_beats(channels + 1, RUN_CYCLES + 4000)
    scn.program.emit(OP_CORE_RESET, 64, RESET_CUT_BEATS | RESET_CUT_TURNS
                     | RESET_ACCESS_INSIDE | RESET_ACCESS_AFTER)

    # what the reset keeps
    kept = scn.system
    scn.sessions[-1].end_edge = kept.start + RUN_CYCLES
    scn.start_session(*quiet_stream(8), 0, kept.engine.table, kept.engine.banks, kept.history)
    scn.ready(READY_HIGH)
    scn.read("CTRL", 0)
    scn.read("STATUS", 0)
    scn.read("EPOCH_COUNT", 0)
    scn.read("EPOCH_LEN", NOMINAL_EPOCH)
    scn.read("UPLINK", 0)
    scn.read("LOCK", 0)
    scn.read("FILTER_CYCLES", 0)
    scn.read("OVERFLOW", 0)
    scn.read("SCRATCH", 0x0BADF00D)
    check_state(scn)
    check_replica(scn)
    check_dumps(scn, 3, range(channels))
    counts = covariance_counts(channels)
    scn.check(BANK_COVARIANCE + 2, 0, counts[2])
    scn.end()
    return scn


def run_overflow(channels):
    """meas_ready low across two runs: the second run's beats are dropped."""
    oscillator = 1.0
    restart = NOMINAL_EPOCH + FAST_EPOCH
    length = restart + 4 * FAST_EPOCH
    truths, samples, valid = session_samples(channels, length, restart, oscillator, seed=31,
                                             truth_seed=3)
    table = tracking_table(truths, restart, FAST_EPOCH, oscillator)
    banks = signal.initial_covariance(channels)

    scn = Scenario("overflow", channels, length + 4000)
    scn.start_session(samples, valid, length)
    scn.write("EPOCH_LEN", FAST_EPOCH)
    scn.write("DUMP_SHIFT", 5)
    start_tracking(scn, table, banks, one_write=True)
    scn.ready(READY_LOW)

    # run 1 fills the FIFO while the framer waits; run 2 names no uplink
    # channel, so it forms no turnaround word
    scn.advance(3)
    finish_run(scn, 3, 0, wait_for_beats=False)
    scn.write("UPLINK", 15)
    scn.deadline(scn.strobe_edge(4) - 200)

    # run 2 finds it full and is dropped whole
    scn.advance(4)
    dropped = len(scn.session.beats) - channels
    scn.session.beats = scn.session.beats[:dropped]
    scn.wait_edge(scn.system.start + 200)
    scn.poll("OVERFLOW", ALL, 1, RUN_CYCLES + 4000)
    scn.read("OVERFLOW", 1)
    scn.poll("STATUS", 0x1, 0x0, 4000)
    scn.read_status()

    # the framer takes the first run's beats in order, then run 3's
    scn.ready(READY_MOSTLY)
    scn.wait_beats(channels, 4000)
    scn.read("OVERFLOW", 1)
    scn.write("STATUS_CLEAR", 0x20)
    scn.read("OVERFLOW", 0)
    scn.deadline(scn.strobe_edge(5) - 200)
    scn.advance(5)
    finish_run(scn, 5, channels)
    end = scn.strobe_edge(6) - 100
    scn.deadline(end)
    scn.session.end_edge = end
    scn.end()
    return scn


def run_meeting(channels):
    """Software accesses that meet dump writes, discriminator reads and runs."""
    oscillator = 0.5
    restart = NOMINAL_EPOCH + FAST_EPOCH
    length = restart + 4 * FAST_EPOCH + 1000
    truths, samples, valid = session_samples(channels, length, restart, oscillator, seed=41,
                                             truth_seed=4)
    table = tracking_table(truths, restart, FAST_EPOCH, oscillator)
    banks = signal.initial_covariance(channels)
    n = filter_model.state_size(channels)
    last = channels - 1
    middle = channels // 2

    scn = Scenario("meeting", channels, length + 50000)
    scn.start_session(samples, valid, length)
    scn.write("EPOCH_LEN", FAST_EPOCH)
    scn.write("UPLINK", 1)

    # known words where the burst reads: the slot that strobe 3 overwrites,
    # one written earlier and the software area
    marks = [0x5A5A0000 | (c << 8) | w for c in range(channels) for w in range(10)]
    for c in (0, last):
        scn.load(c, channel_model.history_address(2, 0), marks[10 * c:10 * c + 10])
    scn.load(middle, 240, [0xC0DE0000 + w for w in range(4)])
    start_tracking(scn, table, banks)

    # history reads before strobe 3, then from strobe 3 through the dump
    # writes and the discriminator's reads
    scn.advance(3)
    strobe = scn.system.start
    slot = channel_model.history_address(2, 0)
    segments = []
    for c in (0, last):
        old = marks[10 * c:10 * c + 10]
        new = scn.memory(c)[slot:slot + 10]
        segments.append((c, slot, old, new))
    words = scn.memory(middle)[240:244]
    segments.append((middle, 240, words, words))
    previous = channel_model.history_address(1, 0)
    words = scn.memory(middle)[previous:previous + 10]
    segments.append((middle, previous, words, words))

    def burst(begin, until, flags=0):
        program = [OP_HIST_BURST, strobe, until, flags, len(segments)]
        for bank, address, old, new in segments:
            program += [bank, address, len(old)]
            for before, after in zip(old, new):
                program += [before, after]
        scn.wait_edge(begin)
        scn.program.emit(*program)

    burst(strobe - 500, strobe - 120)
    scn.program.emit(OP_WRITE, REGISTER["MEM_BANK"], 0)
    scn.program.emit(OP_WRITE, REGISTER["MEM_ADDR"], slot)
    burst(strobe, strobe + 800, flags=1)

    # a table write during run 1 waits for its end and is used by run 2. The
    # history burst holds the bus until strobe + 800, so the write follows it
    # while the updates still run.
    scn.wait_edge(strobe + 900)
    noise = f32(4.0e-3)
    scn.program.emit(OP_TIMED_ACCESS, TIMED_WRITE, BANK_TABLE, filter_model.R_CODE + middle, noise,
                     0, 0, strobe)
    scn.system.apply(system.load(scn.epoch, BANK_TABLE, filter_model.R_CODE + middle, [noise]))
    finish_run(scn, 3, 0)
    check_dumps(scn, 2, (0, last))
    scn.check(middle, 240, 4)

    # a broadcast request while the filter is enabled is ignored
    scn.write("CTRL", 3)
    scn.read_model("CTRL")
    scn.check(BANK_TABLE, filter_model.R_CODE, channels)
    scn.deadline(scn.strobe_edge(4) - 200)

    # a write raised at strobe 4 lands after the dump write of its word,
    # which the discriminator does not read
    target = 2 % channels
    written = 0xFACE0000 | target
    slot = channel_model.history_address(3, 0)
    edge = scn.strobe_edge(4)
    scn.program.emit(OP_WRITE, REGISTER["MEM_BANK"], target)
    scn.program.emit(OP_WRITE, REGISTER["MEM_ADDR"], slot + 4)
    scn.wait_edge(edge)
    scn.advance(4)
    scn.program.emit(OP_WRITE, REGISTER["MEM_DATA"], written)
    scn.system.apply(system.load(scn.epoch, target, slot + 4, [written]))

    # presetn while a covariance read waits behind run 2, then a write in
    # the first cycle after the release; the core still completes the read,
    # so the write lands on the next word, after run 2 and within the
    # longest wait
    bank, address = filter_model.entry_location(4, 20, n)
    scn.program.emit(OP_WRITE, REGISTER["MEM_BANK"], BANK_COVARIANCE + bank)
    scn.program.emit(OP_WRITE, REGISTER["MEM_ADDR"], address)
    scn.wait_edge(edge + INSIDE_RUN)
    coupling = f32(1.0e-4)
    scn.program.emit(OP_APB_RESET, 0, REGISTER["MEM_DATA"], 0, 40, 4,
                     1, REGISTER["MEM_DATA"], coupling, 0, edge, WINDOW_WAIT[channels])
    scn.system.apply(system.load(scn.epoch, BANK_COVARIANCE + bank, address + 1, [coupling]))
    scn.read("MEM_ADDR", address + 2)
    finish_run(scn, 4, channels)
    scn.check(BANK_COVARIANCE + bank, address, 2)
    check_dumps(scn, 3, (target,))

    # a read raised just before strobe 5 sees the memory wholly before or
    # after run 3
    edge = scn.strobe_edge(5)
    bank, address = filter_model.entry_location(1, 1, n)
    scn.program.emit(OP_WRITE, REGISTER["MEM_BANK"], BANK_COVARIANCE + bank)
    scn.program.emit(OP_WRITE, REGISTER["MEM_ADDR"], address)
    scn.deadline(edge - 200)
    scn.wait_edge(edge - 12)
    scn.advance(5)
    before_banks = scn.before_strobe[1]
    after_banks = scn.system.record.covariance_after_run
    scn.program.emit(OP_TIMED_ACCESS, TIMED_SELECTED, BANK_COVARIANCE + bank, address, 0,
                     before_banks[bank][address], after_banks[bank][address], edge)

    # run 3 used both writes; a read during it waits for its end, and no
    # run follows it
    strobe = scn.system.start
    scn.wait_edge(strobe + 300)
    scn.write("CTRL", 0)
    scn.wait_edge(strobe + 2000)
    before_banks = scn.before_strobe[1]
    after_banks = scn.system.record.covariance_after_run
    bank, address = filter_model.entry_location(0, 0, n)
    scn.program.emit(OP_TIMED_ACCESS, 0, BANK_COVARIANCE + bank, address, 0,
                     before_banks[bank][address], after_banks[bank][address], strobe)
    finish_run(scn, 5, 2 * channels)
    check_state(scn)
    check_covariance(scn, (0, 1, 2, 3))
    scn.advance(6)
    end = scn.system.start + 600
    scn.wait_turns(3, 40000)
    scn.wait_edge(end)
    scn.session.end_edge = end
    scn.end()
    return scn


def address_pattern(bank):
    """Words that toggle every address bit, avoiding the history slots that
    dumps write during the test: a burst that wraps from 255 to 0, then
    240 with each address bit inverted in turn."""
    burst = [254, 255, 0, 1]
    singles = [240 ^ (1 << bit) for bit in range(8)]
    return burst, singles


def pattern_word(bank, address):
    value = (0x9E3779B9 * (bank * 256 + address + 1)) & 0xFFFFFFFF
    if address == 255:
        value = 0xFFFFFFFF if bank % 2 else 0x00000000
    return value


def run_memory_map(channels):
    """Registers, every bank through the window, and the lock detector."""
    history_accesses = 61 * channels
    lock_epoch = (history_accesses * ACCESS_CYCLES + 2000) // 8
    lock_epoch = max(system.EPOCH_LEN_MIN, (lock_epoch + 255) // 256 * 256)
    length = NOMINAL_EPOCH + 12 * lock_epoch
    scn = Scenario("memory_map", channels, length + 20000)
    scn.start_session(*quiet_stream(length), 0)

    # reset values
    scn.read_model("CTRL", "EPOCH_LEN", "EPOCH_COUNT", "DUMP_SHIFT", "LOCK_THRESHOLD",
                   "UPLINK", "OVERFLOW", "LOCK")
    scn.read_status()
    for name in ("FILTER_CYCLES", "MEM_BANK", "MEM_ADDR", "SCRATCH"):
        scn.read(name, 0)
    scn.read("APB_STATUS", 0x2, 0x3)

    # implemented bits of the read-write registers
    for name, mask in READ_WRITE_MASK.items():
        scn.write(name, ALL)
        scn.read(name, mask)
    scn.write("EPOCH_LEN", 5)
    scn.read("EPOCH_LEN", system.EPOCH_LEN_MIN)
    scn.write("DUMP_SHIFT", system.DUMP_SHIFT_RESET)
    scn.write("UPLINK", 0)
    scn.write("SCRATCH", 0x13579BDF)
    scn.write("LOCK_THRESHOLD", 0)

    # Short epochs run the lock detector, but the history test must end
    # before strobe 9 and before any dump reaches a word it uses.
    scn.write("EPOCH_LEN", lock_epoch)

    # addresses outside the map
    for address in (0x00C, 0x048, 0x0FC, 0x7FC, 0x800, 0xFFC):
        scn.program.emit(OP_READ_ERROR, address)
        scn.program.emit(OP_WRITE_ERROR, address, 0xDEADBEEF)
    scn.read("SCRATCH", 0x13579BDF)

    # banks outside the map: no effect and no increment
    for bank in list(range(channels, 16)) + [21, 24, 31]:
        scn.program.emit(OP_WRITE, REGISTER["MEM_BANK"], bank)
        scn.program.emit(OP_WRITE, REGISTER["MEM_ADDR"], 0x33)
        scn.program.emit(OP_WRITE_ERROR, REGISTER["MEM_DATA"], 0x12345678)
        scn.program.emit(OP_READ_ERROR, REGISTER["MEM_DATA"])
        scn.read("MEM_ADDR", 0x33)
        scn.read("MEM_BANK", bank)

    # filter banks in epoch 0, history banks once strobe 1 has written slot 0
    def exercise(banks):
        for bank in banks:
            burst, singles = address_pattern(bank)
            scn.load(bank, burst[0], [pattern_word(bank, a) for a in burst])
            scn.read("MEM_ADDR", (burst[-1] + 1) % 256)
            for address in singles:
                scn.load(bank, address, [pattern_word(bank, address)])
        for bank in banks:
            burst, singles = address_pattern(bank)
            scn.check(bank, burst[0], len(burst))
            for address in singles:
                scn.check(bank, address, 1)

    scn.mark(1)
    exercise(range(BANK_COVARIANCE, BANK_TABLE + 1))
    scn.mark(2)
    scn.deadline(scn.strobe_edge(1) - 100)
    scn.advance(1)
    scn.wait_edge(scn.system.start + 100)
    scn.mark(3)
    exercise(range(channels))
    scn.mark(4)
    slots = {address // 10 for address in address_pattern(0)[1] + address_pattern(0)[0]
             if address < 240}
    first_hit = min(slot + 1 for slot in slots if slot >= 1)
    scn.deadline(scn.strobe_edge(first_hit) - 100)

    # with LOCK_THRESHOLD 0 every pass counts up, so all channels lock at
    # the eighth pass; threshold 1 then counts them down
    scn.advance(9)
    scn.wait_edge(scn.system.start + 1500)
    scn.read_model("LOCK", "EPOCH_COUNT")
    scn.write("LOCK_THRESHOLD", 1)
    scn.deadline(scn.strobe_edge(10) - 100)
    scn.advance(10)
    scn.wait_edge(scn.system.start + 1500)
    scn.read_model("LOCK")
    scn.advance(11)
    scn.wait_edge(scn.system.start + 1500)
    scn.read_model("LOCK", "EPOCH_COUNT")
    scn.deadline(scn.strobe_edge(12) - 100)
    scn.end()
    return scn


def covariance_entry(n, i, j):
    bank, address = filter_model.entry_location(i, j, n)
    return BANK_COVARIANCE + bank, address


def run_fp_edges(channels):
    """Filter off from reset, S = 0, NaN and infinity patterns, and a run
    whose updates are all skipped."""
    oscillator = 0.0
    restart = NOMINAL_EPOCH + FAST_EPOCH
    length = restart + 3 * FAST_EPOCH + 100
    truths, samples, valid = session_samples(channels, length, restart, oscillator, seed=51,
                                             truth_seed=5)
    table = tracking_table(truths, restart, FAST_EPOCH, oscillator)
    banks = signal.initial_covariance(channels)
    n = filter_model.state_size(channels)

    # channel 2 has a zero block, no range noise and R_CODE = 0, so S = 0
    zero_channel = 2
    for i in range(3 * zero_channel, 3 * zero_channel + 3):
        bank, address = filter_model.entry_location(i, i, n)
        banks[bank][address] = fp32.POS_ZERO
    for name in ("Q00", "Q01", "Q02"):
        table[filter_model.TABLE_NAMES[name]] = fp32.POS_ZERO
    table[filter_model.R_CODE + zero_channel] = fp32.POS_ZERO

    scn = Scenario("fp_edges", channels, length + 60000)
    scn.start_session(samples, valid, length)
    scn.read("CTRL", 0)
    scn.read("STATUS", 0)
    scn.read("FILTER_CYCLES", 0)
    scn.write("EPOCH_LEN", FAST_EPOCH)
    load_memories(scn, table, banks)

    # strobe 1 with the filter off from reset: no run
    scn.advance(1)
    scn.wait_edge(scn.system.start + 600)
    scn.read_status()
    scn.read("FILTER_CYCLES", 0)
    scn.read_model("EPOCH_COUNT")
    start_tracking(scn, table, banks, load=False)

    # run A: the code update of the zero channel is skipped
    scn.advance(3)
    finish_run(scn, 3, 0)
    scn.write("STATUS_CLEAR", 0x3E)
    scn.read_status()

    # run B: special patterns in the covariance for the predict, and every
    # update skipped
    specials = [
        ((0, 1), 0x7FC00000),
        ((3, 4), 0x7F800000),
        ((9, n - 1), 0xFF800000),
        ((12, 12), 0x7FFFFFFF),
        ((4, 5), 0x00000001),
        ((10, 11), f32(3.0e38)),
        ((13, 13), 0x80000000),
    ]
    for (i, j), word in specials:
        bank, address = covariance_entry(n, i, j)
        scn.load(bank, address, [word])
    # with R at the most negative finite value S is never above zero, even
    # where the predict saturates HPH'
    negative = [0xFF7FFFFF] * channels
    scn.load(BANK_TABLE, filter_model.R_CODE, negative)
    scn.load(BANK_TABLE, filter_model.R_CARR, negative)
    scn.deadline(scn.strobe_edge(4) - 200)
    scn.advance(4)
    scn.wait_edge(scn.system.start + 300)
    scn.write("CTRL", 0)
    finish_run(scn, 4, channels)

    # the covariance after run B is the predict's result
    check_covariance(scn, (0, 1, 2, 3))
    check_state(scn)
    check_replica(scn)
    scn.advance(5)
    end = scn.system.start + 100
    scn.session.end_edge = end
    scn.wait_turns(2, 40000)
    scn.wait_edge(end)
    scn.end()
    return scn


def run_snapshots(engine, epoch, record, channels):
    """Covariance banks and state after each step of the run that `record`
    started: before, after the predict and after every update."""
    n = engine.n
    values = []
    for result in record.measurements:
        values += [result.code_value, result.carrier_value]
    matrix = filter_model.read_covariance(engine.banks, n)
    state = engine.table[filter_model.X_BASE:filter_model.X_BASE + n]
    parity = (epoch + 1) % 2
    snapshots = []

    def keep():
        banks = [[0] * filter_model.BANK_WORDS for _ in range(filter_model.COVARIANCE_BANKS)]
        filter_model.write_covariance(banks, matrix, n)
        snapshots.append((banks, list(state)))

    keep()
    engine.predict(matrix, state, parity)
    keep()
    result = filter_model.RunResult()
    for m in range(2 * channels):
        engine.update(matrix, state, m, values[m], parity, result)
        keep()
    return snapshots


def run_reset_memory(channels):
    """Core resets in the middle of the dump writes and of a run's updates."""
    oscillator = 1.5
    restart = NOMINAL_EPOCH
    length = NOMINAL_EPOCH + 2 * FAST_EPOCH
    truths, samples, valid = session_samples(channels, length, restart, oscillator, seed=61,
                                             truth_seed=6)
    table = tracking_table(truths, restart, FAST_EPOCH, oscillator)
    banks = signal.initial_covariance(channels)
    n = filter_model.state_size(channels)
    scn = Scenario("reset_memory", channels, 200000)

    # session 0: channels set up by a broadcast in epoch 0, marks in slot 1
    scn.start_session(samples, valid, length)
    scn.write("EPOCH_LEN", FAST_EPOCH)
    for address, count in table_ranges(channels):
        scn.load(BANK_TABLE, address, table[address:address + count])
    marks = {}
    slot = channel_model.history_address(1, 0)
    for c in range(channels):
        marks[c] = [0xA5000000 | (c << 16) | (slot + w) for w in range(10)]
        scn.load(c, slot, marks[c])
    start_tracking(scn, table, banks, broadcast_epoch=0, load=False, enable=False)
    # channel c writes dump word w in cycle strobe + 8 + c + w, so this cut
    # falls inside every channel's writes
    scn.advance(2)
    dumps = [list(words) for words in scn.system.record.dumps]
    cut = scn.system.start + 8 + (channels + 10) // 2
    scn.wait_edge(cut)
    scn.program.emit(OP_CORE_RESET, 16, 0)
    scn.session.end_edge = cut
    kept_table = list(scn.before_strobe[0])
    kept_banks = [list(b) for b in scn.system.engine.banks]
    kept_history = [list(b) for b in scn.system.history]
    for c in range(channels):
        kept_history[c][slot:slot + 10] = marks[c]

    # session 1: each word of slot 1 holds the mark or the dump
    restart = NOMINAL_EPOCH + FAST_EPOCH
    length = restart + 3 * FAST_EPOCH
    truths, samples, valid = session_samples(channels, length, restart, oscillator, seed=62,
                                             truth_seed=6)
    scn.start_session(samples, valid, length, kept_table, kept_banks, kept_history)
    for c in range(channels):
        program = [OP_MEM_EITHER, c, slot, 10]
        for old, new in zip(marks[c], dumps[c]):
            program += [old, new]
        scn.program.emit(*program)
    scn.write("EPOCH_LEN", FAST_EPOCH)
    fresh = tracking_table(truths, restart, FAST_EPOCH, oscillator)
    scn.load(BANK_TABLE, filter_model.X_BASE, fresh[:n])
    for bank, count in enumerate(covariance_counts(channels)):
        scn.load(BANK_COVARIANCE + bank, 0, banks[bank][:count])
    start_tracking(scn, table, banks, load=False)

    # run 3 gives the run length; run 4 is cut half way through
    scn.advance(3)
    finish_run(scn, 3, 0)
    strobe = scn.strobe_edge(4)
    scn.deadline(strobe - 200)
    engine = copy.deepcopy(scn.system.engine)
    scn.program.emit(OP_WAIT_SPAN, strobe, 11, 20)
    scn.advance(4)
    snapshots = run_snapshots(engine, 4, scn.system.record, channels)
    final_banks, final_state = snapshots[-1]
    record = scn.system.record
    same = final_state == record.table_after_run[:n]
    for bank, count in enumerate(covariance_counts(channels)):
        same = same and final_banks[bank][:count] == record.covariance_after_run[bank][:count]
    if not same:
        raise AssertionError("snapshot replay differs from the model's run")
    scn.program.emit(OP_CORE_RESET, 16, 0)
    scn.session.end_edge = strobe + RUN_CYCLES // 2
    scn.session.beats = scn.session.beats[:channels]
    other = list(scn.before_strobe[0])

    # session 2: every word old or new, one update at a time
    scn.start_session(*quiet_stream(8), 0, other, scn.before_strobe[1], scn.system.history)
    counts = covariance_counts(channels)
    scn.program.emit(OP_SNAP_BEGIN, len(snapshots))
    for bank in range(filter_model.COVARIANCE_BANKS):
        program = [OP_SNAP_CHECK, BANK_COVARIANCE + bank, 0, counts[bank]]
        for address in range(counts[bank]):
            program += [banks_u[bank][address] for banks_u, _ in snapshots]
        scn.program.emit(*program)
    scn.program.emit(OP_SNAP_END)
    scn.program.emit(OP_SNAP_BEGIN, len(snapshots))
    program = [OP_SNAP_CHECK, BANK_TABLE, filter_model.X_BASE, n]
    for i in range(n):
        program += [state_u[i] for _, state_u in snapshots]
    scn.program.emit(*program)
    scn.program.emit(OP_SNAP_END)
    for address, count in table_ranges(channels)[1:]:
        scn.check(BANK_TABLE, address, count)
    scn.end()
    return scn


def noise_for(engine, projection):
    """A positive R for which S = add(projection, R) has an all-ones
    fraction, with S in the binade of the projection or one of the next."""
    for binade in range(3):
        target = ((((projection >> 23) & 0xFF) + 1 + binade) << 23) - 1
        guess = fp32.from_float(fp32.to_float(target) - fp32.to_float(projection))
        for step in range(64):
            for candidate in (guess + step, guess - step):
                if candidate >> 23 and engine.add(projection, candidate) == target:
                    return target, candidate
    raise ValueError("no R gives an all-ones fraction for HPH' %08x" % projection)


def aim_noise(channels, table, banks, measurements):
    """Set R of each listed measurement so that its S, after the predict
    and the updates before it, has an all-ones fraction."""
    n = filter_model.state_size(channels)
    osc = n - 1
    engine = filter_model.Engine(channels, table, [list(bank) for bank in banks])
    matrix = filter_model.read_covariance(engine.banks, n)
    state = table[filter_model.X_BASE:filter_model.X_BASE + n]
    engine.predict(matrix, state, 0)
    result = filter_model.RunResult()
    targets = []
    for m in range(2 * channels):
        c, kind = divmod(m, 2)
        if m in measurements:
            if kind == filter_model.CODE:
                projection = matrix[3 * c][3 * c]
                address = filter_model.R_CODE + c
            else:
                column = [engine.add(matrix[i][3 * c + 1], matrix[i][osc]) for i in range(n)]
                projection = engine.add(column[3 * c + 1], column[osc])
                address = filter_model.R_CARR + c
            target, table[address] = noise_for(engine, projection)
            targets.append(target)
        if not engine.update(matrix, state, m, fp32.POS_ZERO, 0, result):
            raise ValueError("update %d skipped" % m)
    return targets


def run_reciprocal(channels):
    """Updates whose S has an all-ones fraction, at the top of the
    reciprocal's last seed interval. The filter is then disabled, enabled
    again without a broadcast, and armed again by one."""
    restart = NOMINAL_EPOCH
    length = restart + 7 * FAST_EPOCH + 200
    truths = signal.make_truths(channels, seed=7)
    table = tracking_table(truths, restart, FAST_EPOCH, 0.0)
    banks = signal.initial_covariance(channels)
    aimed = [0, 2 * (channels // 2) + 1]
    targets = aim_noise(channels, table, banks, aimed)

    scn = Scenario("reciprocal", channels, length + 20000)
    scn.start_session(*quiet_stream(length), 0)
    divisors = []
    recip = scn.system.engine.recip
    scn.system.engine.recip = lambda s: divisors.append(s) or recip(s)
    scn.write("EPOCH_LEN", FAST_EPOCH)
    scn.write("UPLINK", 1)
    start_tracking(scn, table, banks, broadcast_epoch=0)

    # the run at strobe 2 takes both reciprocals, then the filter stops
    scn.advance(2)
    if not all(target in divisors for target in targets):
        raise AssertionError("S of the aimed updates is not at the all-ones fraction")
    finish_run(scn, 2, 0)
    scn.write("CTRL", 0)
    check_state(scn)
    check_replica(scn)
    check_covariance(scn, (0, 1, 2, 3))
    scn.deadline(scn.strobe_edge(3) - 200)

    # the run's turnaround word, sent at strobe 3, which finds the filter
    # disabled and clears ARMED
    scn.advance(3)
    scn.wait_edge(scn.system.start + 10)
    scn.wait_turns(1, 100)
    scn.read_status()

    # Enabled again without a broadcast, the filter stays disarmed. A run at
    # strobe 4 or 5 would still be busy when STATUS is read, and its beats
    # and turnaround word would be unexpected.
    scn.write("CTRL", 1)
    scn.read_model("CTRL")
    for epoch in (4, 5):
        scn.deadline(scn.strobe_edge(epoch) - 200)
        scn.advance(epoch)
        if scn.system.record.ran or scn.system.armed:
            raise AssertionError("the model runs or arms at strobe %d" % epoch)
        scn.wait_edge(scn.system.start + 300)
        scn.read_status()

    # a broadcast in epoch 5 loads and arms at strobe 6, and the run
    # starts at strobe 7
    scn.write("CTRL", 0)
    scn.write("CTRL", 3)
    scn.poll("CTRL", 0x2, 0x0, 4000)
    scn.read_model("CTRL")
    scn.deadline(scn.strobe_edge(6) - 300)
    scn.advance(6)
    if scn.system.record.ran or not scn.system.armed:
        raise AssertionError("the model does not arm at strobe 6 alone")
    scn.wait_edge(scn.system.start + 300)
    scn.read_status()
    scn.deadline(scn.strobe_edge(7) - 200)
    scn.advance(7)
    if not scn.system.record.ran:
        raise AssertionError("the model does not run at strobe 7")
    finish_run(scn, 7, channels)
    scn.write("CTRL", 0)
    check_state(scn)
    check_replica(scn)
    scn.deadline(scn.strobe_edge(8) - 200)

    # the last run's turnaround word, sent at strobe 8
    scn.advance(8)
    end = scn.system.start + 10
    scn.wait_edge(end)
    scn.wait_turns(2, 100)
    scn.session.end_edge = end
    scn.end()
    return scn


def run_test_mode(channels):
    """A dump taken with test_mode high and scan_en low."""
    epoch_cycles = 4096
    restart = NOMINAL_EPOCH
    second_dump = NOMINAL_EPOCH + 2 * epoch_cycles
    length = second_dump + 400
    truths, samples, valid = session_samples(channels, length, restart, 0.7, seed=61,
                                             truth_seed=6)
    table = tracking_table(truths, restart, epoch_cycles, 0.7)
    banks = signal.initial_covariance(channels)

    # No sample is valid around the second dump, so that the accumulators
    # restart from zero and stay there while its words are written.
    valid[second_dump - 32:second_dump + 160] = False

    scn = Scenario("test_mode", channels, length + 4000)
    scn.start_session(samples, valid, length)
    scn.write("EPOCH_LEN", epoch_cycles)
    start_tracking(scn, table, banks, broadcast_epoch=0, enable=False)

    # functional dump of epoch 1
    scn.advance(2)
    scn.wait_edge(scn.system.start + 200)
    check_dumps(scn, 1, range(channels))
    if scn.strobe_edge(3) != second_dump:
        raise AssertionError("second dump planned at the wrong edge")
    scn.deadline(second_dump - 300)

    # Dump of epoch 2 with test_mode high. Every clock gate is then open, so
    # the dump registers follow the accumulators, which restart at zero. A
    # channel's first word may still be written with the epoch's sums.
    scn.wait_edge(second_dump - 24)
    scn.program.emit(OP_TEST_MODE, 1)
    scn.wait_edge(second_dump + 96)
    scn.program.emit(OP_TEST_MODE, 0)
    scn.advance(3)
    scn.wait_edge(scn.system.start + 200)
    address = channel_model.history_address(2, 0)
    for c in range(channels):
        sums = scn.memory(c)[address:address + channel_model.DUMP_WORDS]
        if 0 in sums[1:]:
            raise AssertionError("a dump word of epoch 2 is zero in the model as well")
        scn.program.emit(OP_MEM_EITHER, c, address, 1, sums[0], 0)
        scn.program.emit(OP_MEM_CHECK, c, address + 1, len(sums) - 1, *([0] * (len(sums) - 1)))
    scn.session.end_edge = scn.system.start + 3000
    scn.end()
    return scn


def run_saturation(channels):
    """A run whose only saturating operation is the uplink channel's
    turnaround product."""
    restart = NOMINAL_EPOCH
    length = restart + 2 * FAST_EPOCH + 200
    truths = signal.make_truths(channels, seed=9)
    table = tracking_table(truths, restart, FAST_EPOCH, 1.5)
    table[filter_model.TURN_SCALE] = fp32.MAX_FINITE
    banks = signal.initial_covariance(channels)
    uplink = 2

    scn = Scenario("saturation", channels, length + 20000)
    scn.start_session(*quiet_stream(length), 0)
    engine = scn.system.engine
    products = []
    fma = engine.fma
    engine.fma = lambda a, b, c: products.append((a, b, c)) or fma(a, b, c)
    scn.write("EPOCH_LEN", FAST_EPOCH)
    scn.write("UPLINK", uplink)
    start_tracking(scn, table, banks, broadcast_epoch=0)
    scn.read_status()

    # The run at strobe 2 forms the turnaround word, then the filter stops.
    # Every other operation must stay clear of saturation, so that STATUS
    # shows the turnaround product alone.
    scn.advance(2)
    saturating = [(a, b, c) for a, b, c in products if fp32.fma(a, b, c)[1]]
    if not saturating or any(b != fp32.MAX_FINITE for _, b, _ in saturating):
        raise AssertionError("the turnaround product is not the only saturating operation")
    if not engine.status.saturated:
        raise AssertionError("the run leaves SATURATED clear")
    finish_run(scn, 2, 0)
    scn.write("CTRL", 0)
    check_state(scn)
    check_replica(scn)

    # SATURATED cleared on its own
    scn.write("STATUS_CLEAR", 0x2)
    scn.read_status()
    scn.deadline(scn.strobe_edge(3) - 200)

    # the saturated turnaround word, sent at strobe 3
    scn.advance(3)
    end = scn.system.start + 10
    scn.wait_edge(end)
    scn.wait_turns(1, 100)
    scn.session.end_edge = end
    scn.end()
    return scn


# =============================================================================
# Main
# =============================================================================

RUNS = {
    "workload": run_workload,
    "reset_alone": run_reset_alone,
    "overflow": run_overflow,
    "meeting": run_meeting,
    "memory_map": run_memory_map,
    "fp_edges": run_fp_edges,
    "reset_memory": run_reset_memory,
    "reciprocal": run_reciprocal,
    "test_mode": run_test_mode,
    "saturation": run_saturation,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--channels", type=int, default=5)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--only", nargs="*", default=None)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, build in RUNS.items():
        if arguments.only and name not in arguments.only:
            continue
        scn = build(arguments.channels)
        scn.write_files(arguments.out)
        print("%-12s %6d program words, %d sessions"
              % (name, len(scn.program.words), len(scn.sessions)))
        for number, session in enumerate(scn.sessions):
            print("    session %d: %d samples, %d beats, turnaround words at %s" % (
                number, session.drive, len(session.beats),
                [edge for edge, _ in session.turns
                 if session.end_edge is None or edge < session.end_edge]))


if __name__ == "__main__":
    main()
