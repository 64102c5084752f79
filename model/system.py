# =============================================================================
# system.py : epoch-level model of the whole block
# =============================================================================
"""Epoch-level model of Potteryl-VTD as seen at its ports and registers.

simulate(samples, valid, epochs, events) runs strobes 1 to `epochs` and
returns one EpochRecord per epoch k = 0 to `epochs`. Record k holds what
happens at strobe k (dumps of epoch k - 1, discriminator pass, filter run,
rate loads, turnaround word sent) and during epoch k (broadcast, software
writes), with register values and memories as they stand at the end of
epoch k.

Software acts through events. The events of epoch k are applied in their
given order after the filter run that strobe k started and before strobe
k + 1. Build them with write(), load(), enable(), broadcast(), start()
and clear_status().

The model takes every run to end within its epoch, so no strobe finds the
filter busy and OVERRUN is never set. A run on an epoch shorter than
run_limit cycles raises ValueError, because whether it overruns depends on
the cycle schedule.
"""

from dataclasses import dataclass, field

import numpy as np

from . import channel as channel_model
from . import filter as filter_model
from .channel import ChannelState
from .discriminator import Discriminator
from .filter import Engine

EPOCH_LEN_RESET = 31000
EPOCH_LEN_MIN = 1024
RUN_LIMIT = 16000
DUMP_SHIFT_RESET = 6
LOCK_THRESHOLD_RESET = 0x00010000

BANK_COVARIANCE = 16
BANK_TABLE = 20

REGISTERS = ("CTRL", "STATUS_CLEAR", "EPOCH_LEN", "DUMP_SHIFT", "LOCK_THRESHOLD", "UPLINK")


# -----------------------------------------------------------------------------
# Events
# -----------------------------------------------------------------------------

@dataclass
class Event:
    epoch: int
    kind: str            # "write" or "load"
    target: object       # register name, or memory window bank
    value: object        # register value, or (address, words)


def write(epoch, register, value):
    """Register write in epoch `epoch` (CTRL, STATUS_CLEAR, EPOCH_LEN, ...)."""
    if register not in REGISTERS:
        raise ValueError("register %s is not modelled" % register)
    return Event(epoch, "write", register, value)


def load(epoch, bank, address, words):
    """Memory window writes of `words` from `address` of MEM_BANK `bank`."""
    return Event(epoch, "load", bank, (address, list(words)))


def enable(epoch):
    return write(epoch, "CTRL", 1)


def broadcast(epoch):
    """CTRL = 2, which also leaves FILTER_ENABLE clear."""
    return write(epoch, "CTRL", 2)


def start(epoch):
    """CTRL = 3: a broadcast and the filter enable in one write."""
    return write(epoch, "CTRL", 3)


def clear_status(epoch, mask=0x3E):
    return write(epoch, "STATUS_CLEAR", mask)


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

@dataclass
class EpochRecord:
    epoch: int
    start: int = 0                     # first sample of epoch k
    length: int = 0                    # its length L
    dumps: list = None                 # dumps[c], ten words of epoch k - 1
    measurements: list = None          # discriminator results of pass k
    loaded: list = field(default_factory=list)   # (channel, select, word) loaded at strobe k
    armed: bool = False                # armed flag after strobe k (STATUS.ARMED)
    turnaround_sent: int = None        # word on turn_rate from strobe k
    ran: bool = False                  # filter run started at strobe k
    beats: list = field(default_factory=list)
    broadcast: bool = False            # broadcast in epoch k
    words: list = field(default_factory=list)    # (channel, select, word) sent in epoch k
    turnaround_pending: int = None     # word to be sent at strobe k + 1
    turn_rate: int = 0                 # turn_rate port during epoch k
    table_after_run: list = None
    covariance_after_run: list = None
    table_after_broadcast: list = None
    covariance_after_broadcast: list = None
    replica: list = None               # (chips, code phase, carrier phase,
                                       # carrier rate, code rate) per channel
    rejected: list = field(default_factory=list)  # window accesses to no bank
    registers: dict = None             # values read at the end of epoch k
    table: list = None                 # memories at the end of epoch k
    covariance: list = None
    history: np.ndarray = None         # [channel, word], uint32


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

