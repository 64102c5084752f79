#!/usr/bin/env python3
# ============================================================================
# check_packages.py : Python packages named in requirements.txt
# ============================================================================
import argparse
import importlib.util
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("requirements")
args = parser.parse_args()

# Distribution names here equal their import names
names = []
with open(args.requirements) as handle:
    for line in handle:
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(re.split(r"[<>=!~\[; ]", line, maxsplit=1)[0])

if not names:
    sys.exit(f"{args.requirements}: no package named")

missing = [name for name in names if importlib.util.find_spec(name) is None]
if missing:
    print(" ".join(missing))
    sys.exit(1)
