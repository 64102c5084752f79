#!/usr/bin/env python3
# ============================================================================
# check_eco2_margin.py : slack margin kept by revision eco2's cut
# ============================================================================
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pending import Outcome, read_rows  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="margin of the eco2 cut against its derivation")
    parser.add_argument("--summary", required=True, help="summary.json of the eco2 edit")
    parser.add_argument("--derived", type=float, required=True, help="margin that the derivation asks for, in ns")
    parser.add_argument("--key", default="eco2_cut_margin")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    outcome = Outcome(read_rows(arguments.pending))
    try:
        summary = json.load(open(arguments.summary))
        kept = float(summary["slack_margin"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        outcome.error("no slack margin in %s (%s)" % (arguments.summary, error))
        return outcome.verdict("eco2 cut margin")

    print("cut keeps %.2f ns beyond the estimate of each correction, derivation %.2f ns" % (kept, arguments.derived))
    if kept < arguments.derived - 1e-9:
        outcome.miss([arguments.key], "cut keeps %.2f ns, below the derived %.2f ns" % (kept, arguments.derived))
    return outcome.verdict("eco2 cut margin")


if __name__ == "__main__":
    sys.exit(main())
