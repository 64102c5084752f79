#!/usr/bin/env python3
# ============================================================================
# clock_wiring.py : wire, tracks and via cuts of ruled nets
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict

# Routing pitch of each layer of the flow's tracks, in um
PITCH = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}


def statements(lines):
    parts = []
    for line in lines:
        parts.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rule", default="CLOCK_EM")
    args = parser.parse_args()

    units = None
    die = None
    section = None
    lines = []
    wire = defaultdict(float)
    cuts = defaultdict(int)
    nets = defaultdict(int)
    with open(args.def_file) as stream:
        for line in stream:
            head = line.split()[0] if line.strip() else ""
            if section is None:
                if head == "UNITS":
                    units = int(line.split()[3])
                elif head == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif head == "NETS":
                    section, lines = "NETS", []
                continue
            if head == "END" and line.split()[1] == "NETS":
                section = None
                continue
            lines.append(line)
    if units is None or die is None or not lines:
        sys.exit(f"{args.def_file}: no UNITS, DIEAREA or NETS section")

    for text in statements(lines):
        clock = "+ USE CLOCK" in text
        ruled = re.search(r"\+\s*NONDEFAULTRULE\s+" + re.escape(args.rule) + r"\b", text) is not None
        if not ruled:
            continue
        kind = "clock" if clock else "signal"
        nets[kind] += 1
        for piece in re.split(r"\+\s*ROUTED\s+|\bNEW\s+", text)[1:]:
            tokens = piece.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
            layer = tokens[0]
            if "RECT" in tokens or "VIRTUAL" in tokens:
                continue
            taper = "TAPER" in tokens[:3]
            points = []
            vias = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    last = points[-1] if points else (None, None)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                    index = close + 1
                elif tokens[index].startswith("Via"):
                    vias.append(tokens[index])
                    index += 1
                else:
                    index += 1
            if not vias and len(points) >= 2:
                length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])) / units
                wire[kind, layer, "layer width" if taper else "rule width"] += length
            for via in vias:
                cuts[kind, via.split("_")[0], 2 if "_DC" in via else 1] += 1

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    print(f"ruled nets: {nets['clock']} clock, {nets['signal']} signal")
    print("layer    class   rule width um  layer width um  tracks taken %")
    for layer in PITCH:
        # A ruled wire takes its own track and one on either side
        capacity = width * height / PITCH[layer]
        for kind in ("clock", "signal"):
            ruled = wire[kind, layer, "rule width"]
            plain = wire[kind, layer, "layer width"]
            if not ruled and not plain:
                continue
            taken = (3 * ruled + plain) / capacity * 100
            print(f"{layer:<8} {kind:<7} {ruled:>13.0f} {plain:>15.0f} {taken:>15.2f}")
    print("cut      class   one cut   two cuts")
    for cut in ("Via1", "Via2", "Via3", "Via4"):
        for kind in ("clock", "signal"):
            single, double = cuts[kind, cut, 1], cuts[kind, cut, 2]
            if single or double:
                print(f"{cut:<8} {kind:<7} {single:>7d} {double:>10d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
