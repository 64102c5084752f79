# =============================================================================
# discriminator.py : code and carrier discriminators, lock detector
# =============================================================================
"""Discriminator pass over every channel's dump of the epoch just ended."""

from dataclasses import dataclass

from . import fp32
from .channel import unpack_word

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

LOCK_MAX = 15
LOCK_LEVEL = 8

# dump words read per channel
EARLY_WORDS = (1, 6)
PROMPT_WORDS = (2, 7)
LATE_WORDS = (3, 8)


def code_quotient(early_power, late_power):
    """trunc((E2 - L2) * 2^15 / (E2 + L2)), limited to +-32767."""
    numerator = early_power - late_power
    denominator = early_power + late_power
    if denominator == 0:
        return 0
    magnitude = (abs(numerator) << 15) // denominator
    magnitude = min(magnitude, 32767)
    return -magnitude if numerator < 0 else magnitude


def cordic_phase(i_value, q_value):
    """Phase of (I, Q) in units of 2^-16 cycle, 0 to 65535."""
    x, y, z = i_value, q_value, 0
    if x < 0:
        x, y, z = -i_value, -q_value, 0x8000
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        z &= 0xFFFF
    return z


@dataclass
class Measurement:
    qi: int
    phase: int
    phase_change: int
    prompt_power: int
    code_value: int       # fp32 qc
    carrier_value: int    # fp32 qf


class Discriminator:
    """Keeps each channel's previous phase and lock counter across passes."""

    def __init__(self, channels):
        self.channels = channels
        self.previous_phase = [0] * channels
        self.lock_count = [0] * channels

    def locked(self, channel):
        return self.lock_count[channel] >= LOCK_LEVEL

    def lock_flags(self):
        return sum(1 << c for c in range(self.channels) if self.locked(c))

    def run_pass(self, dumps, lock_threshold):
        """One pass; dumps[c] is the ten-word dump of channel c."""
        results = []
        for c in range(self.channels):
            words = dumps[c]

            early = [unpack_word(words[w]) for w in EARLY_WORDS]
            late = [unpack_word(words[w]) for w in LATE_WORDS]
            early_power = sum(i * i + q * q for i, q in early)
            late_power = sum(i * i + q * q for i, q in late)
            qi = code_quotient(early_power, late_power)

            prompt = [unpack_word(words[w]) for w in PROMPT_WORDS]
            i_sum = prompt[0][0] + prompt[1][0]
            q_sum = prompt[0][1] + prompt[1][1]
            phase = cordic_phase(i_sum, q_sum)
            change = (phase - self.previous_phase[c]) & 0xFFFF
            if change >= 0x8000:
                change -= 0x10000
            self.previous_phase[c] = phase

            power = i_sum * i_sum + q_sum * q_sum
            if power // 8 >= lock_threshold:
                self.lock_count[c] = min(LOCK_MAX, self.lock_count[c] + 1)
            else:
                self.lock_count[c] = max(0, self.lock_count[c] - 1)

            results.append(Measurement(qi, phase, change, power,
                                       fp32.from_int(qi, 15), fp32.from_int(change, 16)))
        return results
