#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of the patched copy
# ============================================================================
"""Writes a design.json whose sources, bench and model are those of the
patched copy, with paths from the project's root."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True, type=Path, help="patched copy of the sources")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    root = arguments.source.as_posix()
    design = json.loads((arguments.source / "design.json").read_text())

    def moved(path):
        return "%s/%s" % (root, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])

    # The bench runs from the project's root and reads the cases that the
    # patched model wrote into the copy
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = ["%s +cases=%s" % (run, moved("tests/cases")) for run in bench["plusargs"]]

    arguments.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
