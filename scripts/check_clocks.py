#!/usr/bin/env python3
# ============================================================================
# check_clocks.py : clock tree targets of the routed layout
# ============================================================================
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pending import Outcome, read_rows  # noqa: E402

# Targets of the clocking plan
SKEW_MAX_NS = {"clk": 0.20}
SKEW_CORNER = "slow"
LEAF_SINKS_MAX = 6
LANES = ("0", "1")
SRAM_LEAD_MIN_NS = 0.05


def read_report(path):
    """Corner, sink arrivals, leaves and SRAM read registers of a finished
    report, else None."""
    corner = None
    sinks = defaultdict(list)
    leaves = []
    takers = defaultdict(list)
    finished = False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "corner":
            corner = fields[1]
        elif fields[0] == "sink":
            clock, kind, late, early, pin = fields[1], fields[2], fields[3], fields[4], fields[5]
            leaf, gate = (fields[6], fields[7]) if len(fields) > 7 else ("-", "-")
            sinks[(clock, kind)].append((float(late), float(early), pin, leaf, gate))
        elif fields[0] == "leaf":
            leaves.append({"lane": fields[1], "net": fields[2], "sinks": int(fields[3]), "register": fields[4]})
        elif fields[0] == "read":
            takers[fields[1]].append(fields[2])
        elif fields[0] == "parasitics":
            print("%s: parasitics %s" % (path, fields[1]))
        elif fields[0] == "end":
            finished = True
    return (corner, sinks, leaves, takers) if finished else None


def print_branches(corner, sinks, write_back_nets, clock="clk", extremes=5, bin_ns=0.02):
    """Arrivals of one clock by kind of branch, the earliest and latest
    leaves, and a histogram."""
    registers = sinks.get((clock, "register"), [])
    if not registers:
        return
    mean = sum(sink[0] for sink in registers) / len(registers)
    groups = defaultdict(list)
    leaves = defaultdict(list)
    for late, early, pin, leaf, gate in registers:
        if leaf in write_back_nets:
            groups["write-back leaves"].append(late)
        elif gate != "-":
            groups["behind clock gates"].append(late)
        else:
            groups["free tree"].append(late)
        leaves[(leaf, gate)].append(late)
    groups["SRAM clock pins"] = [sink[0] for sink in sinks.get((clock, "macro"), [])]
    print()
    print("Arrivals of %s at the %s corner by branch (ns)" % (clock, corner))
    print("%-20s %7s %8s %8s %8s" % ("branch", "sinks", "min", "max", "mean"))
    for name in ("free tree", "behind clock gates", "write-back leaves", "SRAM clock pins"):
        values = groups.get(name)
        if values:
            print("%-20s %7d %8.3f %8.3f %8.3f" % (name, len(values), min(values), max(values),
                                                   sum(values) / len(values)))

    ranked = sorted(((sum(values) / len(values) - mean, leaf, gate, len(values))
                     for (leaf, gate), values in leaves.items()), key=lambda row: row[0])
    print("Earliest and latest of %d leaves, against the mean of %.3f ns" % (len(ranked), mean))
    print("%8s %-28s %5s  %s" % ("offset", "leaf net", "sinks", "clock gate above"))
    for offset, leaf, gate, count in ranked[:extremes] + ranked[-extremes:]:
        print("%+8.3f %-28s %5d  %s" % (offset, leaf, count, gate))

    first = int(min(sink[0] for sink in registers) / bin_ns)
    last = int(max(sink[0] for sink in registers) / bin_ns)
    counts = defaultdict(int)
    for sink in registers:
        counts[int(sink[0] / bin_ns)] += 1
    print("Registers by arrival, %.0f ps bins" % (bin_ns * 1000))
    for index in range(first, last + 1):
        print("  %.2f %6d" % (index * bin_ns, counts[index]))


def sram_leads(sinks, takers, clock="clk"):
    """Per bank: SRAM clock arrival, read registers' earliest and mean
    arrival, and the lead over each."""
    arrival = {sink[2]: sink[0] for kind in ("register", "macro") for sink in sinks.get((clock, kind), [])}
    rows = []
    for macro in sorted(sink[2] for sink in sinks.get((clock, "macro"), [])):
        registers = [arrival[pin] for pin in takers.get(macro, []) if pin in arrival]
        if not registers or len(registers) != len(takers.get(macro, [])):
            rows.append((macro, arrival[macro], None))
            continue
        earliest = min(registers)
        mean = sum(registers) / len(registers)
        rows.append((macro, arrival[macro], (len(registers), earliest, mean)))
    return rows


