# =============================================================================
# signal.py : test signals and matching filter tables
# =============================================================================
"""Received two-antenna signals quantized to the sample word, and tables.

make_truths() draws channel trajectories, generate() gives the sample
stream, tracking_setup() gives the table, covariance and software events
that start tracking them, and truth_offset() the true code offset at an
epoch boundary.
"""

from dataclasses import dataclass

import numpy as np

from . import channel as channel_model
from . import filter as filter_model
from . import fp32
from . import system

# -----------------------------------------------------------------------------
# Frequency plan
# -----------------------------------------------------------------------------

SAMPLE_RATE   = 155e6
EPOCH_CYCLES  = 31000
EPOCH_SECONDS = EPOCH_CYCLES / SAMPLE_RATE            # 200 us
CARRIER_RF    = 2.1e9                                 # S-band uplink

# Code rate word for about 3.07 Mchip/s, so one chip spans about 50.5 samples.
# The nominal chip rate is defined by the word, so the replica and the signal
# agree exactly at zero Doppler.
CODE_NOMINAL = round(3.07e6 / SAMPLE_RATE * 2 ** 32)  # 0x0512091E
CHIP_RATE    = CODE_NOMINAL * SAMPLE_RATE / 2 ** 32
CHIPS_PER_SAMPLE = CODE_NOMINAL / 2 ** 32

# Carrier IF of 9.3 MHz (0.06 cycle per sample), off any simple fraction of
# the sample rate so that quantization errors do not repeat with the carrier.
CARR_NOMINAL = round(9.3e6 / SAMPLE_RATE * 2 ** 32)   # 0x0F5C28F6
CARRIER_IF   = CARR_NOMINAL * SAMPLE_RATE / 2 ** 32

# Coherent turnaround at 240/221. The downlink modulator is assumed to take
# its frequency as a 64-bit word in units of 2^-14 Hz, so that the int32
# conversion covers +-131 kHz of downlink offset.
TURN_RATIO = 240 / 221
TURN_UNIT  = 2.0 ** -14
TURN_SCALE = TURN_RATIO / TURN_UNIT
TURN_BASE  = round(TURN_RATIO * CARRIER_IF / TURN_UNIT)

# model constants per epoch
F01 = CHIP_RATE * EPOCH_SECONDS / CARRIER_RF          # chips per epoch per Hz
F02 = F01 / 2                                          # a in Hz per epoch
F12 = 1.0
CODE_DOPPLER = F01
CARR_GAIN    = 1 / EPOCH_SECONDS                       # Hz per cycle per epoch
CARR_SCALE   = 2 ** 32 / SAMPLE_RATE                   # rate word per Hz
CODE_SCALE   = 2 ** 32 / EPOCH_CYCLES                  # rate word per chip per epoch

# (E2 - L2) / (E2 + L2) is about 4 r for taps half a chip from the prompt.
CODE_GAIN = 0.25
CORR_GAIN = 0.5

# process noise per epoch: acceleration walk of 0.01 Hz per epoch, range-rate
# jitter of 1 Hz, oscillator drift of 0.1 Hz
Q_BLOCK = {"Q00": 1e-6, "Q01": 0.0, "Q02": 0.0, "Q11": 1.0, "Q12": 0.0, "Q22": 1e-4}
QOSC = 0.01

# Measurement noise, from the spread seen on noiseless signals, where the
# cross-correlation between channels dominates: about 0.05 chip and 50 Hz.
R_CODE = 2.5e-3                                        # chips^2
R_CARR = 2500.0                                        # Hz^2
R_CARR_FIRST = 1e8

# initial uncertainty
SIGMA_RANGE = 0.05
SIGMA_RATE = 30.0
SIGMA_ACCELERATION = 0.1
SIGMA_OSCILLATOR = 10.0

SAMPLE_LIMIT = 7


@dataclass
class Truth:
    g2_start: int
    code_offset: float        # chips, at the code restart
    doppler: float            # Hz at sample 0
    acceleration: float       # Hz per epoch
    amplitude: float          # LSB per I/Q component
    antenna_phase: float      # radians, antenna 1 against antenna 0
    carrier_phase: float      # cycles at sample 0


# G2 start states that give the GPS C/A codes of PRN 1 to 14
G2_STARTS = (0x0DF, 0x06F, 0x037, 0x01B, 0x1A4, 0x0D2, 0x1A6, 0x0D3, 0x069,
             0x0BB, 0x05D, 0x017, 0x00B, 0x005)


