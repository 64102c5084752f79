#!/usr/bin/env python3
# ============================================================================
# make_disc_case.py : dumps and expected values for the discriminator bench
# ============================================================================
"""Write one random case for disc_tb.

dumps.hex holds the ten dump words of every channel for every pass, pass by
pass and channel by channel. thresholds.hex holds LOCK_THRESHOLD per pass.
expected.hex holds, per pass and channel, the code value, the carrier value
and the lock counter after the pass, one 32-bit word each.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import discriminator as model  # noqa: E402

PROMPT_WORDS = (2, 7)


def pack(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


def random_pair(rng, scale):
    return rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)


def special_dump(rng, kind):
    """Dumps that reach the limits of the arithmetic."""
    words = [pack(*random_pair(rng, 32768)) for _ in range(10)]
    if kind == "zero":
        words = [0] * 10
    elif kind == "early_only":
        for w in (3, 8):
            words[w] = 0
    elif kind == "late_only":
        for w in (1, 6):
            words[w] = 0
    elif kind == "extreme":
        words = [pack(-32768, -32768)] * 10
    elif kind == "extreme_positive":
        words = [pack(32767, 32767)] * 10
    elif kind == "negative_axis":
        words[2] = pack(-100, 0)
        words[7] = pack(-50, 0)
    elif kind == "negative_small_q":
        words[2] = pack(-30000, -1)
        words[7] = pack(-30000, 0)
    elif kind == "positive_axis":
        words[2] = pack(0, 20000)
        words[7] = pack(0, 20000)
    elif kind == "equal":
        words[3] = words[1]
        words[8] = words[6]
    return words


SPECIALS = ("zero", "early_only", "late_only", "extreme", "extreme_positive",
            "negative_axis", "negative_small_q", "positive_axis", "equal")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, required=True)
    parser.add_argument("--passes", type=int, default=80)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    disc = model.Discriminator(args.channels)

    dumps_lines = []
    threshold_lines = []
    expected_lines = []
    for pass_index in range(args.passes):
        dumps = []
        for channel in range(args.channels):
            choice = rng.random()
            if choice < 0.2:
                words = special_dump(rng, rng.choice(SPECIALS))
            else:
                scale = rng.choice((4, 64, 2048, 32768))
                words = [pack(*random_pair(rng, scale)) for _ in range(10)]
            dumps.append(words)

        # Threshold exactly at one channel's floor(P2 / 8), sometimes one above
        probe = dumps[rng.randrange(args.channels)]
        prompt = [model.unpack_word(probe[w]) for w in PROMPT_WORDS]
        power = (prompt[0][0] + prompt[1][0]) ** 2 + (prompt[0][1] + prompt[1][1]) ** 2
        # Long stretches at either extreme take every counter to 15 and to 0
        mode = rng.random()
        if 20 <= pass_index < 38:
            threshold = 0
        elif 38 <= pass_index < 56:
            threshold = 0xFFFFFFFF
        elif mode < 0.4:
            threshold = power // 8 + rng.choice((0, 1))
        elif mode < 0.5:
            threshold = 0
        elif mode < 0.6:
            threshold = 0xFFFFFFFF
        else:
            threshold = rng.choice((0x10000, rng.randrange(1 << 31)))

        results = disc.run_pass(dumps, threshold)
        for words in dumps:
            dumps_lines.extend("%08x" % word for word in words)
        threshold_lines.append("%08x" % threshold)
        for channel, result in enumerate(results):
            expected_lines.append("%08x" % result.code_value)
            expected_lines.append("%08x" % result.carrier_value)
            expected_lines.append("%08x" % disc.lock_count[channel])

    for name, lines in (("dumps.hex", dumps_lines), ("thresholds.hex", threshold_lines),
                        ("expected.hex", expected_lines)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "case.txt"), "w") as handle:
        handle.write("+passes=%d\n" % args.passes)


if __name__ == "__main__":
    main()
