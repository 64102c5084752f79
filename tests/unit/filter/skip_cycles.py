#!/usr/bin/env python3
# =============================================================================
# skip_cycles.py : filter run length with skipped updates
# =============================================================================
"""Runs the engine testbench once for each skip pattern and prints FILTER_CYCLES
(strobe to the last covariance write) against the run without skips."""

import argparse
import itertools
import os
import random
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import engine_check  # noqa: E402
from engine_check import ROOT, fm, fp32  # noqa: E402

# A negative R makes S negative, so the update is skipped whatever the column.
SKIP_R_CODE = fp32.from_float(-1.0e9)
SKIP_R_CARR = fp32.from_float(-1.0e12)

# Discriminator value timing, as cycles before the first value and between
# values. The bench's own timing sends the last value about 400 cycles after
# the strobe. The workload timing follows the discriminator of the block,
# which delivers its values from about cycle 22 to 220 at 5 channels.
DELIVERY = {"bench": (200, 18), "workload": (20, 18)}


class RunError(Exception):
    pass


# -----------------------------------------------------------------------------
# Patterns
# -----------------------------------------------------------------------------
# Bit m of a pattern skips update m: 2c is channel c's code update and 2c + 1
# its carrier update.

def spans(items):
    text = []
    for _, group in itertools.groupby(enumerate(items), lambda pair: pair[1] - pair[0]):
        group = [item for _, item in group]
        text.append(str(group[0]) if len(group) == 1 else "%d-%d" % (group[0], group[-1]))
    return ",".join(text)


def describe(pattern, channels):
    code = [c for c in range(channels) if pattern >> (2 * c) & 1]
    carrier = [c for c in range(channels) if pattern >> (2 * c + 1) & 1]
    if not code and not carrier:
        return "none"
    parts = []
    if code:
        parts.append("code " + spans(code))
    if carrier:
        parts.append("carrier " + spans(carrier))
    return " ".join(parts)


def kind(pattern, channels):
    code_mask = sum(1 << (2 * c) for c in range(channels))
    if pattern == 0:
        return "none"
    if pattern & ~code_mask == 0:
        return "code only"
    if pattern & code_mask == 0:
        return "carrier only"
    return "mixed"


def patterns_for(channels, exhaustive_updates, exhaustive_kind, random_count, seed):
    updates = 2 * channels
    if updates <= exhaustive_updates:
        return list(range(1 << updates)), "all %d patterns" % (1 << updates)

    code_mask = sum(1 << (2 * c) for c in range(channels))
    chosen = {0, code_mask, code_mask << 1, (1 << updates) - 1}
    chosen.update(1 << m for m in range(updates))
    chosen.update((1 << a) | (1 << b) for a, b in itertools.combinations(range(updates), 2))
    selection = "none, all code, all carrier, all, every single and double"
    if channels <= exhaustive_kind:
        for subset in range(1 << channels):
            spread = sum(1 << (2 * c) for c in range(channels) if subset >> c & 1)
            chosen.update((spread, spread << 1))
        selection = "every code-only and carrier-only pattern, every single and double"

    # code-only and mixed patterns beyond the doubles
    rng = random.Random(seed)
    for _ in range(random_count):
        if rng.random() < 0.5:
            chosen.add(rng.getrandbits(updates) & code_mask)
        else:
            chosen.add(rng.getrandbits(updates))
    return sorted(chosen), "%s, %d random" % (selection, random_count)


# -----------------------------------------------------------------------------
# One run
# -----------------------------------------------------------------------------