def make_truths(channels, seed=1, amplitude=0.5):
    generator = np.random.default_rng(seed)
    truths = []
    for c in range(channels):
        truths.append(Truth(
            g2_start=G2_STARTS[c],
            code_offset=float(generator.uniform(-0.15, 0.15)),
            doppler=float(generator.uniform(-40e3, 40e3)),
            acceleration=float(generator.uniform(-0.05, 0.05)),
            amplitude=amplitude,
            antenna_phase=float(generator.uniform(-0.8, 0.8)),
            carrier_phase=float(generator.random()),
        ))
    return truths


# -----------------------------------------------------------------------------
# Trajectories
# -----------------------------------------------------------------------------

def doppler_at(truth, sample):
    return truth.doppler + truth.acceleration * sample / EPOCH_CYCLES


def code_phase(truth, sample, restart):
    """Received code phase in chips; the replica prompt is at -1 on restart."""
    def travelled(t):
        doppler_integral = truth.doppler * t + truth.acceleration * t * t / (2 * EPOCH_CYCLES)
        return CHIPS_PER_SAMPLE * (t + doppler_integral / CARRIER_RF)
    return truth.code_offset - 1 + travelled(sample) - travelled(restart)


def carrier_phase(truth, sample, oscillator):
    frequency = CARRIER_IF + oscillator + truth.doppler
    return (truth.carrier_phase + (frequency * sample
            + truth.acceleration * sample * sample / (2 * EPOCH_CYCLES)) / SAMPLE_RATE)


def truth_offset(truth, sample, restart, replica):
    """True code offset r at `sample` against a replica (chip count, phase)."""
    chip_count, phase = replica[0], replica[1]
    replica_prompt = chip_count + phase / 2 ** 32 - 1
    difference = code_phase(truth, sample, restart) - replica_prompt
    return (difference + 511.5) % channel_model.CODE_LENGTH - 511.5


# -----------------------------------------------------------------------------
# Sample stream
# -----------------------------------------------------------------------------

def generate(truths, samples, restart, oscillator=0.0, noise=2.0, seed=2, chunk=1 << 16):
    """16-bit sample words for `samples` cycles; `restart` is the sample at
    which the replica code generators restart."""
    generator = np.random.default_rng(seed)
    words = np.zeros(samples, dtype=np.uint16)
    for begin in range(0, samples, chunk):
        t = np.arange(begin, min(begin + chunk, samples), dtype=np.float64)
        antennas = [np.zeros(t.size, dtype=np.complex128) for _ in range(2)]
        for truth in truths:
            chips = channel_model.gold_sequence(truth.g2_start)
            index = np.floor(code_phase(truth, t, restart)).astype(np.int64) % channel_model.CODE_LENGTH
            sign = 1.0 - 2.0 * chips[index]
            rotation = np.exp(2j * np.pi * carrier_phase(truth, t, oscillator))
            antennas[0] += truth.amplitude * sign * rotation
            antennas[1] += truth.amplitude * sign * rotation * np.exp(1j * truth.antenna_phase)

        word = np.zeros(t.size, dtype=np.int64)
        for a, value in enumerate(antennas):
            value = value + noise * (generator.standard_normal(t.size)
                                     + 1j * generator.standard_normal(t.size))
            for part, component in enumerate((value.real, value.imag)):
                quantized = np.clip(np.round(component), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT)
                word |= (quantized.astype(np.int64) & 0xF) << (8 * a + 4 * part)
        words[begin:begin + t.size] = word
    return words


# -----------------------------------------------------------------------------
# Table, covariance and start-up
# -----------------------------------------------------------------------------