class System:
    """The block from reset. apply() takes a software event of the current
    epoch, end_epoch() closes its record, and strobe() moves to the next."""

    def __init__(self, samples, valid=None, channels=12, table=None, covariance=None,
                 history=None, run_limit=RUN_LIMIT):
        if not 5 <= channels <= 14:
            raise ValueError("CHANNELS must lie in 5 to 14")
        self.channels = channels
        self.run_limit = run_limit
        self.samples = np.asarray(samples, dtype=np.int64) & 0xFFFF
        self.valid = (np.ones(len(self.samples), dtype=bool) if valid is None
                      else np.asarray(valid, dtype=bool))

        fresh_table, fresh_banks = filter_model.new_memories()
        self.engine = Engine(channels,
                             list(table) if table is not None else fresh_table,
                             [list(bank) for bank in covariance] if covariance is not None
                             else fresh_banks)
        self.history = ([list(bank) for bank in history] if history is not None
                        else [[0] * 256 for _ in range(channels)])
        self.discriminator = Discriminator(channels)
        self.states = [ChannelState() for _ in range(channels)]

        # registers
        self.filter_enable = False
        self.epoch_len = EPOCH_LEN_RESET
        self.dump_shift = DUMP_SHIFT_RESET
        self.lock_threshold = LOCK_THRESHOLD_RESET
        self.uplink = 0
        self.overrun = False
        self.overflow = 0

        self.epoch = 0
        self.start = 0
        self.length = self.epoch_len
        self.pending = [dict() for _ in range(channels)]
        self.pending_broadcast = False
        self.pending_turnaround = None
        self.armed = False
        self.turn_rate = 0

        self.record = EpochRecord(0, 0, self.length)

    # -------------------------------------------------------------------------
    # Software
    # -------------------------------------------------------------------------

    def apply(self, event):
        record = self.record
        if event.kind == "load":
            address, words = event.value
            bank = event.target
            if 0 <= bank < self.channels:
                memory = self.history[bank]
            elif BANK_COVARIANCE <= bank < BANK_COVARIANCE + 4:
                memory = self.engine.banks[bank - BANK_COVARIANCE]
            elif bank == BANK_TABLE:
                memory = self.engine.table
            else:
                record.rejected.append((bank, address))
                return
            for word in words:
                memory[address] = word & 0xFFFFFFFF
                address = (address + 1) % 256
            return

        name, value = event.target, event.value
        if name == "CTRL":
            if value & 2 and not self.filter_enable:
                self._broadcast()
            self.filter_enable = bool(value & 1)
        elif name == "STATUS_CLEAR":
            self.engine.status.clear(value)
            if value & 0x8:
                self.overrun = False
            if value & 0x20:
                self.overflow = 0
        elif name == "EPOCH_LEN":
            self.epoch_len = max(EPOCH_LEN_MIN, value & 0xFFFFF)
        elif name == "DUMP_SHIFT":
            self.dump_shift = value & 0xF
        elif name == "LOCK_THRESHOLD":
            self.lock_threshold = value & 0xFFFFFFFF
        elif name == "UPLINK":
            self.uplink = value & 0xF

    def _broadcast(self):
        # a broadcast request disarms at once: the epoch in progress runs
        # under older words than the ones it writes to the table
        self.armed = False
        result = self.engine.broadcast(self.epoch)
        self._queue(result.words)
        self.pending_broadcast = True
        self.record.broadcast = True
        self.record.words += result.words
        self.record.table_after_broadcast = list(self.engine.table)
        self.record.covariance_after_broadcast = [list(b) for b in self.engine.banks]

    def _queue(self, words):
        for channel, select, data in words:
            self.pending[channel][select] = data

    # -------------------------------------------------------------------------
    # Epoch boundary
    # -------------------------------------------------------------------------

    def end_epoch(self):
        """Close the record of the current epoch with the register values."""
        record = self.record
        status = self.engine.status
        record.registers = {
            "CTRL": int(self.filter_enable),
            "STATUS": (int(status.saturated) << 1 | int(status.skipped) << 2
                       | int(self.overrun) << 3 | int(status.diagonal) << 4
                       | int(self.armed) << 5 | status.skip_channel << 8
                       | status.skip_kind << 12),
            "EPOCH_LEN": self.epoch_len,
            "EPOCH_COUNT": self.epoch,
            "DUMP_SHIFT": self.dump_shift,
            "LOCK_THRESHOLD": self.lock_threshold,
            "UPLINK": self.uplink,
            "OVERFLOW": self.overflow,
            "LOCK": self.discriminator.lock_flags(),
        }
        record.turn_rate = self.turn_rate
        record.table = list(self.engine.table)
        record.covariance = [list(b) for b in self.engine.banks]
        record.history = np.array(self.history, dtype=np.uint32)
        return record

    def strobe(self):
        """Process the samples of the current epoch and the next strobe."""
        finished = self.epoch
        end = self.start + self.length
        if end > len(self.samples):
            raise ValueError("samples end before epoch %d does" % finished)

        # correlation and dumps
        fields = channel_model.split_samples(self.samples[self.start:end])
        valid = self.valid[self.start:end]
        dumps = []
        for c, state in enumerate(self.states):
            acc = channel_model.correlate(state, fields, valid)
            words = channel_model.dump_words(acc, self.dump_shift)
            for w, word in enumerate(words):
                self.history[c][channel_model.history_address(finished, w)] = word
            dumps.append(words)

        # new epoch
        self.epoch += 1
        k = self.epoch
        record = EpochRecord(k, end, self.epoch_len, dumps=dumps)
        self.record = record
        self.start, self.length = end, self.epoch_len

        # armed flag and run start
        # A strobe that loads broadcast words while the filter is still
        # disabled leaves the flag set, so that an enable written in the
        # next epoch starts the first run at the strobe after.
        starts = self.armed and self.filter_enable
        self.armed = self.pending_broadcast or starts
        self.pending_broadcast = False
        record.armed = self.armed

        # rate loads
        for c, state in enumerate(self.states):
            words = self.pending[c]
            if filter_model.SELECT_SETUP in words:
                state.load_setup(words[filter_model.SELECT_SETUP])
            if filter_model.SELECT_CARRIER in words:
                state.carrier_rate = words[filter_model.SELECT_CARRIER]
            if filter_model.SELECT_CODE in words:
                state.code_rate = words[filter_model.SELECT_CODE]
            record.loaded += [(c, select, data) for select, data in sorted(words.items())]
        self.pending = [dict() for _ in range(self.channels)]
        record.replica = [(s.chip_count, s.code_phase, s.carrier_phase, s.carrier_rate,
                           s.code_rate) for s in self.states]
        if self.pending_turnaround is not None:
            self.turn_rate = self.pending_turnaround
            record.turnaround_sent = self.pending_turnaround
            self.pending_turnaround = None

        # discriminator pass on the dumps of epoch k - 1
        slot = [[self.history[c][channel_model.history_address(finished, w)] for w in range(10)]
                for c in range(self.channels)]
        results = self.discriminator.run_pass(slot, self.lock_threshold)
        record.measurements = results

        # filter run
        if starts:
            if self.length < self.run_limit:
                raise ValueError("run at strobe %d on an epoch of %d cycles may overrun"
                                 % (k, self.length))
            values = []
            for result in results:
                values += [result.code_value, result.carrier_value]
            run = self.engine.run(k, values, list(self.discriminator.lock_count), self.uplink)
            record.ran = True
            record.beats = run.beats
            record.words += run.words
            record.turnaround_pending = run.turnaround
            record.table_after_run = list(self.engine.table)
            record.covariance_after_run = [list(b) for b in self.engine.banks]
            self._queue(run.words)
            self.pending_turnaround = run.turnaround
        return record


def turnaround_words(records):
    """(epoch at whose start turn_valid pulses, word) for every word sent."""
    return [(r.epoch, r.turnaround_sent) for r in records if r.turnaround_sent is not None]


def measurement_beats(records):
    """Every 96-bit beat in stream order, with the epoch of its run."""
    return [(r.epoch, beat) for r in records for beat in r.beats]


def simulate(samples, valid, epochs, events=(), channels=12, table=None, covariance=None,
             history=None, run_limit=RUN_LIMIT):
    """Run strobes 1 to `epochs`; returns the records of epochs 0 to `epochs`.

    samples are the 16-bit sample words from edge 0 and valid their valid
    bits (None for all valid). table, covariance (four banks) and history
    (one bank per channel) give the SRAM contents at reset, zero if None.
    """
    system = System(samples, valid, channels, table, covariance, history, run_limit)
    by_epoch = {}
    for event in events:
        by_epoch.setdefault(event.epoch, []).append(event)

    records = []
    for k in range(epochs + 1):
        if k > 0:
            system.strobe()
        for event in by_epoch.get(k, []):
            system.apply(event)
        records.append(system.end_epoch())
    return records
