#!/usr/bin/env python3
# ============================================================================
# check_route.py : routed stage against the flow's reports
# ============================================================================
import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pending import Outcome, read_rows  # noqa: E402

FLOW_CORNERS = ("slow", "fast")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_slack(path):
    """Worst setup and hold slack by mode and corner."""
    rows = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 7 and fields[1] != "mode":
            try:
                rows[(fields[1], fields[2])] = {"setup": float(fields[3]), "hold": float(fields[5])}
            except ValueError:
                continue
    return rows


def read_overflow(path):
    for line in open(path):
        match = re.search(r"global route overflow: (\d+) gcell edges .*?, (\d+) tracks", line)
        if match:
            return int(match.group(1)), int(match.group(2))
    return None


def read_markers(path):
    """Router DRC markers as (rule, layer)."""
    markers = []
    rule = None
    for line in open(path):
        match = re.search(r"violation type:\s*(.+?)\s*$", line)
        if match:
            rule = match.group(1).replace(" ", "_")
            markers.append([rule, "unknown"])
            continue
        match = re.search(r"on Layer\s+(\S+)", line)
        if match and markers and markers[-1][1] == "unknown":
            markers[-1][1] = match.group(1)
    return [tuple(marker) for marker in markers]


def read_endpoints(path):
    """Unconstrained endpoints that a session listed, or None if it did not finish."""
    lines = open(path).read().splitlines()
    try:
        start = lines.index("unconstrained endpoints: begin")
        end = lines.index("unconstrained endpoints: end")
    except ValueError:
        return None
    names = []
    for line in lines[start + 1:end]:
        if re.match(r"\s*Warning: There (is|are) \d+ unconstrained endpoint", line):
            continue
        if line.startswith("  ") and line.strip():
            names.append(line.strip())
    return names


def unrouted_nets(path):
    """Signal nets with two or more connections and no wiring."""
    unrouted = []
    total = 0
    inside = False
    net = None

    def finish(net):
        if net["supply"]:
            return 0
        if net["connections"] >= 2 and not net["routed"]:
            unrouted.append(net["name"])
        return 1

    with open(path) as file:
        for line in file:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            stripped = line.strip()
            if stripped.startswith("NEW "):
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                if net:
                    total += finish(net)
                net = {"name": stripped.split()[1], "connections": 0, "routed": False, "supply": False,
                       "header": True}
            if net is None:
                continue
            if net["header"]:
                head = stripped.split("+", 1)[0]
                net["connections"] += head.count("(")
                net["header"] = "+" not in stripped
            if re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", stripped):
                net["routed"] = True
            if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", stripped):
                net["supply"] = True
    if net:
        total += finish(net)
    return total, unrouted, inside


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True, help="timing summary of the routed stage")
    parser.add_argument("--grt-summary", required=True, help="summary of the global route stage")
    parser.add_argument("--drc", required=True, help="router DRC report")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--endpoints", required=True, action="append", help="MODE=LOG of a check_setup session")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--overflow-key", default="route_overflow", help="pending key of a global route overflow")
    arguments = parser.parse_args()

    config = tomllib.load(open(arguments.config, "rb"))
    level = config.get("name", os.path.splitext(os.path.basename(arguments.config))[0])
    corner_names = {corner["role"]: corner["name"] for corner in config.get("corner", [])}
    modes = [mode["name"] for mode in config.get("mode", [])]
    outcome = Outcome(read_rows(arguments.pending))

    for path in (arguments.summary, arguments.grt_summary, arguments.drc, arguments.def_file):
        if not os.path.exists(path):
            outcome.error("%s is missing" % path)
    if outcome.failed:
        return outcome.verdict("route check")

    # ------------------------------------------------------------------------
    # Slack in every mode and corner
    # ------------------------------------------------------------------------
    slack = read_slack(arguments.summary)
    print("%-6s %-6s %9s %9s" % ("mode", "corner", "setup", "hold"))
    for mode in modes:
        for corner in FLOW_CORNERS:
            figures = slack.get((mode, corner))
            if figures is None:
                outcome.error("no %s %s row in %s" % (mode, corner, arguments.summary))
                continue
            print("%-6s %-6s %9.3f %9.3f" % (mode, corner, figures["setup"], figures["hold"]))
            for check in ("setup", "hold"):
                if figures[check] < 0:
                    item = "%s/%s/%s" % (check, mode, corner_names.get(corner, corner))
                    outcome.miss(["%s:slack:%s" % (level, item), "route_slack"],
                                 "%s slack %.3f ns in %s at the %s corner" % (check, figures[check], mode, corner))

    # ------------------------------------------------------------------------
    # Routing
    # ------------------------------------------------------------------------
    markers = read_markers(arguments.drc)
    print("router DRC markers: %d" % len(markers))
    for rule, layer in sorted(set(markers)):
        count = markers.count((rule, layer))
        outcome.miss(["%s:routing:rules/%s/%s" % (level, rule, layer), "route_drc"],
                     "%d router DRC markers of %s on %s" % (count, rule, layer))

    overflow = read_overflow(arguments.grt_summary)
    if overflow is None:
        outcome.error("no overflow line in %s" % arguments.grt_summary)
    else:
        print("global route overflow: %d gcell edges, %d tracks" % overflow)
        if overflow[0] > 0:
            outcome.miss([arguments.overflow_key], "global route overflow on %d gcell edges" % overflow[0])

    total, unrouted, found = unrouted_nets(arguments.def_file)
    if not found or total == 0:
        outcome.error("no nets read from %s" % arguments.def_file)
    else:
        print("nets: %d, unrouted: %d" % (total, len(unrouted)))
        if unrouted:
            outcome.miss(["%s:routing:opens" % level, "route_unrouted"],
                         "%d unrouted nets, such as %s" % (len(unrouted), unrouted[0]))

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------
    seen = set()
    for entry in arguments.endpoints:
        mode, path = entry.split("=", 1)
        seen.add(mode)
        names = read_endpoints(path) if os.path.exists(path) else None
        if names is None:
            outcome.error("the %s endpoint check did not finish (%s)" % (mode, path))
            continue
        print("unconstrained endpoints in %s: %d" % (mode, len(names)))
        if names:
            outcome.miss(["%s:constrained" % level, "route_unconstrained"],
                         "%d unconstrained endpoints in %s, such as %s" % (len(names), mode, names[0]))
    for mode in modes:
        if mode not in seen:
            outcome.error("no endpoint check for mode %s" % mode)

    return outcome.verdict("route check")


if __name__ == "__main__":
    sys.exit(main())
