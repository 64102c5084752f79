# =============================================================================
# test_discriminator.py : discriminator arithmetic and per-channel memory
# =============================================================================
import math

import numpy as np
import pytest

from model import discriminator
from model import fp32
from model.discriminator import Discriminator, code_quotient, cordic_phase


def word(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


def dump(early=(0, 0), prompt=(0, 0), late=(0, 0), prompt1=None):
    words = [0] * 10
    words[1] = words[6] = word(*early)
    words[3] = words[8] = word(*late)
    words[2] = word(*prompt)
    words[7] = word(*(prompt1 if prompt1 is not None else prompt))
    return words


def test_angle_table():
    for i, angle in enumerate(discriminator.CORDIC_ANGLES):
        assert angle == round(math.atan(2.0 ** -i) * 2 ** 16 / (2 * math.pi))


@pytest.mark.parametrize("early, late, qi", [
    (3, 1, 16384), (1, 3, -16384), (1, 0, 32767), (0, 5, -32767), (0, 0, 0),
    (2, 1, 10922), (1, 2, -10922), (7, 7, 0),
])
def test_code_quotient(early, late, qi):
    assert code_quotient(early, late) == qi


def test_cordic_hand_cases():
    # (0, 0) takes every positive rotation, (1, 0) shows the shift of -1
    assert cordic_phase(0, 0) == sum(discriminator.CORDIC_ANGLES) == 18181
    assert cordic_phase(1, 0) == 63739
    assert cordic_phase(-1000, 0) == (0x8000 + cordic_phase(1000, 0)) & 0xFFFF


def test_cordic_against_atan2():
    generator = np.random.default_rng(3)
    for _ in range(3000):
        i_value, q_value = (int(v) for v in generator.integers(-65534, 65535, 2))
        if i_value * i_value + q_value * q_value < 10000:
            continue
        expected = math.atan2(q_value, i_value) / (2 * math.pi) * 65536
        difference = (cordic_phase(i_value, q_value) - expected + 32768) % 65536 - 32768
        assert abs(difference) < 6


def test_pass_values_and_memory():
    unit = Discriminator(2)
    dumps = [dump(early=(3, 0), late=(1, 1), prompt=(4, 0)),
             dump(prompt=(0, 50), prompt1=(0, 50))]
    first = unit.run_pass(dumps, lock_threshold=8)
    # channel 0: E2 = 18, L2 = 4, qi = trunc(14 * 32768 / 22)
    assert first[0].qi == 20852
    assert first[0].code_value == fp32.from_float(20852 / 32768)
    assert first[0].prompt_power == 64
    assert first[1].qi == 0 and first[1].code_value == fp32.POS_ZERO
    assert first[1].phase == cordic_phase(0, 100)
    assert first[1].phase_change == first[1].phase and first[1].phase < 0x8000
    assert unit.lock_count == [1, 1]

    dumps[1] = dump(prompt=(-50, 0))
    second = unit.run_pass(dumps, lock_threshold=9)
    change = (cordic_phase(-100, 0) - cordic_phase(0, 100) + 32768) % 65536 - 32768
    assert second[1].phase_change == change
    assert second[1].carrier_value == fp32.from_float(change / 65536)
    assert second[0].phase_change == 0 and second[0].carrier_value == fp32.POS_ZERO
    assert unit.lock_count == [0, 2]


def test_lock_counter_saturates():
    unit = Discriminator(1)
    strong = [dump(prompt=(100, 0))]
    for _ in range(20):
        unit.run_pass(strong, lock_threshold=1250)
    assert unit.lock_count == [15] and unit.lock_flags() == 1
    for count in (14, 13, 12, 11, 10, 9, 8):
        unit.run_pass([dump()], lock_threshold=1)
        assert unit.lock_count == [count] and unit.locked(0)
    unit.run_pass([dump()], lock_threshold=1)
    assert not unit.locked(0)
    for _ in range(10):
        unit.run_pass([dump()], lock_threshold=1)
    assert unit.lock_count == [0]
    unit.run_pass([dump()], lock_threshold=0)
    assert unit.lock_count == [1]
