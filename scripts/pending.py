#!/usr/bin/env python3
# ============================================================================
# pending.py : open items of signoff/pending
# ============================================================================
import argparse
import fnmatch
import sys

PENDING = "signoff/pending"


def read_rows(path=PENDING):
    """Key and reason of every row."""
    rows = {}
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def listed(candidates, rows):
    """The row that covers one of the candidate keys, or None."""
    for key in rows:
        for candidate in candidates:
            if fnmatch.fnmatchcase(candidate, key) or candidate.startswith(key + ":"):
                return key
    return None


class Outcome:
    """Failures of one check, each open when signoff/pending lists it."""

    def __init__(self, rows):
        self.rows = rows
        self.failed = []
        self.open = []

    def miss(self, candidates, message):
        row = listed(candidates, self.rows)
        if row is None:
            self.failed.append(message)
            print("FAIL  %s" % message)
        else:
            self.open.append(message)
            print("OPEN  %s (signoff/pending: %s)" % (message, row))

    def error(self, message):
        """A check that could not run, which no row can excuse."""
        self.failed.append(message)
        print("FAIL  %s" % message)

    def verdict(self, name):
        if self.failed:
            state = "FAIL"
        elif self.open:
            state = "OPEN"
        else:
            state = "pass"
        print("%s: %s (%d failed, %d open)" % (name, state, len(self.failed), len(self.open)))
        return 1 if self.failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key")
    parser.add_argument("--pending", default=PENDING)
    arguments = parser.parse_args()
    row = listed([arguments.key], read_rows(arguments.pending))
    if row is None:
        print("FAIL  %s failed and signoff/pending does not list it" % arguments.key)
        return 1
    print("OPEN  %s failed, listed in signoff/pending: %s" % (arguments.key, read_rows(arguments.pending)[row]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
