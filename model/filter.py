# =============================================================================
# filter.py : Kalman filter engine, loop closure and beats
# =============================================================================
"""Filter engine over the table bank and the four covariance banks.

Memories are lists of 256 ints (32-bit words). Engine.run() performs one
filter run, Engine.broadcast() the loop closure alone; both return a
RunResult. STATUS bits that runs set stay in Engine.status until cleared.
"""

from dataclasses import dataclass, field

from . import fp32
from .fp32 import MAX_FINITE, POS_ZERO

BANK_WORDS = 256
COVARIANCE_BANKS = 4

# -----------------------------------------------------------------------------
# Table bank map
# -----------------------------------------------------------------------------

X_BASE       = 0x00
F01          = 0x30
F02          = 0x31
F12          = 0x32
Q00          = 0x33
Q01          = 0x34
Q02          = 0x35
Q11          = 0x36
Q12          = 0x37
Q22          = 0x38
QOSC         = 0x39
CODE_GAIN    = 0x3A
CARR_GAIN    = 0x3B
CORR_GAIN    = 0x3C
CODE_DOPPLER = 0x3D
CARR_SCALE   = 0x3E
CODE_SCALE   = 0x3F
TURN_SCALE   = 0x40
CARR_NOMINAL = 0x41
CODE_NOMINAL = 0x42
TURN_BASE_LO = 0x43
TURN_BASE_HI = 0x44
R_CODE       = 0x50
R_CARR       = 0x60
SETUP        = 0x70
CODE_STEP    = (0x80, 0x90)
CARR_FREQ    = (0xA0, 0xB0)

TABLE_NAMES = {
    "F01": F01, "F02": F02, "F12": F12, "Q00": Q00, "Q01": Q01, "Q02": Q02,
    "Q11": Q11, "Q12": Q12, "Q22": Q22, "QOSC": QOSC, "CODE_GAIN": CODE_GAIN,
    "CARR_GAIN": CARR_GAIN, "CORR_GAIN": CORR_GAIN, "CODE_DOPPLER": CODE_DOPPLER,
    "CARR_SCALE": CARR_SCALE, "CODE_SCALE": CODE_SCALE, "TURN_SCALE": TURN_SCALE,
    "CARR_NOMINAL": CARR_NOMINAL, "CODE_NOMINAL": CODE_NOMINAL,
    "TURN_BASE_LO": TURN_BASE_LO, "TURN_BASE_HI": TURN_BASE_HI,
}

# broadcast register select
SELECT_CARRIER = 0
SELECT_CODE    = 1
SELECT_SETUP   = 2

CODE = 0
CARRIER = 1


def state_size(channels):
    return 3 * channels + 1


# -----------------------------------------------------------------------------
# Covariance storage
# -----------------------------------------------------------------------------

def entry_index(i, j, n):
    if i > j:
        i, j = j, i
    return i * n - i * (i - 1) // 2 + (j - i)


