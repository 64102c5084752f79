#!/usr/bin/env python3
# =============================================================================
# mutate.py : RTL copies carrying a mutant check
# =============================================================================
"""Writes a copy of one RTL module with a formal check of one surviving
mutant added to it. The copy fails to build when the mutant's expression is
no longer in the RTL, so a proof is never run on a place that has moved."""

import argparse
import re
import sys
from pathlib import Path


def take_function(text, name):
    match = re.search(r"\n  function automatic logic %s\(.*?\n  endfunction\n" % name, text, re.S)
    if not match:
        sys.exit("function %s not found" % name)
    return match.group(0)


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit("%s: expected exactly one match, found %d" % (what, text.count(old)))
    return text.replace(old, new)


def second_go(text, operand):
    """The K-file compare of the second operation's issue, stuck at 1 in both
    lanes, for operand b (the mutant) or c (a control that must fail)."""
    lands = take_function(text, "lands")
    lands = replace_once(lands, "default: hit = hit | (valid[L] & targets[L][1] & (index_a[L] == where.index));",
                         "default: hit = hit | (valid[L] & targets[L][1]);",
                         "compare of the K file in lands")
    lands = re.sub(r"\blands\(", "lands_stuck(", lands)
    waits = take_function(text, "waits")
    waits = re.sub(r"\b(lands|waits)\(", r"\1_stuck(", waits)
    blocked = take_function(text, "blocked")
    blocked = re.sub(r"\bblocked\(", "blocked_stuck(", blocked)
    call = "waits(%s, busy_words, valid, targets, index_a, index_b)" % operand
    blocked = replace_once(blocked, call, call.replace("waits(", "waits_stuck("), "operand %s in blocked" % operand)

    statement = re.search(r"\n  assign second_go = (.*?);\n", text, re.S)
    if not statement:
        sys.exit("second_go not found")
    expression = replace_once(statement.group(1), "!blocked(", "!blocked_stuck(", "blocked in second_go")
    check = (lands + waits + blocked +
             "\n  logic second_go_stuck;\n"
             "  assign second_go_stuck = %s;\n"
             "  always_comb assert (second_go_stuck == second_go);\n" % expression)
    return add_before_end(text, check)


def add_before_end(text, body):
    position = text.rindex("endmodule")
    return text[:position] + body + "\n" + text[position:]


def with_checks(text, required, checks, what):
    """The module with a file of checks included at its end, provided that
    the expression that the checks are about is still there."""
    if text.count(required) != 1:
        sys.exit("%s: expected exactly one match, found %d" % (what, text.count(required)))
    return add_before_end(text, '  `include "%s"\n' % checks)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutant", choices=["second_go", "second_go_control", "walk_column", "sequencer_band"])
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()
    text = arguments.source.read_text()
    if arguments.mutant == "second_go":
        text = second_go(text, "b")
    elif arguments.mutant == "second_go_control":
        text = second_go(text, "c")
    elif arguments.mutant == "walk_column":
        text = with_checks(text, "end else if (j == INDEX_BITS'(N - 2)) begin",
                           "walk_checks.svh", "column compare of the walkers")
    else:
        text = with_checks(text, "if (band == 4'(CHANNELS - 1)) begin", "sequencer_checks.svh",
                           "band limit of the sequencer")
    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