def run_pattern(binary, work_dir, channels, base_table, banks, meas, pattern, delivery):
    table = list(base_table)
    for c in range(channels):
        if pattern >> (2 * c) & 1:
            table[fm.R_CODE + c] = SKIP_R_CODE
        if pattern >> (2 * c + 1) & 1:
            table[fm.R_CARR + c] = SKIP_R_CARR

    case_dir = tempfile.mkdtemp(prefix="p%x_" % pattern, dir=work_dir)
    try:
        with open(os.path.join(case_dir, "memory.hex"), "w") as handle:
            for bank in banks + [table]:
                handle.write("\n".join("%08x" % w for w in bank) + "\n")
        with open(os.path.join(case_dir, "meas.hex"), "w") as handle:
            handle.write("\n".join("%08x" % w for w in meas) + "\n")

        result_path = os.path.join(case_dir, "results.txt")
        delay, gap = DELIVERY[delivery]
        run = subprocess.run([binary, "+case=" + case_dir, "+results=" + result_path,
                              "+runs=1", "+epoch_len=40000", "+uplink=3", "+scenario=0",
                              "+meas_delay=%d" % delay, "+meas_gap=%d" % gap],
                             capture_output=True, text=True)
        if run.returncode != 0 or "engine run finished" not in run.stdout:
            raise RunError("%d channels, pattern %s: simulation did not finish (exit %d)\n%s%s"
                           % (channels, describe(pattern, channels), run.returncode,
                              run.stdout[-2000:], run.stderr[-2000:]))
        if "%Error" in run.stdout or "%Error" in run.stderr:
            raise RunError("%d channels, pattern %s: error in simulation\n%s"
                           % (channels, describe(pattern, channels), run.stdout[-2000:]))

        cycles, busy, skipped = None, None, 0
        with open(result_path) as handle:
            for line in handle:
                word = line.split()
                if not word:
                    continue
                try:
                    if word[0] == "CYCLES":
                        cycles = int(word[2])
                    elif word[0] == "BUSY_CYCLES":
                        busy = int(word[2])
                    elif word[0] == "SKIP":
                        skipped |= 1 << (2 * int(word[2]) + int(word[3]))
                except (IndexError, ValueError):
                    raise RunError("%d channels, pattern %s: cannot parse '%s'"
                                   % (channels, describe(pattern, channels), line.strip()))
    finally:
        shutil.rmtree(case_dir, ignore_errors=True)

    if cycles is None or busy is None:
        raise RunError("%d channels, pattern %s: no run length in the results"
                       % (channels, describe(pattern, channels)))

    # the run must skip exactly the updates that the pattern asks for
    if skipped != pattern:
        raise RunError("%d channels, pattern %s: the engine skipped %s"
                       % (channels, describe(pattern, channels), describe(skipped, channels)))
    return cycles, busy


# -----------------------------------------------------------------------------
# One size
# -----------------------------------------------------------------------------

def measure_size(channels, args):
    build_dir = os.path.join(args.build, "c%d" % channels)
    os.makedirs(build_dir, exist_ok=True)
    binary = engine_check.build(build_dir, channels)
    work_dir = os.path.join(build_dir, "cases")
    os.makedirs(work_dir, exist_ok=True)

    table, banks, meas = engine_check.make_case(channels, 1, args.seed, "plain")
    patterns, selection = patterns_for(channels, args.exhaustive_updates, args.exhaustive_kind,
                                       args.random, args.seed)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {p: pool.submit(run_pattern, binary, work_dir, channels, table, banks, meas,
                                  p, args.delivery)
                   for p in patterns}
        results = {p: future.result() for p, future in futures.items()}

    # the other delivery, and other cases, without skips
    other = "workload" if args.delivery == "bench" else "bench"
    other_cycles = run_pattern(binary, work_dir, channels, table, banks, meas, 0, other)[0]
    seeds = []
    for seed in range(args.seed + 1, args.seed + 3):
        seed_table, seed_banks, seed_meas = engine_check.make_case(channels, 1, seed, "plain")
        seeds.append(run_pattern(binary, work_dir, channels, seed_table, seed_banks, seed_meas,
                                 0, args.delivery)[0])
    return results, selection, other, other_cycles, seeds


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def worst(results, channels, chosen):
    candidates = [p for p in results if chosen(p)]
    if not candidates:
        return None
    return max(candidates, key=lambda p: (results[p][0], -bin(p).count("1"), -p))


