# =============================================================================
# channel.py : tracking channel correlation and dump packing
# =============================================================================
"""One channel's NCOs, Gold code, delay line and correlators over an epoch.

Accumulators are returned as an int array acc[antenna, tap, part] of signed
24-bit values, with tap 0 very early to 4 very late and part 0 I, 1 Q.
"""

from dataclasses import dataclass, field

import numpy as np

CODE_LENGTH = 1023
TAPS = 5
DUMP_WORDS = 10
HISTORY_SLOTS = 24

WORD_MASK = (1 << 32) - 1

# (COS, SIN) for phase index k = 0 to 15
WIPE_TABLE = (
    (7, 0), (6, 3), (5, 5), (3, 6), (0, 7), (-3, 6), (-5, 5), (-6, 3),
    (-7, 0), (-6, -3), (-5, -5), (-3, -6), (0, -7), (3, -6), (5, -5), (6, -3),
)
WIPE_COS = np.array([pair[0] for pair in WIPE_TABLE], dtype=np.int64)
WIPE_SIN = np.array([pair[1] for pair in WIPE_TABLE], dtype=np.int64)


# -----------------------------------------------------------------------------
# Gold code
# -----------------------------------------------------------------------------

def _g1_step(g1):
    feedback = ((g1 >> 2) ^ (g1 >> 9)) & 1
    return ((g1 << 1) & 0x3FF) | feedback


def _g2_step(g2):
    feedback = ((g2 >> 1) ^ (g2 >> 2) ^ (g2 >> 5) ^ (g2 >> 7) ^ (g2 >> 8) ^ (g2 >> 9)) & 1
    return ((g2 << 1) & 0x3FF) | feedback


_GOLD_CACHE = {}


def gold_sequence(g2_start):
    """Chip bits after 0 to 1022 chip steps from G1 = all ones, G2 = g2_start.

    Bit i of g2_start (and of the registers here) is G2[i + 1].
    """
    g2_start &= 0x3FF
    if g2_start not in _GOLD_CACHE:
        chips = np.zeros(CODE_LENGTH, dtype=np.uint8)
        g1, g2 = 0x3FF, g2_start
        for n in range(CODE_LENGTH):
            chips[n] = ((g1 >> 9) ^ (g2 >> 9)) & 1
            g1 = _g1_step(g1)
            g2 = _g2_step(g2)
        _GOLD_CACHE[g2_start] = chips
    return _GOLD_CACHE[g2_start]


# -----------------------------------------------------------------------------
# Channel state
# -----------------------------------------------------------------------------

@dataclass
class ChannelState:
    """State of a channel at the first sample of an epoch.

    chip_count is the number of chip steps since the code generator last
    restarted, modulo 1023; delay holds the chip bits D[0] to D[4].
    """
    carrier_phase: int = 0
    code_phase: int = 0
    chip_count: int = 0
    g2_start: int = 0x3FF
    delay: list = field(default_factory=lambda: [0] * TAPS)
    enable: bool = False
    carrier_rate: int = 0
    code_rate: int = 0

    def load_setup(self, word):
        self.enable = bool((word >> 10) & 1)
        self.g2_start = word & 0x3FF
        self.code_phase = 0
        self.chip_count = 0
        self.delay = [0] * TAPS


def split_samples(words):
    """Signed fields (I0, Q0, I1, Q1) of 16-bit sample words."""
    words = np.asarray(words, dtype=np.int64)
    fields = []
    for position in range(4):
        nibble = (words >> (4 * position)) & 0xF
        fields.append(np.where(nibble >= 8, nibble - 16, nibble))
    return fields


def wrap24(value):
    return ((value + (1 << 23)) & ((1 << 24) - 1)) - (1 << 23)


# -----------------------------------------------------------------------------
# Correlation over one epoch
# -----------------------------------------------------------------------------

def correlate(state, fields, valid):
    """Accumulate one epoch and advance the state to the next epoch's start.

    fields are the four signed sample arrays of the epoch (from
    split_samples) and valid the valid bits. The rate words in state apply to
    every transition of the epoch, the last one included.
    """
    length = len(valid)
    steps = np.arange(length + 1, dtype=np.uint64)

    # carrier phase index per sample
    carrier = (np.uint64(state.carrier_phase) + steps * np.uint64(state.carrier_rate)) & np.uint64(WORD_MASK)
    index = (carrier[:length] >> np.uint64(28)).astype(np.int64)
    cos = WIPE_COS[index]
    sin = WIPE_SIN[index]

    # code NCO transitions
    code = (np.uint64(state.code_phase) + steps * np.uint64(state.code_rate)) & np.uint64(WORD_MASK)
    old, new = code[:-1], code[1:]
    chip_step = new < old
    half_tick = ((old ^ new) >> np.uint64(31)).astype(bool)

    # delay line contents per sample
    steps_done = np.cumsum(chip_step, dtype=np.int64)
    chips = gold_sequence(state.g2_start)
    captured = chips[(state.chip_count + steps_done[half_tick]) % CODE_LENGTH]
    history = np.concatenate([np.array(state.delay[::-1], dtype=np.uint8), captured])
    ticks_before = np.concatenate([[0], np.cumsum(half_tick, dtype=np.int64)])
    position = ticks_before[:length] + (TAPS - 1)

    acc = np.zeros((2, TAPS, 2), dtype=np.int64)
    if state.enable:
        weight = valid.astype(np.int64)
        for antenna in range(2):
            i_value = fields[2 * antenna]
            q_value = fields[2 * antenna + 1]
            wiped_i = (i_value * cos + q_value * sin) * weight
            wiped_q = (q_value * cos - i_value * sin) * weight
            for tap in range(TAPS):
                sign = 1 - 2 * history[position - tap].astype(np.int64)
                acc[antenna, tap, 0] = wrap24(int(np.dot(wiped_i, sign)))
                acc[antenna, tap, 1] = wrap24(int(np.dot(wiped_q, sign)))

    # state at the next epoch's first sample
    total_ticks = int(ticks_before[-1])
    state.delay = [int(history[total_ticks + TAPS - 1 - tap]) for tap in range(TAPS)]
    state.chip_count = (state.chip_count + int(steps_done[-1])) % CODE_LENGTH
    state.carrier_phase = int(carrier[-1])
    state.code_phase = int(code[-1])
    return acc


# -----------------------------------------------------------------------------
# Dump packer and history bank
# -----------------------------------------------------------------------------

def pack_value(value, shift):
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    return max(-32768, min(32767, value))


def dump_words(acc, shift):
    """Ten dump words, word 5a + j holding tap j of antenna a as I:Q."""
    words = []
    for antenna in range(2):
        for tap in range(TAPS):
            i_part = pack_value(int(acc[antenna, tap, 0]), shift) & 0xFFFF
            q_part = pack_value(int(acc[antenna, tap, 1]), shift) & 0xFFFF
            words.append((i_part << 16) | q_part)
    return words


def unpack_word(word):
    """Signed (I, Q) of a dump word."""
    i_part = (word >> 16) & 0xFFFF
    q_part = word & 0xFFFF
    return (i_part - 0x10000 if i_part & 0x8000 else i_part,
            q_part - 0x10000 if q_part & 0x8000 else q_part)


def history_address(epoch, word):
    return DUMP_WORDS * (epoch % HISTORY_SLOTS) + word