def table_constants():
    """Table words of the model constants, by address."""
    words = {
        filter_model.F01: F01, filter_model.F02: F02, filter_model.F12: F12,
        filter_model.QOSC: QOSC, filter_model.CODE_GAIN: CODE_GAIN,
        filter_model.CARR_GAIN: CARR_GAIN, filter_model.CORR_GAIN: CORR_GAIN,
        filter_model.CODE_DOPPLER: CODE_DOPPLER, filter_model.CARR_SCALE: CARR_SCALE,
        filter_model.CODE_SCALE: CODE_SCALE, filter_model.TURN_SCALE: TURN_SCALE,
    }
    for name, value in Q_BLOCK.items():
        words[filter_model.TABLE_NAMES[name]] = value
    table = {address: fp32.from_float(value) for address, value in words.items()}
    table[filter_model.CARR_NOMINAL] = CARR_NOMINAL
    table[filter_model.CODE_NOMINAL] = CODE_NOMINAL
    table[filter_model.TURN_BASE_LO] = TURN_BASE & 0xFFFFFFFF
    table[filter_model.TURN_BASE_HI] = TURN_BASE >> 32
    return table


def initial_table(truths, restart, oscillator=0.0, errors=(0.02, 20.0), seed=3):
    """Table for a broadcast in the epoch before `restart`, with estimates
    that miss the truth by about `errors` (chips, Hz)."""
    generator = np.random.default_rng(seed)
    channels = len(truths)
    n = filter_model.state_size(channels)
    table = [0] * filter_model.BANK_WORDS
    for address, word in table_constants().items():
        table[address] = word

    for c, truth in enumerate(truths):
        # the state is taken at the restart, when the replica prompt is at -1
        r = truth.code_offset + errors[0] * generator.standard_normal()
        v = doppler_at(truth, restart) + errors[1] * generator.standard_normal()
        table[3 * c] = fp32.from_float(r)
        table[3 * c + 1] = fp32.from_float(v)
        table[3 * c + 2] = fp32.from_float(0.0)
        table[filter_model.R_CODE + c] = fp32.from_float(R_CODE)
        table[filter_model.R_CARR + c] = fp32.from_float(R_CARR)
        table[filter_model.SETUP + c] = (1 << 10) | truth.g2_start
        for parity in range(2):
            table[filter_model.CODE_STEP[parity] + c] = fp32.POS_ZERO
            table[filter_model.CARR_FREQ[parity] + c] = fp32.from_float(v + oscillator)
    table[n - 1] = fp32.from_float(oscillator)
    return table


def initial_covariance(channels, sigma_oscillator=SIGMA_OSCILLATOR):
    n = filter_model.state_size(channels)
    matrix = [[fp32.POS_ZERO] * n for _ in range(n)]
    sigmas = [SIGMA_RANGE, SIGMA_RATE, SIGMA_ACCELERATION] * channels + [sigma_oscillator]
    for i, sigma in enumerate(sigmas):
        matrix[i][i] = fp32.from_float(sigma * sigma)
    banks = [[0] * filter_model.BANK_WORDS for _ in range(filter_model.COVARIANCE_BANKS)]
    filter_model.write_covariance(banks, matrix, n)
    return banks


def tracking_setup(truths, broadcast_epoch=0, oscillator=0.0, seed=3, errors=(0.02, 20.0),
                   sigma_oscillator=SIGMA_OSCILLATOR):
    """Table, covariance banks and software events for a tracking run.

    Software loads both memories, requests a broadcast and enables the
    filter in `broadcast_epoch`, so the code generators restart at the next
    strobe and the first run starts at the strobe after. `oscillator` is the
    filter's initial oscillator estimate.
    """
    channels = len(truths)
    restart = (broadcast_epoch + 1) * EPOCH_CYCLES
    table = initial_table(truths, restart, oscillator, errors, seed)
    banks = initial_covariance(channels, sigma_oscillator)

    # The first run's carrier phase change spans the restart, where the
    # previous epoch ran under the old words. Its carrier noise is set far
    # above the covariance so that the update barely moves the state, and
    # the working value is written once the run is over.
    first_noise = [fp32.from_float(R_CARR_FIRST)] * channels
    working_noise = table[filter_model.R_CARR:filter_model.R_CARR + channels]
    table[filter_model.R_CARR:filter_model.R_CARR + channels] = first_noise

    events = [system.load(broadcast_epoch, system.BANK_TABLE, 0, table)]
    for bank in range(filter_model.COVARIANCE_BANKS):
        events.append(system.load(broadcast_epoch, system.BANK_COVARIANCE + bank, 0, banks[bank]))
    events.append(system.broadcast(broadcast_epoch))
    events.append(system.enable(broadcast_epoch))
    events.append(system.load(broadcast_epoch + 2, system.BANK_TABLE, filter_model.R_CARR,
                              working_noise))
    return table, banks, events