# FILTER_CYCLES stops at the last covariance write, which comes before the run
# ends when the last updates are skipped, and is the predict's last write when
# every update is. The bench's strobe-to-idle count is printed beside it.
def report_size(channels, results, selection, other, other_cycles, seeds, args):
    base = results[0][0]
    code_mask = sum(1 << (2 * c) for c in range(channels))
    all_mask = (1 << (2 * channels)) - 1
    rows = [
        ("no skip", 0),
        ("all code updates", code_mask),
        ("all carrier updates", code_mask << 1),
        ("all updates", all_mask),
        ("worst single", worst(results, channels, lambda p: bin(p).count("1") == 1)),
        ("worst double", worst(results, channels, lambda p: bin(p).count("1") == 2)),
        ("worst code only", worst(results, channels, lambda p: kind(p, channels) == "code only")),
        ("worst carrier only", worst(results, channels, lambda p: kind(p, channels) == "carrier only")),
        ("worst mixed", worst(results, channels, lambda p: kind(p, channels) == "mixed")),
        ("worst of all", worst(results, channels, lambda p: True)),
    ]
    longer = sum(1 for p in results if results[p][0] > base)

    print("%d channels (n = %d), %s, %s delivery" % (channels, fm.state_size(channels), selection,
                                                     args.delivery))
    print("  %-20s %-26s %8s %7s %8s" % ("Row", "Skipped updates", "Cycles", "Change", "To idle"))
    for name, pattern in rows:
        if pattern is None or pattern not in results:
            continue
        cycles, busy = results[pattern]
        print("  %-20s %-26s %8d %+7d %8d" % (name, describe(pattern, channels), cycles,
                                               cycles - base, busy))
    print("  patterns run %d, longer than without skips %d" % (len(results), longer))
    print("  without skips: %d with %s delivery, %s with seeds %d and %d"
          % (other_cycles, other, ", ".join(str(s) for s in seeds), args.seed + 1, args.seed + 2))

    if args.list:
        for pattern in sorted(results, key=lambda p: (-results[p][0], p)):
            print("  LIST %d %s %d %d" % (channels, describe(pattern, channels).replace(" ", "_"),
                                          results[pattern][0], results[pattern][1]))
    print()
    return base, rows, longer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, nargs="+", default=list(range(5, 15)))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--delivery", choices=sorted(DELIVERY), default="bench",
                        help="timing of the discriminator values in the testbench")
    parser.add_argument("--exhaustive-updates", type=int, default=12,
                        help="run every pattern when there are at most this many updates")
    parser.add_argument("--exhaustive-kind", type=int, default=10,
                        help="run every code-only and carrier-only pattern up to this many channels")
    parser.add_argument("--random", type=int, default=256,
                        help="random patterns at the larger sizes")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--list", action="store_true", help="print every pattern's count")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "skips"))
    args = parser.parse_args()

    summary = []
    try:
        for channels in args.channels:
            results, selection, other, other_cycles, seeds = measure_size(channels, args)
            base, rows, longer = report_size(channels, results, selection, other, other_cycles,
                                             seeds, args)
            summary.append((channels, base, results, rows, longer))
    except (RunError, subprocess.CalledProcessError) as error:
        print("ERROR: %s" % error)
        return 1

    # summary by size
    print("%8s %8s %8s %8s %8s %8s %7s  %-24s %6s" % ("Channels", "No skip", "All code", "All carr",
                                                     "All", "Longest", "Change", "Longest pattern",
                                                     "Longer"))
    for channels, base, results, rows, longer in summary:
        named = dict(rows)
        top = named["worst of all"]
        print("%8d %8d %8d %8d %8d %8d %+7d  %-24s %6d"
              % (channels, base, results[named["all code updates"]][0],
                 results[named["all carrier updates"]][0], results[named["all updates"]][0],
                 results[top][0], results[top][0] - base, describe(top, channels), longer))
    return 0


if __name__ == "__main__":
    sys.exit(main())
