#!/usr/bin/env python3
# ============================================================================
# make_case.py : stimulus and expected dumps for the channel testbench
# ============================================================================
"""Write one random case for channel_group_tb.

stimulus.hex has one 80-bit line per core edge t, holding what the block
samples at edge t: {bc_valid, bc_channel[3:0], bc_select[1:0], bc_data[31:0],
epoch_len[19:0], dump_shift[3:0], sample_valid, sample_data[15:0]}.
expected.hex has the ten dump words of every channel for every epoch that
ends within the run, epoch by epoch and channel by channel.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import channel as model  # noqa: E402

# Edge offsets from the edge that captures an epoch's first sample at the
# root registers: a broadcast word sampled up to LOAD_LAST loads with that
# epoch, and DUMP_SHIFT is sampled at CAPTURE.
LOAD_LAST = 3
CAPTURE = 6
TAIL_CYCLES = 200

SELECT_CARRIER = 0
SELECT_CODE = 1
SELECT_SETUP = 2


def epoch_length_register(rng, epochs, long_epoch):
    """EPOCH_LEN as sampled at each edge, and the epoch starts it gives.

    Some changes land exactly on an epoch's first edge, which applies them to
    that epoch, and some on the edges just after it or just before the next.
    """
    current = long_epoch if long_epoch else int(rng.integers(1024, 1100))
    values = []
    starts = [0]
    for epoch in range(epochs):
        if epoch > 0 and rng.random() < 0.25:
            current = int(rng.integers(1024, 1100))
        length = current
        change = int(rng.choice([0, 1, length - 1, int(rng.integers(2, length - 1))]))
        values.extend([current] * change)
        if change > 0 and rng.random() < 0.6:
            current = int(rng.integers(1024, 1100))
        values.extend([current] * (length - change))
        starts.append(starts[-1] + length)
    values.extend([current] * TAIL_CYCLES)
    return np.array(values, dtype=np.int64), starts


def make_samples(rng, cycles):
    """Random samples with constant stretches, for sums that saturate."""
    data = rng.integers(0, 1 << 16, cycles)
    valid = rng.random(cycles) < 0.9
    position = 0
    while position < cycles:
        span = int(rng.integers(500, 4000))
        if rng.random() < 0.3:
            data[position:position + span] = int(rng.choice([0x7777, 0x8888, 0x1F1F, 0x9797]))
            valid[position:position + span] = True
        position += span
    return data, valid


def make_broadcast(rng, cycles, starts, channels):
    """Bus words at random edges, and some on the edges around each load."""
    edges = set(int(e) for e in rng.choice(cycles - 1, size=cycles // 40, replace=False) + 1)
    for start in starts[1:]:
        for offset in (LOAD_LAST - 1, LOAD_LAST, LOAD_LAST + 1, LOAD_LAST + 2):
            if rng.random() < 0.5 and start + offset < cycles:
                edges.add(start + offset)
    events = {}
    for edge in sorted(edges):
        target = int(rng.integers(0, 16))
        select = int(rng.choice([0, 1, 2, 3], p=[0.4, 0.4, 0.15, 0.05]))
        if select == SELECT_CARRIER:
            data = int(rng.integers(0, 1 << 32))
        elif select == SELECT_CODE:
            data = int(rng.choice([int(rng.integers(0, 1 << 32)), int(rng.integers(0x01000000, 0x02000000))]))
        else:
            enable = 1 if rng.random() < 0.8 else 0
            data = (int(rng.integers(0, 1 << 21)) << 11) | (enable << 10) | int(rng.integers(0, 1 << 10))
        # Channel 0 keeps still rates so that its sums grow and saturate
        if target == 0 and select in (SELECT_CARRIER, SELECT_CODE):
            data = 0
        if target < channels or rng.random() < 0.1:
            events[edge] = (target, select, data)
    return events


def expected_dumps(channels, starts, samples, valid, dump_shift, events):
    fields = model.split_samples(samples)
    epochs = len(starts) - 1
    words = np.zeros((epochs, channels, 10), dtype=np.int64)
    for index in range(channels):
        state = model.ChannelState(enable=False, g2_start=0x3FF)
        carrier_pending = 0
        code_pending = 0
        setup_pending = None
        own = sorted((edge, select, data) for edge, (target, select, data) in events.items() if target == index)
        cursor = 0
        for epoch in range(epochs):
            start, end = starts[epoch], starts[epoch + 1]
            if epoch > 0:
                while cursor < len(own) and own[cursor][0] <= start + LOAD_LAST:
                    _, select, data = own[cursor]
                    if select == SELECT_CARRIER:
                        carrier_pending = data
                    elif select == SELECT_CODE:
                        code_pending = data
                    elif select == SELECT_SETUP:
                        setup_pending = data & 0x7FF
                    cursor += 1
                state.carrier_rate = carrier_pending
                state.code_rate = code_pending
                if setup_pending is not None:
                    state.load_setup(setup_pending)
                    setup_pending = None
            acc = model.correlate(state, [f[start:end] for f in fields], valid[start:end])
            words[epoch, index] = model.dump_words(acc, int(dump_shift[end + CAPTURE]))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--channels", type=int, default=12)
    parser.add_argument("--epochs", type=int, default=28)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--long-epoch", type=int, default=0,
                        help="length of epoch 0, for sums that wrap at 24 bits")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    length_register, starts = epoch_length_register(rng, args.epochs, args.long_epoch)
    cycles = starts[-1] + TAIL_CYCLES

    samples, valid = make_samples(rng, cycles)
    if args.long_epoch:
        samples[:args.long_epoch] = 0x8888
        valid[:args.long_epoch] = True
    choices = rng.choice([0, 0, 1, 2, 3, 4, 5, 6, 6, 8, 11, 15], cycles // 400 + 1)
    dump_shift = np.repeat(choices, 400)[:cycles]
    if args.long_epoch:
        # A shift of 8 keeps the wrapped sums of epoch 0 below saturation
        dump_shift[args.long_epoch:args.long_epoch + 100] = 8
    events = make_broadcast(rng, cycles, starts, args.channels)
    words = expected_dumps(args.channels, starts, samples, valid, dump_shift, events)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as stream:
        for edge in range(cycles):
            target, select, data = events.get(edge, (0, 0, 0))
            bus = (1 << 38) | (target << 34) | (select << 32) | data if edge in events else 0
            line = (bus << 41) | (int(length_register[edge]) << 21) | (int(dump_shift[edge]) << 17) \
                | (int(valid[edge]) << 16) | int(samples[edge])
            stream.write(f"{line:020x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as stream:
        for value in words.reshape(-1):
            stream.write(f"{int(value):08x}\n")
    with open(os.path.join(args.out, "case.txt"), "w") as stream:
        stream.write(f"+cycles={cycles} +epochs={args.epochs} +channels={args.channels}\n")
    print(f"case {args.out}: {cycles} cycles, {args.epochs} epochs, {args.channels} channels, "
          f"{len(events)} bus words")


if __name__ == "__main__":
    main()
