#!/usr/bin/env python3
# ============================================================================
# clock_power.py : power of the clock tree from the sign-off's cell powers
# ============================================================================
import argparse
import csv
import sys

CLOCK_CELLS = ("sg13g2_slgcp", "sg13g2_lgcp")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instances.tsv of the sign-off's power folder")
    args = parser.parse_args()
    total = clock = 0.0
    cells = 0
    with open(args.instances) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or "total_w" not in reader.fieldnames:
            sys.exit(f"{args.instances} has no total_w column")
        for row in reader:
            power = float(row["total_w"])
            total += power
            # Tree buffers and clock gates; each drives the clock net after it
            if row["instance"].startswith("clkbuf") or row["cell"].startswith(CLOCK_CELLS):
                clock += power
                cells += 1
    if not cells:
        sys.exit(f"{args.instances} holds no clock tree cell")
    print(f"total {total * 1e3:.2f} mW, clock tree {clock * 1e3:.2f} mW in {cells} buffers and gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
