#!/usr/bin/env python3
# ============================================================================
# lane_nets.py : what joins the FMA lanes to the filter's shared logic
# ============================================================================
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import plain, read_def, read_lef, read_settings  # noqa: E402

FILTER_PREFIX = "u_filter."
SCAN_PINS = ("SCD", "SCE")
CLOCK_PINS = ("CLK", "A_CLK", "GATE")
HORIZONTAL_PITCH_UM = 0.42
HORIZONTAL_LAYERS = ("Metal3", "Metal5")


def register_group(name):
    """Register name without its bit index and the synthesis suffix."""
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_.*$", "", plain(name)))


def unit_of(name, lanes):
    """Lane, filter unit (u_filter.u_cov) or the rest of the block."""
    name = plain(name)
    for prefix in lanes:
        if name.startswith(prefix):
            return prefix.rstrip(".").split(".")[-2]
    if name.startswith(FILTER_PREFIX):
        parts = name[len(FILTER_PREFIX):].split(".")
        return FILTER_PREFIX + parts[0] if len(parts) > 1 else "u_filter"
    return "block"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--top", type=int, default=24)
    parser.add_argument("--crossings", help="file for the crossing groups, one pair a line")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram",
                            "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")
    cells = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"), sram_lef])
    layout = read_def(arguments.def_file)
    dbu = layout["dbu"]
    lanes = settings["LANES"].split()
    components = layout["components"]

    # Connectivity
    driver, loads, inputs = {}, defaultdict(list), defaultdict(list)
    for net, pins in layout["nets"].items():
        for instance, pin in pins:
            if instance == "PIN":
                direction = layout["pins"].get(pin, {}).get("direction", "INPUT")
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = components[instance][0]
            direction = cells.get(master, {"pins": {}})["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
                inputs[instance].append((pin, net))

    def is_state(instance):
        if instance == "PIN":
            return True
        master = components[instance][0]
        view = cells.get(master)
        return view is None or view["class"] == "BLOCK" or "dfrbp" in master or "dllrq" in master

    def centre(instance):
        master, location, _ = components[instance]
        size = cells[master]["size"]
        return (location[0] / dbu + size[0] / 2, location[1] / dbu + size[1] / 2)

    def area(instance):
        size = cells[components[instance][0]]["size"]
        return size[0] * size[1]

    # Start points of each state element's data cone
    def start_points(instance):
        found, seen = set(), set()
        pending = [net for pin, net in inputs[instance] if pin not in SCAN_PINS + CLOCK_PINS]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None:
                continue
            if is_state(source[0]):
                found.add(source[0] if source[0] != "PIN" else "PIN:" + source[1])
                continue
            if components[source[0]][0].startswith("sg13g2_tie"):
                continue
            pending.extend(net for pin, net in inputs[source[0]] if pin not in CLOCK_PINS)
        return found

    # Gates by the units whose state elements they feed
    feeds = defaultdict(set)
    for instance in components:
        if instance == "PIN" or not is_state(instance) or components[instance][1] is None:
            continue
        sink_unit = unit_of(instance, lanes)
        seen = set()
        pending = [net for pin, net in inputs[instance] if pin not in SCAN_PINS + CLOCK_PINS]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None or is_state(source[0]):
                continue
            feeds[source[0]].add(sink_unit)
            pending.extend(net for pin, net in inputs[source[0]] if pin not in CLOCK_PINS)

    # Units: state elements by name, gates by the unit they feed alone
    members = defaultdict(list)
    for instance, (master, location, _) in components.items():
        if location is None or master not in cells or master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_tie")):
            continue
        if is_state(instance):
            members[unit_of(instance, lanes)].append(instance)
        elif len(feeds.get(instance, ())) == 1:
            members[next(iter(feeds[instance]))].append(instance)
        elif feeds.get(instance):
            members[" + ".join(sorted(feeds[instance]))].append(instance)

    print("Units of the filter and the cells that feed them")
    print("%-44s %7s %10s %18s" % ("unit", "cells", "area um2", "centroid x, y um"))
    for unit in sorted(members, key=lambda name: -sum(area(i) for i in members[name])):
        if "u_filter" not in unit and "g_lane" not in unit:
            continue
        points = [centre(i) for i in members[unit]]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        print("%-44s %7d %10.0f %8.0f, %7.0f" % (unit[:44], len(members[unit]), sum(area(i) for i in members[unit]), cx, cy))

    # Pin edges of the lanes' banks: nets on the pins, and the horizontal
    # tracks of Metal3 and Metal5 between the edge and the pin-edge strip's
    # floor at the global router's capacity
    depth = float(settings.get("MACRO_PLACE_HALO", "20").split()[0]) + float(settings.get("PIN_EDGE_DEPTH", "30"))
    adjustments = settings["GRT_LAYER_ADJUSTMENTS"].split()
    adjustments = dict(zip(adjustments[0::2], map(float, adjustments[1::2])))
    tracks = depth / HORIZONTAL_PITCH_UM * sum(1.0 - adjustments[layer] for layer in HORIZONTAL_LAYERS)
    print()
    print("Pin edges of the lanes' banks (%.0f um deep, %.0f horizontal tracks)" % (depth, tracks))
    print("%-46s %6s %6s %6s %6s" % ("bank", "pins", "nets", "in", "out"))
    for name, (master, location, _) in sorted(components.items()):
        if cells.get(master, {}).get("class") != "BLOCK" or not any(plain(name).startswith(p) for p in lanes):
            continue
        pins = [pin for pin, direction in cells[master]["pins"].items() if pin not in ("VDD!", "VSS!", "VDDARRAY!")]
        used = [(pin, net) for net, ends in layout["nets"].items() for instance, pin in ends
                if instance == name and pin in pins and not components[driver.get(net, ("PIN",))[0]][0].startswith("sg13g2_tie")
                if driver.get(net, ("PIN",))[0] != "PIN"]
        outputs = sum(1 for pin, net in used if cells[master]["pins"][pin] == "OUTPUT")
        print("%-46s %6d %6d %6d %6d" % (plain(name)[:46], len(pins), len(used), len(used) - outputs, outputs))

    # Register groups that cross into and out of each lane
    print()
    print("Register groups into and out of the lanes (bits = state elements at each end)")
    print("%-8s %-46s %-46s %6s %6s %8s" % ("lane", "source group", "sink group", "source", "sink", "dist um"))
    crossings = []
    for prefix in lanes:
        label = prefix.rstrip(".").split(".")[-2]
        lane_state = [i for i in components if is_state(i) and i != "PIN" and plain(i).startswith(prefix)
                      and components[i][1] is not None]
        inward = defaultdict(lambda: [set(), set()])
        outward = defaultdict(lambda: [set(), set()])
        for sink in lane_state:
            for start in start_points(sink):
                if start.startswith("PIN:") or plain(start).startswith(prefix):
                    continue
                key = (register_group(start), register_group(sink))
                inward[key][0].add(start)
                inward[key][1].add(sink)
        for sink in components:
            if sink == "PIN" or not is_state(sink) or plain(sink).startswith(prefix) or components[sink][1] is None:
                continue
            if not plain(sink).startswith(FILTER_PREFIX):
                continue
            for start in start_points(sink):
                if start.startswith("PIN:") or not plain(start).startswith(prefix):
                    continue
                key = (register_group(start), register_group(sink))
                outward[key][0].add(start)
                outward[key][1].add(sink)

        def distance(starts, sinks):
            a = [centre(i) for i in starts]
            b = [centre(i) for i in sinks]
            ax, ay = sum(p[0] for p in a) / len(a), sum(p[1] for p in a) / len(a)
            bx, by = sum(p[0] for p in b) / len(b), sum(p[1] for p in b) / len(b)
            return abs(ax - bx) + abs(ay - by)

        for direction, table in (("in", inward), ("out", outward)):
            ranked = sorted(table.items(), key=lambda item: -len(item[1][0]) * len(item[1][1]))
            source_bits = sum(len(v[0]) for v in table.values())
            print("%-8s %s: %d groups, %d source bits in all" % (label, direction, len(table), source_bits))
            for (source, sink), (starts, sinks) in ranked[:arguments.top]:
                crossings.append("%s %s %d %d %.0f" % (source, sink, len(starts), len(sinks), distance(starts, sinks)))
                short = lambda name: name.replace(FILTER_PREFIX, "").replace(prefix.replace(FILTER_PREFIX, ""), "")
                print("%-8s %-46s %-46s %6d %6d %8.0f" % (label + " " + direction, short(source)[:46], short(sink)[:46],
                                                          len(starts), len(sinks), distance(starts, sinks)))
    if arguments.crossings:
        with open(arguments.crossings, "w") as output:
            output.write("\n".join(crossings) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
