#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through the final netlist
# ============================================================================
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_settings  # noqa: E402
from netlist import Netlist, read_liberty, transfer  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    cells = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells)
    scan_masters = {pair.split(":")[1] for pair in settings["SCAN_FLOP_MAP"].split()}
    transfers = {name: transfer(cell) for name, cell in cells.items()}
    scan_in = settings.get("SCAN_IN_PORT", "scan_in")
    scan_out = settings.get("SCAN_OUT_PORT", "scan_out")

    # Chains by clock in index order, such as clk:15 pclk:1
    expected_clocks = []
    for entry in settings["SCAN_CLOCK_CHAINS"].split():
        clock, count = entry.split(":")
        expected_clocks += [clock] * int(count)
    chain_count = int(settings["SCAN_CHAINS"])

    flops = {name for name, (master, _) in netlist.instances.items() if master in scan_masters}
    problems = []

    # ------------------------------------------------------------------------
    # Tracing
    # ------------------------------------------------------------------------
    def successors(net, inverted):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found, pending, seen = [], [(net, inverted)], set()
        while pending:
            current, polarity = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if netlist.is_output(current) and current.startswith(scan_out + "["):
                found.append(("port", current, polarity))
            for instance, pin in netlist.loads.get(current, []):
                master, connections = netlist.instances[instance]
                if master in scan_masters:
                    if pin == "SCD":
                        found.append(("flop", instance, polarity))
                    continue
                path = transfers.get(master)
                if path and pin == path[0]:
                    pending.append((connections.get(path[1]), polarity ^ path[2]))
        return found

    def clock_port(instance):
        net = netlist.instances[instance][1].get("CLK")
        for _ in range(256):
            source = netlist.driver.get(net)
            if source is None:
                return None
            cell, pin = source
            if cell == "PORT":
                return pin
            master, connections = netlist.instances[cell]
            path = transfers.get(master)
            if path:
                net = connections.get(path[0])
            elif pin == "GCLK":
                net = connections.get("CLK")
            else:
                return None
        return None

    chains = []
    chained = set()
    for index in range(chain_count):
        start = "%s[%d]" % (scan_in, index)
        end = "%s[%d]" % (scan_out, index)
        members = []
        net, polarity = start, False
        while True:
            following = successors(net, polarity)
            if len(following) != 1:
                problems.append("chain %d %s after %d flops" % (
                    index, "breaks" if not following else "branches to %d scan inputs" % len(following), len(members)))
                break
            kind, target, polarity = following[0]
            if kind == "port":
                if target != end:
                    problems.append("chain %d ends on %s" % (index, target))
                break
            if target in chained:
                problems.append("chain %d reaches %s a second time" % (index, target))
                break
            members.append(target)
            chained.add(target)
            connections = netlist.instances[target][1]
            net = connections.get("Q")
            if "Q_N" in connections:
                both = successors(connections.get("Q_N"), not polarity)
                if both:
                    problems.append("chain %d leaves %s from its inverted output" % (index, target))
        clocks = sorted({str(clock_port(flop)) for flop in members})
        expected = expected_clocks[index] if index < len(expected_clocks) else "?"
        if clocks != [expected]:
            problems.append("chain %d is clocked by %s, %s expected" % (index, ", ".join(clocks) or "nothing", expected))
        chains.append({"index": index, "clock": clocks[0] if len(clocks) == 1 else None,
                       "length": len(members), "inverted": int(polarity), "flops": members})

    unchained = sorted(flops - chained)
    if unchained:
        problems.append("%d scan flops on no chain, such as %s" % (len(unchained), unchained[0]))

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    with open(arguments.out, "w") as file:
        json.dump({"netlist": arguments.netlist, "chains": chains}, file, indent=1)
    print("%-6s %-6s %7s %9s  %s" % ("chain", "clock", "length", "inverted", "first and last flop"))
    for chain in chains:
        ends = (chain["flops"][0] + " .. " + chain["flops"][-1]) if chain["flops"] else "-"
        print("%-6d %-6s %7d %9s  %s" % (chain["index"], chain["clock"], chain["length"],
                                          "yes" if chain["inverted"] else "no", ends))
    print("%d scan flops, %d on the %d chains" % (len(flops), len(chained), chain_count))
    spare_flops = [flop for flop in chained if flop.startswith("spare_")]
    print("%d of the chained flops are spare flops, traced and shifted with the rest" % len(spare_flops))
    for problem in problems:
        print("FAIL  " + problem)
    print("scan chain trace: %s" % ("FAIL" if problems else "pass"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