def clock_slew_limits(paths):
    """SDC lines that limit the slew of clock paths."""
    found = []
    for path in paths:
        for number, line in enumerate(open(path), 1):
            code = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", code) and re.search(r"-clock_path\b", code):
                found.append("%s:%d" % (path, number))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, action="append", help="one clock report for each corner")
    parser.add_argument("--sdc", required=True, action="append")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--leaf-sinks", type=int, default=LEAF_SINKS_MAX,
                        help="most sinks of a write-back leaf (the base keeps room for the ECO's flops)")
    parser.add_argument("--sram-lead", type=float, default=SRAM_LEAD_MIN_NS,
                        help="least lead of an SRAM clock pin over the earliest register that takes its read data (ns)")
    arguments = parser.parse_args()

    outcome = Outcome(read_rows(arguments.pending))
    misses = []

    # ------------------------------------------------------------------------
    # Insertion delay and skew
    # ------------------------------------------------------------------------
    print("Clock arrivals at register clock pins (ns), rising edge, without OCV derates; skew is the")
    print("spread over the registers alone")
    print("%-6s %-6s %7s %8s %8s %8s %8s %8s  %s" % ("corner", "clock", "sinks", "min", "max", "mean", "skew",
                                                   "target", "SRAM clock pins"))
    leaves_by_corner = {}
    reports = {}
    corners = []
    for path in arguments.report:
        report = read_report(path) if os.path.exists(path) else None
        if report is None or report[0] is None or not report[1]:
            outcome.error("%s is missing or unfinished" % path)
            continue
        corner, sinks, leaves, takers = report
        corners.append(corner)
        reports[corner] = (sinks, leaves, takers)
        leaves_by_corner[corner] = leaves
        for clock in sorted({clock for clock, kind in sinks}):
            registers = [sink[0] for sink in sinks.get((clock, "register"), [])]
            macros = [sink[0] for sink in sinks.get((clock, "macro"), [])]
            if not registers:
                outcome.error("%s: no register clock pins on %s" % (corner, clock))
                continue
            skew = max(registers) - min(registers)
            target = SKEW_MAX_NS.get(clock) if corner == SKEW_CORNER else None
            macro_text = "%d, %.3f to %.3f" % (len(macros), min(macros), max(macros)) if macros else "none"
            print("%-6s %-6s %7d %8.3f %8.3f %8.3f %8.3f %8s  %s" % (
                corner, clock, len(registers), min(registers), max(registers), sum(registers) / len(registers),
                skew, "%.3f" % target if target is not None else "-", macro_text))
            spare_flops = sum(1 for sink in sinks.get((clock, "register"), []) if sink[2].startswith("spare_"))
            if spare_flops:
                print("       %d of the %s registers are spare flops, counted with the rest" % (spare_flops, clock))
            if target is not None and skew > target + 1e-9:
                misses.append((["clock_skew"], "%s skew %.3f ns at the %s corner, over the %.2f ns target"
                               % (clock, skew, corner, target)))
    for corner in ("slow", "fast"):
        if corner not in corners:
            outcome.error("no clock report for the %s corner" % corner)

    # ------------------------------------------------------------------------
    # Spread by branch
    # ------------------------------------------------------------------------
    for corner, (sinks, leaves, takers) in reports.items():
        print_branches(corner, sinks, {leaf["net"] for leaf in leaves})

    # ------------------------------------------------------------------------
    # SRAM clock lead
    # ------------------------------------------------------------------------
    # The limit holds against the earliest read register of each bank; the
    # lead over their mean is given beside it
    print()
    print("SRAM clock pins against the registers that take their read data (ns), rising edge; at the fast")
    print("corner the SRAM pins are timed with the kit's -55 C view")
    print("%-52s %-6s %6s %9s %9s %9s %9s %9s %7s" % ("bank clock pin", "corner", "regs", "SRAM", "earliest",
                                                     "mean", "lead", "lead mean", "limit"))
    for corner in ("slow", "fast"):
        if corner not in reports:
            continue
        sinks, leaves, takers = reports[corner]
        rows = sram_leads(sinks, takers)
        if not rows:
            outcome.error("%s: no SRAM clock pins on clk" % corner)
        for macro, sram, registers in rows:
            if registers is None:
                outcome.error("%s: no read registers with a clock arrival found for %s" % (corner, macro))
                continue
            count, earliest, mean = registers
            lead = earliest - sram
            print("%-52s %-6s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %7.3f" % (
                macro, corner, count, sram, earliest, mean, lead, mean - sram, arguments.sram_lead))
            if lead < arguments.sram_lead - 1e-9:
                misses.append((["sram_clock_lead"], "%s leads its earliest read register by %.3f ns at the %s "
                               "corner, under %.3f ns" % (macro, lead, corner, arguments.sram_lead)))

    # ------------------------------------------------------------------------
    # Write-back register leaves
    # ------------------------------------------------------------------------
    leaves = leaves_by_corner.get(corners[0], []) if corners else []
    print()
    print("Clock leaves of the lanes' write-back registers (at most %d sinks)" % arguments.leaf_sinks)
    print("%-5s %10s %7s %12s" % ("lane", "registers", "leaves", "max sinks"))
    for lane in LANES:
        members = [leaf for leaf in leaves if leaf["lane"] == lane]
        nets = defaultdict(int)
        for leaf in members:
            nets[leaf["net"]] = max(nets[leaf["net"]], leaf["sinks"])
        if not members:
            outcome.error("no write-back registers found in lane %s" % lane)
            print("%-5s %10d %7d %12s" % (lane, 0, 0, "-"))
            continue
        print("%-5s %10d %7d %12d" % (lane, len(members), len(nets), max(nets.values())))
        for net, count in sorted(nets.items()):
            if count > arguments.leaf_sinks:
                misses.append((["clock_leaves"], "lane %s leaf %s drives %d sinks, over %d"
                               % (lane, net, count, arguments.leaf_sinks)))

    # ------------------------------------------------------------------------
    # Clock slew
    # ------------------------------------------------------------------------
    print()
    limits = clock_slew_limits(arguments.sdc)
    if limits:
        misses.append((["clock_slew"], "the constraints limit clock-path slew (%s), which this check does not measure"
                       % ", ".join(limits)))
    else:
        print("The constraints set no clock-path slew limit, so clock slew is not measured here.")

    print()
    for candidates, message in misses:
        outcome.miss(candidates, message)
    return outcome.verdict("clock checks")


if __name__ == "__main__":
    sys.exit(main())