def entry_location(i, j, n):
    """(bank, address) of entry (i, j) of the upper triangle."""
    index = entry_index(i, j, n)
    lane = index % 2
    pair = index // 2
    return 2 * lane + (pair // 2) % 2, 2 * (pair // 4) + pair % 2


def read_covariance(banks, n):
    """Full symmetric matrix of bit patterns from the banks."""
    matrix = [[0] * n for _ in range(n)]
    for i in range(n):
        for j in range(i, n):
            bank, address = entry_location(i, j, n)
            matrix[i][j] = matrix[j][i] = banks[bank][address]
    return matrix


def write_covariance(banks, matrix, n):
    for i in range(n):
        for j in range(i, n):
            bank, address = entry_location(i, j, n)
            banks[bank][address] = matrix[i][j]


def new_memories():
    return [0] * BANK_WORDS, [[0] * BANK_WORDS for _ in range(COVARIANCE_BANKS)]


# -----------------------------------------------------------------------------
# Results and status
# -----------------------------------------------------------------------------

@dataclass
class Status:
    saturated: bool = False
    skipped: bool = False
    diagonal: bool = False
    skip_channel: int = 0
    skip_kind: int = 0

    def clear(self, mask):
        # OVERRUN is kept by the system model
        if mask & 0x2:
            self.saturated = False
        if mask & 0x4:
            self.skipped = False
        if mask & 0x10:
            self.diagonal = False


@dataclass
class RunResult:
    words: list = field(default_factory=list)     # (channel, select, data)
    turnaround: int = None                        # 64-bit word or None
    beats: list = field(default_factory=list)     # 96-bit ints
    skips: list = field(default_factory=list)     # (channel, kind)
    measurements: list = field(default_factory=list)   # z per measurement


def beat_word(range_bits, rate_bits, epoch, channel, lock_count, skip_code, skip_carrier):
    return ((range_bits << 64) | (rate_bits << 32) | ((epoch & 0xFFFF) << 16)
            | (channel << 12) | (lock_count << 8) | (int(lock_count >= 8) << 7)
            | (int(skip_code) << 6) | (int(skip_carrier) << 5))


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Engine:
    def __init__(self, channels, table=None, banks=None):
        self.channels = channels
        self.n = state_size(channels)
        fresh_table, fresh_banks = new_memories()
        self.table = table if table is not None else fresh_table
        self.banks = banks if banks is not None else fresh_banks
        self.status = Status()

    # arithmetic with the sticky saturation bit
    def fma(self, a, b, c):
        result, saturated = fp32.fma(a, b, c)
        if saturated:
            self.status.saturated = True
        return result

    def add(self, a, b):
        return self.fma(a, fp32.ONE, b)

    def sub(self, a, b):
        return self.fma(b, fp32.MINUS_ONE, a)

    def mul(self, a, b):
        return self.fma(a, b, POS_ZERO)

    def recip(self, s):
        result, saturated = fp32.recip(s)
        if saturated:
            self.status.saturated = True
        return result

    def write_back(self, matrix, i, j, value):
        matrix[i][j] = value
        if i == j and (value >> 31 or value == POS_ZERO):
            self.status.diagonal = True

    # -------------------------------------------------------------------------
    # Predict
    # -------------------------------------------------------------------------

    def predict(self, matrix, state, parity):
        t = self.table
        f01, f02, f12 = t[F01], t[F02], t[F12]
        noise = {(0, 0): t[Q00], (0, 1): t[Q01], (0, 2): t[Q02],
                 (1, 1): t[Q11], (1, 2): t[Q12], (2, 2): t[Q22]}
        n = self.n
        osc = n - 1
        old = [row[:] for row in matrix]

        for c in range(self.channels):
            for d in range(c, self.channels):
                block = [[old[3 * c + i][3 * d + j] for j in range(3)] for i in range(3)]
                left = [[0] * 3 for _ in range(3)]
                for j in range(3):
                    left[0][j] = self.fma(f02, block[2][j], self.fma(f01, block[1][j], block[0][j]))
                    left[1][j] = self.fma(f12, block[2][j], block[1][j])
                    left[2][j] = block[2][j]
                result = [[0] * 3 for _ in range(3)]
                for i in range(3):
                    result[i][0] = self.fma(f02, left[i][2], self.fma(f01, left[i][1], left[i][0]))
                    result[i][1] = self.fma(f12, left[i][2], left[i][1])
                    result[i][2] = left[i][2]
                for i in range(3):
                    for j in range(3):
                        if c == d and i > j:
                            continue
                        value = result[i][j]
                        if c == d:
                            value = self.add(value, noise[(i, j)])
                        self.write_back(matrix, 3 * c + i, 3 * d + j, value)
                        matrix[3 * d + j][3 * c + i] = value

            column = [old[3 * c + i][osc] for i in range(3)]
            moved = [self.fma(f02, column[2], self.fma(f01, column[1], column[0])),
                     self.fma(f12, column[2], column[1]),
                     column[2]]
            for i in range(3):
                self.write_back(matrix, 3 * c + i, osc, moved[i])
                matrix[osc][3 * c + i] = moved[i]

        self.write_back(matrix, osc, osc, self.add(old[osc][osc], t[QOSC]))

        for c in range(self.channels):
            r, v, a = state[3 * c], state[3 * c + 1], state[3 * c + 2]
            state[3 * c] = self.sub(self.fma(f02, a, self.fma(f01, v, r)), t[CODE_STEP[parity] + c])
            state[3 * c + 1] = self.fma(f12, a, v)

    # -------------------------------------------------------------------------
    # Scalar update
    # -------------------------------------------------------------------------

    def update(self, matrix, state, measurement, value, parity, result):
        """One scalar update; returns False when it is skipped."""
        t = self.table
        n = self.n
        osc = n - 1
        c, kind = divmod(measurement, 2)

        if kind == CODE:
            z = self.mul(value, t[CODE_GAIN])
            column = [matrix[i][3 * c] for i in range(n)]
            projection = column[3 * c]
            noise = t[R_CODE + c]
        else:
            z = self.fma(value, t[CARR_GAIN], t[CARR_FREQ[parity] + c])
            column = [self.add(matrix[i][3 * c + 1], matrix[i][osc]) for i in range(n)]
            projection = self.add(column[3 * c + 1], column[osc])
            noise = t[R_CARR + c]
        result.measurements.append(z)
        s = self.add(projection, noise)

        if s >> 31 or s == POS_ZERO or s == MAX_FINITE:
            self.status.skipped = True
            self.status.skip_channel = c
            self.status.skip_kind = kind
            result.skips.append((c, kind))
            return False

        w = self.recip(s)
        gain = [self.mul(column[j], w) for j in range(n)]
        if kind == CODE:
            innovation = self.sub(z, state[3 * c])
        else:
            innovation = self.sub(z, self.add(state[3 * c + 1], state[osc]))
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

    # -------------------------------------------------------------------------
    # Loop closure
    # -------------------------------------------------------------------------

    def loop_closure(self, epoch, uplink, result, setup):
        t = self.table
        osc = self.n - 1
        current = epoch % 2
        following = (epoch + 1) % 2
        for c in range(self.channels):
            r, v, a = t[X_BASE + 3 * c], t[X_BASE + 3 * c + 1], t[X_BASE + 3 * c + 2]
            frequency = self.add(self.fma(t[F12], a, v), t[X_BASE + osc])
            offset = self.sub(self.fma(t[F02], a, self.fma(t[F01], v, r)),
                              t[CODE_STEP[current] + c])
            step = self.fma(offset, t[CORR_GAIN], self.mul(frequency, t[CODE_DOPPLER]))
            carrier_word = (t[CARR_NOMINAL] + fp32.cvt(self.mul(frequency, t[CARR_SCALE]))) & 0xFFFFFFFF
            code_word = (t[CODE_NOMINAL] + fp32.cvt(self.mul(step, t[CODE_SCALE]))) & 0xFFFFFFFF
            # A broadcast fills both parities, because its words stay in the
            # channels for two epochs before the first run's words load.
            for parity in ((0, 1) if setup else (following,)):
                t[CARR_FREQ[parity] + c] = frequency
                t[CODE_STEP[parity] + c] = step

            if setup:
                result.words.append((c, SELECT_SETUP, t[SETUP + c]))
            result.words.append((c, SELECT_CARRIER, carrier_word))
            result.words.append((c, SELECT_CODE, code_word))

            if c == uplink:
                base = (t[TURN_BASE_HI] << 32) | t[TURN_BASE_LO]
                result.turnaround = (base + fp32.cvt(self.mul(frequency, t[TURN_SCALE]))) & ((1 << 64) - 1)

    # -------------------------------------------------------------------------
    # Runs
    # -------------------------------------------------------------------------

    def run(self, epoch, measurements, lock_counts, uplink):
        """Filter run started at strobe `epoch` (k) on the dumps of epoch k - 1.

        measurements[m] is the fp32 discriminator value of measurement m
        (qc for even m, qf for odd m); lock_counts[c] is the lock counter.
        An uplink of CHANNELS or more forms no turnaround word.
        """
        result = RunResult()
        parity = (epoch + 1) % 2
        n = self.n
        matrix = read_covariance(self.banks, n)
        state = self.table[X_BASE:X_BASE + n]

        self.predict(matrix, state, parity)
        for m in range(2 * self.channels):
            self.update(matrix, state, m, measurements[m], parity, result)

        write_covariance(self.banks, matrix, n)
        self.table[X_BASE:X_BASE + n] = state
        self.loop_closure(epoch, uplink, result, setup=False)

        skipped = set(result.skips)
        for c in range(self.channels):
            result.beats.append(beat_word(state[3 * c], state[3 * c + 1], epoch - 1, c,
                                          lock_counts[c], (c, CODE) in skipped,
                                          (c, CARRIER) in skipped))
        return result

    def broadcast(self, epoch):
        """Loop closure alone in epoch k, with every channel's setup word."""
        result = RunResult()
        self.loop_closure(epoch, None, result, setup=True)
        return result
