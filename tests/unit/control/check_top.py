#!/usr/bin/env python3
# ============================================================================
# check_top.py : top-level discriminator passes against the reference model
# ============================================================================
"""Compare the values that top_tb took from the discriminator with the model.

top_dumps.hex holds the first 10 x PASSES words of every history bank,
channel by channel, read back through the memory window. top_results.hex
holds 64 words per pass: the 2C values by index, then the lock counters.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import discriminator as model  # noqa: E402

LOCK_THRESHOLD = 0x10000


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, required=True)
    parser.add_argument("--passes", type=int, default=16)
    parser.add_argument("--dir", required=True)
    args = parser.parse_args()

    dumps = read_words(os.path.join(args.dir, "top_dumps.hex"))
    results = read_words(os.path.join(args.dir, "top_results.hex"))
    words_per_bank = 10 * args.passes
    disc = model.Discriminator(args.channels)
    errors = 0
    nonzero = 0
    for pass_index in range(args.passes):
        epoch_dumps = []
        for channel in range(args.channels):
            base = channel * words_per_bank + 10 * pass_index
            epoch_dumps.append(dumps[base:base + 10])
            nonzero += any(epoch_dumps[-1])
        expected = disc.run_pass(epoch_dumps, LOCK_THRESHOLD)
        for channel, result in enumerate(expected):
            got_code = results[pass_index * 64 + 2 * channel]
            got_carrier = results[pass_index * 64 + 2 * channel + 1]
            got_lock = results[pass_index * 64 + 32 + channel]
            if (got_code, got_carrier, got_lock) != (result.code_value, result.carrier_value,
                                                      disc.lock_count[channel]):
                print("pass %d channel %d: %08x %08x %d, expected %08x %08x %d" % (
                    pass_index + 1, channel, got_code, got_carrier, got_lock,
                    result.code_value, result.carrier_value, disc.lock_count[channel]))
                errors += 1
    print("top check: %d passes, %d channels, %d non-zero dumps, %d mismatches" % (
        args.passes, args.channels, nonzero, errors))
    if errors or nonzero == 0:
        print("TEST FAIL")
        return 1
    print("TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
