#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================
import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pending import listed, read_rows  # noqa: E402

# Targets of the floorplan and test plan
UTILIZATION_START = 62.0
UTILIZATION_PLACED_MAX = 72.0
HALO_MIN_UM = 20.0
ASPECT_RANGE = (1.55, 1.65)
DIE_AREA_MAX_MM2 = 7.0
TILE_COLUMNS = 4
SCAN_CHAINS = 16
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SOUTH_INTERFACES = ("sample_", "turn_", "meas_")
NORTH_INTERFACES = ("apb_", "scan_", "test_mode", "clk", "pclk", "rst_n", "presetn")
DELAY_PATTERN = "sg13g2_dlygate"
INVERTER_PATTERN = "sg13g2_inv_"

# FMA lanes against the pin edge of their two covariance banks, open while
# signoff/pending lists LANE_KEY
LANE_KEY = "lane_placement"
LANE_CENTROID_MAX_UM = 180.0
LANE_BOX_MAX_UM = 310.0
WRITE_BACK_MAX_UM = 110.0
LOOP_NET_MAX_UM = 1180.0
ECO_FREE_MIN_UM2 = 1500.0
ECO_REACH_UM = 50.0
TIE_PATTERN = "sg13g2_tie"
SCAN_DATA_PIN = "SCD"

# Spare cells: share of the placed cells, and every register within
# SPARE_REACH (Manhattan) of a spare of each kind
SPARE_PREFIX = "spare_"
SPARE_SHARE_PCT = (1.0, 2.0)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path, settings=None):
    """Plain 'export NAME = value' lines of the flow's make files."""
    settings = {} if settings is None else settings
    folder = os.path.dirname(os.path.abspath(path))
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        included = re.match(r"include\s+\$\(FLOW_DIR\)/(\S+)", line)
        if included:
            read_settings(os.path.join(folder, included.group(1)), settings)
            continue
        match = re.match(r"(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*)", line)
        if match:
            settings.setdefault(match.group(1), " ".join(match.group(2).split()))
    return settings


def read_lef(paths):
    cells = {}
    for path in paths:
        tokens = open(path).read().replace(";", " ; ").split()
        index = 0
        cell = pin = None
        while index < len(tokens):
            token = tokens[index]
            if token == "PROPERTYDEFINITIONS":
                index = tokens.index("PROPERTYDEFINITIONS", index + 1) + 1
                continue
            if token == "SITE" and cell is None:
                cells.setdefault("sites", {})[tokens[index + 1]] = None
                site = tokens[index + 1]
            elif token == "SIZE" and cell is None and "sites" in cells:
                cells["sites"][site] = (float(tokens[index + 1]), float(tokens[index + 3]))
            if token == "MACRO":
                cell = {"pins": {}, "class": "", "size": (0.0, 0.0)}
                cells[tokens[index + 1]] = cell
                index += 2
                continue
            if cell is not None:
                if token == "CLASS" and pin is None and not cell["class"]:
                    cell["class"] = tokens[index + 1]
                elif token == "SIZE" and pin is None:
                    cell["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                elif token == "PIN":
                    pin = tokens[index + 1]
                    cell["pins"][pin] = "INPUT"
                elif token == "RECT" and pin is not None and pin not in cell.setdefault("shapes", {}):
                    corners = [float(value) for value in tokens[index + 1:index + 5]]
                    cell["shapes"][pin] = ((corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2)
                elif token == "DIRECTION" and pin is not None:
                    cell["pins"][pin] = tokens[index + 1]
                elif token == "END" and pin is not None and index + 1 < len(tokens) and tokens[index + 1] == pin:
                    pin = None
            index += 1
    return cells


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": defaultdict(list), "rows": [], "special": set(), "blockages": []}
    tokens = open(path).read().split()
    index = 0
    section = None
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS" and tokens[index + 1] == "DISTANCE":
            layout["dbu"] = float(tokens[index + 3])
        elif token == "DIEAREA":
            numbers = [float(value) for value in tokens[index + 1:index + 12] if re.match(r"^-?\d+(\.\d+)?$", value)]
            xs, ys = numbers[0::2], numbers[1::2]
            layout["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif token == "ROW" and section is None:
            site = tokens[index + 2]
            x, y = float(tokens[index + 3]), float(tokens[index + 4])
            count = int(tokens[index + 7]) if tokens[index + 6] == "DO" else 1
            step = float(tokens[index + 11]) if tokens[index + 6] == "DO" else 0.0
            layout["rows"].append((site, x, y, count, step))
        elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and tokens[index - 1] != "END":
            section = token
            index += 3
            continue
        elif token == "END" and tokens[index + 1] == section:
            section = None
            index += 2
            continue
        elif token == "-" and section is not None:
            end = index
            while tokens[end] != ";":
                end += 1
            record = tokens[index + 1:end]
            if section == "COMPONENTS":
                place = record.index("(") if "(" in record else None
                location = (float(record[place + 1]), float(record[place + 2])) if place else None
                orient = record[place + 4] if place else None
                layout["components"][record[0]] = (record[1], location, orient)
            elif section == "PINS":
                pin = {"layer": None, "location": None, "use": "SIGNAL", "direction": "INPUT"}
                for spot, word in enumerate(record):
                    if word == "LAYER":
                        pin["layer"] = record[spot + 1]
                    elif word in ("PLACED", "FIXED"):
                        pin["location"] = (float(record[spot + 2]), float(record[spot + 3]))
                    elif word == "USE":
                        pin["use"] = record[spot + 1]
                    elif word == "DIRECTION":
                        pin["direction"] = record[spot + 1]
                layout["pins"][record[0]] = pin
            elif section == "NETS":
                name = record[0]
                spot = 1
                while spot < len(record) and record[spot] == "(":
                    layout["nets"][name].append((record[spot + 1], record[spot + 2]))
                    spot += 4
            elif section == "BLOCKAGES" and record[0] == "PLACEMENT" and "RECT" in record:
                spot = record.index("RECT")
                box = [float(record[spot + offset]) for offset in (2, 3, 6, 7)]
                density = float(record[record.index("PARTIAL") + 1]) if "PARTIAL" in record else None
                layout["blockages"].append((density, box))
            elif section == "SPECIALNETS":
                for spot, word in enumerate(record):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layout["special"].add(record[spot + 1])
            index = end + 1
            continue
        index += 1
    return layout


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checks:
    def __init__(self, pending_rows, prefix=None):
        self.failures = 0
        self.open = 0
        self.rows = pending_rows
        self.prefix = prefix

    def item_key(self, name):
        """Key of one item, such as final_floorplan.spare_reach."""
        return "%s.%s" % (self.prefix, re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_"))

    def expect(self, condition, name, detail, key=None):
        """A miss whose key signoff/pending lists is open, not failed."""
        keys = [key] if key else []
        if self.prefix:
            keys.append(self.item_key(name))
        row = listed(keys, self.rows) if keys and not condition else None
        if row is not None:
            print("%-5s %-22s %s (signoff/pending: %s)" % ("OPEN", name, detail, row))
            self.open += 1
            return
        print("%-5s %-22s %s" % ("ok" if condition else "FAIL", name, detail)
              + (" (item %s)" % self.item_key(name) if self.prefix and not condition else ""))
        if not condition:
            self.failures += 1


def plain(name):
    return name.replace("\\", "")


def name_pattern(patterns):
    """Make-file patterns such as a.b[*].c* as one regular expression."""
    return re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns.split()) or "$^")


def edge_distance(point, edge):
    """Distance from a point to a horizontal pin edge (x0, x1, y)."""
    x0, x1, y = edge
    return math.hypot(max(0.0, x0 - point[0], point[0] - x1), point[1] - y)


def box_gap(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--items",
                        help="prefix of the item keys that signoff/pending may list, such as final_floorplan")
    parser.add_argument("--reserves-def",
                        help="layout whose partial blockages give the ECO reserves, where an ECO released them")
    parser.add_argument("--added-flops", type=int, default=0,
                        help="flops that an ECO stitched into the chains after balancing")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram",
                            "lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")
    cells = read_lef([os.path.join(platform, "sg13g2_stdcell.lef"), sram_lef])
    layout = read_def(arguments.def_file)
    dbu = layout["dbu"]
    checks = Checks(read_rows(arguments.pending), arguments.items)

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------
    die = [value / dbu for value in layout["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    checks.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "die aspect",
                  "%.1f x %.1f um, %.3f within %.2f to %.2f" % (width, height, aspect, *ASPECT_RANGE))
    checks.expect(width * height / 1e6 < DIE_AREA_MAX_MM2, "die area",
                  "%.3f mm2 under %.1f mm2" % (width * height / 1e6, DIE_AREA_MAX_MM2))
    checks.expect(float(settings.get("STDCELL_UTILIZATION", 0)) == UTILIZATION_START, "utilization setting",
                  "STDCELL_UTILIZATION = %s, target %.0f %%" % (settings.get("STDCELL_UTILIZATION"), UTILIZATION_START))

    row_area = 0.0
    for site, x, y, count, step in layout["rows"]:
        site_width, site_height = cells["sites"][site]
        row_area += count * site_width * site_height
    macros = {}
    cell_area = 0.0
    for name, (master, location, orient) in layout["components"].items():
        view = cells.get(master)
        if view is None:
            continue
        if view["class"] == "BLOCK":
            macros[name] = (master, location, orient, view["size"])
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += view["size"][0] * view["size"][1]
    utilization = 100.0 * cell_area / row_area
    checks.expect(UTILIZATION_START - 1.0 <= utilization <= UTILIZATION_PLACED_MAX, "placed utilization",
                  "%.1f %% of the rows left by SRAMs and halos, within %.0f to %.0f %%"
                  % (utilization, UTILIZATION_START - 1.0, UTILIZATION_PLACED_MAX))

    # ------------------------------------------------------------------------
    # SRAMs: orientation, halos, tile grid and north row
    # ------------------------------------------------------------------------
    halo_setting = float(settings.get("MACRO_PLACE_HALO", "0").split()[0])
    checks.expect(halo_setting >= HALO_MIN_UM, "halo setting", "MACRO_PLACE_HALO %.1f um, at least %.1f" % (halo_setting, HALO_MIN_UM))
    turned = [plain(name) for name, macro in macros.items() if macro[2] != "N"]
    checks.expect(not turned, "SRAM orientation", "all %d in R0" % len(macros) if not turned else "turned: " + ", ".join(turned))

    boxes = {}
    for name, (master, location, orient, size) in macros.items():
        x, y = location[0] / dbu, location[1] / dbu
        boxes[name] = (x, y, x + size[0], y + size[1])
    intruders = []
    for name, (master, location, orient) in layout["components"].items():
        view = cells.get(master)
        if view is None or view["class"] == "BLOCK" or location is None:
            continue
        x, y = location[0] / dbu, location[1] / dbu
        box = (x, y, x + view["size"][0], y + view["size"][1])
        for macro, macro_box in boxes.items():
            gap_x = max(macro_box[0] - box[2], box[0] - macro_box[2])
            gap_y = max(macro_box[1] - box[3], box[1] - macro_box[3])
            if max(gap_x, gap_y) < HALO_MIN_UM - 1e-3:
                intruders.append("%s at %.1f um of %s" % (plain(name), max(gap_x, gap_y), plain(macro)))
    checks.expect(not intruders, "keep-out", "no cell within %.0f um of an SRAM" % HALO_MIN_UM
                  if not intruders else "%d cells, such as %s" % (len(intruders), intruders[0]))

    north_names = settings.get("NORTH_BANKS", "").split()
    north = []
    for fragment in north_names:
        found = [name for name in boxes if fragment in plain(name)]
        north.append(found[0] if len(found) == 1 else None)
    order_ok = None not in north and all(boxes[a][0] < boxes[b][0] for a, b in zip(north, north[1:]))
    top = max(box[3] for box in boxes.values())
    row_ok = None not in north and all(abs(boxes[name][3] - top) < 1e-3 for name in north)
    checks.expect(order_ok and row_ok, "north bank row", "%s west to east along the north edge" % " ".join(north_names))

    history = {}
    for name in boxes:
        if name in north:
            continue
        match = re.match(r"^.*?\[(\d+)\]\.", plain(name))
        if match:
            history[int(match.group(1))] = name
    columns = sorted({round(boxes[name][0], 1) for name in history.values()})
    rows = sorted({round(boxes[name][1], 1) for name in history.values()})
    misplaced = []
    for channel, name in history.items():
        row, column = divmod(channel, TILE_COLUMNS)
        if row % 2:
            column = TILE_COLUMNS - 1 - column
        if (len(columns) != TILE_COLUMNS or columns.index(round(boxes[name][0], 1)) != column
                or rows.index(round(boxes[name][1], 1)) != row):
            misplaced.append(plain(name))
    below = all(boxes[name][3] < min(boxes[n][1] for n in north if n) for name in history.values()) if order_ok else False
    checks.expect(not misplaced and below and len(history) + len(north) == len(boxes), "tile grid",
                  "%d history banks in %d columns x %d rows, snaking, under the north row"
                  % (len(history), len(columns), len(rows)) if not misplaced else "out of place: " + ", ".join(misplaced))

    # Utilization per band: each tile row ends at the top of its history banks,
    # and the filter band takes the rest up to the core's top
    tops = sorted({round(boxes[name][3], 1) for name in history.values()})
    core_top = max(y / dbu + cells["sites"][site][1] for site, x, y, count, step in layout["rows"])
    edges = [min(y / dbu for site, x, y, count, step in layout["rows"])] + tops + [core_top]
    band_rows = [0.0] * (len(edges) - 1)
    band_cells = [0.0] * (len(edges) - 1)

    def band_of(y):
        for index in range(len(edges) - 1):
            if y < edges[index + 1]:
                return index
        return len(edges) - 2

    for site, x, y, count, step in layout["rows"]:
        site_width, site_height = cells["sites"][site]
        band_rows[band_of(y / dbu)] += count * site_width * site_height
    for name, (master, location, orient) in layout["components"].items():
        view = cells.get(master)
        if view is None or view["class"] == "BLOCK" or location is None:
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        band_cells[band_of(location[1] / dbu)] += view["size"][0] * view["size"][1]
    bands = [100.0 * c / r for c, r in zip(band_cells, band_rows) if r > 0]
    names = ["tile row %d" % index for index in range(len(tops))] + ["filter band"]
    checks.expect(bool(bands) and max(bands) <= UTILIZATION_PLACED_MAX, "utilization per band",
                  ", ".join("%s %.1f %%" % (n, u) for n, u in zip(names, bands))
                  + ", each at most %.0f %%" % UTILIZATION_PLACED_MAX)

    # ------------------------------------------------------------------------
    # Pins and layers
    # ------------------------------------------------------------------------
    signal_pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong_side = []
    south, north_pins = [], []
    for name, pin in signal_pins.items():
        x, y = pin["location"][0] / dbu, pin["location"][1] / dbu
        if name.startswith(SOUTH_INTERFACES):
            south.append((x, name))
            if abs(y - die[1]) > 1.0:
                wrong_side.append(name)
        elif name.startswith(NORTH_INTERFACES):
            north_pins.append((x, name))
            if abs(y - die[3]) > 1.0:
                wrong_side.append(name)
        else:
            wrong_side.append(name)
    checks.expect(not wrong_side, "pin sides", "%d south, %d north" % (len(south), len(north_pins))
                  if not wrong_side else "off their edge: " + ", ".join(sorted(wrong_side)[:8]))

    def port_key(name):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        return (match.group(1), int(match.group(2))) if match else (name, -1)
    listed = settings.get("SOUTH_PINS", "").split()
    expected = sorted((name for x, name in south), key=lambda name: (listed.index(port_key(name)[0])
                      if port_key(name)[0] in listed else len(listed), port_key(name)[1]))
    checks.expect([name for x, name in sorted(south)] == expected and listed[:1] == ["sample_data"], "south pin order",
                  "samples, turnaround, measurements from west to east")
    listed_north = settings.get("NORTH_PINS", "").split()
    expected_north = sorted((name for x, name in north_pins), key=lambda name: (listed_north.index(port_key(name)[0])
                            if port_key(name)[0] in listed_north else len(listed_north), port_key(name)[1]))
    checks.expect([name for x, name in sorted(north_pins)] == expected_north, "north pin order",
                  "clock, resets, APB, test from west to east")

    # The clock pin starts the north row, as near the middle of the edge as
    # the gap in the filter row allows
    covered = sorted((box[0], box[2]) for box in boxes.values() if box[3] + HALO_MIN_UM >= top)
    gap_start = gap_end = position = die[0]
    for start, end in covered + [(die[2], die[2])]:
        if start - position > gap_end - gap_start:
            gap_start, gap_end = position, start
        position = max(position, end)
    row = sorted(north_pins)
    pitch = row[1][0] - row[0][0] if len(row) > 1 else 0.0
    nearest = min(max(width / 2, gap_start + HALO_MIN_UM), gap_end - HALO_MIN_UM - (len(row) - 1) * pitch)
    clock = settings.get("CLOCK_PIN", "clk")
    checks.expect(row and row[0][1] == clock and abs(row[0][0] - nearest) <= pitch + 1e-3
                  and gap_start + HALO_MIN_UM - 1e-3 <= row[0][0] and row[-1][0] <= gap_end - HALO_MIN_UM + 1e-3,
                  "clock pin", "%s first in the north row at %.1f um, %.1f um from the middle, gap %.1f to %.1f um"
                  % (row[0][1] if row else "none", row[0][0] if row else -1, abs(row[0][0] - width / 2) if row else -1,
                     gap_start, gap_end))
    high = sorted({pin["layer"] for pin in signal_pins.values()} - set(SIGNAL_LAYERS))
    checks.expect(settings.get("MIN_ROUTING_LAYER") == "Metal2" and settings.get("MAX_ROUTING_LAYER") == "Metal5" and not high,
                  "signal layers", "routing Metal2 to Metal5, pins on %s"
                  % " ".join(sorted({pin["layer"] for pin in signal_pins.values()})))
    supply_layers = {pin["layer"] for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    checks.expect(supply_layers == {SUPPLY_PIN_LAYER} and CHIP_LAYER not in layout["special"], "supply layers",
                  "supply pins on %s, grid on %s" % (" ".join(sorted(supply_layers)), " ".join(sorted(layout["special"]))))

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    scan_map = dict(pair.split(":") for pair in settings.get("SCAN_FLOP_MAP", "").split())
    scan_masters = set(scan_map.values())
    plain_flops = [name for name, (master, _, _) in layout["components"].items() if master in scan_map]
    flops = {name for name, (master, _, _) in layout["components"].items() if master in scan_masters}
    checks.expect(not plain_flops and flops, "scan flops", "%d scan flops, %d unscanned" % (len(flops), len(plain_flops)))

    net_of = {}
    driver = {}
    loads = defaultdict(list)
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = layout["components"][instance][0]
            direction = cells.get(master, {"pins": {}})["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    buffer_pattern = settings.get("SCAN_BUFFER_PATTERN", "sg13g2_buf_*").replace("*", "")

    def is_buffer(instance):
        return instance != "PIN" and layout["components"][instance][0].startswith(buffer_pattern)

    # Repair after the tree puts delay cells and inverter pairs into the
    # chains, so the routed layout is followed through those too
    def repeater_output(instance):
        if instance == "PIN":
            return None
        master = layout["components"][instance][0]
        if master.startswith((buffer_pattern, DELAY_PATTERN)):
            return "X"
        if master.startswith(INVERTER_PATTERN):
            return "Y"
        return None

    def clock_port(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            inputs = [p for p, d in cells[layout["components"][source][0]]["pins"].items() if d == "INPUT"]
            follow = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if follow is None:
                return None
            net = net_of.get((source, follow))
        return None

    def source_cell(net):
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if not is_buffer(source):
                return source
            net = net_of.get((source, "A"))
        return None

    domain = {flop: clock_port(flop) for flop in flops}
    tie_pattern = settings.get("SCAN_TIE_PATTERN", "sg13g2_tie*").replace("*", "")

    def first_stage(flop):
        source = source_cell(net_of.get((flop, "D")))
        if source is None or source == "PIN":
            return False
        if source in domain:
            return domain[source] != domain[flop]
        return layout["components"][source][0].startswith(tie_pattern)

    def scan_loads(net):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN" and pin.startswith(settings.get("SCAN_OUT_PORT", "scan_out")):
                    found.append(("PIN", pin))
                elif instance != "PIN" and pin == "SCD":
                    found.append((instance, pin))
                elif repeater_output(instance):
                    pending.append(net_of.get((instance, repeater_output(instance))))
        return found

    chained = set()
    problems = []
    lengths = defaultdict(list)
    for index in range(SCAN_CHAINS):
        start = "%s[%d]" % (settings.get("SCAN_IN_PORT", "scan_in"), index)
        end = "%s[%d]" % (settings.get("SCAN_OUT_PORT", "scan_out"), index)
        net = net_of.get(("PIN", start))
        chain = []
        while True:
            following = scan_loads(net)
            if len(following) != 1:
                problems.append("chain %d breaks after %d flops" % (index, len(chain)))
                break
            instance, pin = following[0]
            if instance == "PIN":
                if pin != end:
                    problems.append("chain %d ends on %s" % (index, pin))
                break
            if instance in chained or instance not in flops:
                problems.append("chain %d loops or leaves the flops at %s" % (index, plain(instance)))
                break
            chain.append(instance)
            chained.add(instance)
            net = net_of.get((instance, "Q"))
        clocks = {domain[flop] for flop in chain}
        if len(clocks) != 1:
            problems.append("chain %d spans clocks %s" % (index, sorted(map(str, clocks))))
        elif chain and first_stage(chain[-1]):
            problems.append("chain %d ends on synchronizer first stage %s" % (index, plain(chain[-1])))
        if chain:
            lengths[clocks.pop() if len(clocks) == 1 else None].append(len(chain))
    missing = len(flops - chained)
    checks.expect(not problems and not missing, "scan chains",
                  "%d chains hold every scan flop" % SCAN_CHAINS if not problems and not missing
                  else "; ".join(problems[:4]) + ("; %d flops unchained" % missing if missing else ""))
    pclk_flops = sum(1 for flop in flops if domain[flop] == "pclk")
    checks.expect(lengths.get("pclk") == [pclk_flops], "pclk chain",
                  "%d pclk flops, chains of %s" % (pclk_flops, lengths.get("pclk", [])))
    core_lengths = lengths.get("clk", [])
    checks.expect(core_lengths and max(core_lengths) - min(core_lengths) <= 1 + arguments.added_flops, "chain balance",
                  "clk chains of %s to %s flops" % (min(core_lengths, default=0), max(core_lengths, default=0)))

    # ------------------------------------------------------------------------
    # FMA lanes at their banks' pin edge
    # ------------------------------------------------------------------------
    # A lane is its named registers and every gate whose inputs all come from
    # the lane or from tie cells and that leads back into the lane or its
    # banks. Repeaters pass the lane's signals on without counting as its
    # cells, because repair strings them towards loads elsewhere. The
    # read-modify-write loop is every net on a bank pin and every net that
    # the read registers and write-back registers drive, followed through
    # repeaters, and each is measured over the pins that lead only into the
    # lane or its banks, scan data pins aside.
    def centre(instance):
        master, location, orient = layout["components"][instance]
        size = cells[master]["size"]
        return (location[0] / dbu + size[0] / 2, location[1] / dbu + size[1] / 2)

    def pin_point(instance, pin):
        master, location, orient = layout["components"][instance]
        shape = cells[master].get("shapes", {}).get(pin)
        if shape is None or orient != "N":
            return centre(instance)
        return (location[0] / dbu + shape[0], location[1] / dbu + shape[1])

    def driven_nets(instance):
        master = layout["components"][instance][0]
        return [net_of[(instance, pin)] for pin, direction in cells[master]["pins"].items()
                if direction == "OUTPUT" and (instance, pin) in net_of]

    def through_repeaters(net, upstream):
        found, pending = set(), [net]
        while pending:
            current = pending.pop()
            if current is None or current in found:
                continue
            found.add(current)
            if upstream:
                source = driver.get(current, ("PIN", None))[0]
                if repeater_output(source):
                    pending.append(net_of.get((source, "A")))
            else:
                for instance, pin in loads.get(current, []):
                    if repeater_output(instance):
                        pending.append(net_of.get((instance, repeater_output(instance))))
        return found

    def ends(nets):
        return {instance for net in nets for instance, pin in loads.get(net, [])
                if instance != "PIN" and not repeater_output(instance)}

    inputs_of = defaultdict(list)
    for (instance, pin), net in net_of.items():
        if instance != "PIN" and cells[layout["components"][instance][0]]["pins"].get(pin) == "INPUT":
            inputs_of[instance].append(net)
    ties = {name for name, (master, _, _) in layout["components"].items() if master.startswith(TIE_PATTERN)}
    write_back = name_pattern(settings.get("ECO_LEAF_REGISTERS", ""))
    reserve_layout = read_def(arguments.reserves_def) if arguments.reserves_def else layout
    reserves = [[value / reserve_layout["dbu"] for value in box]
                for density, box in reserve_layout["blockages"] if density is not None]

    for prefix in settings.get("LANES", "").split():
        banks = sorted((boxes[name], name) for name in boxes if plain(name).startswith(prefix))
        if len(banks) != 2:
            checks.expect(False, "lane banks", "%s owns %d SRAMs, not 2" % (prefix, len(banks)))
            continue
        edge = (banks[0][0][0], banks[1][0][2], min(box[1] for box, name in banks))
        bank_names = {name for box, name in banks}
        lane = {name for name, (master, location, _) in layout["components"].items()
                if plain(name).startswith(prefix) and name not in bank_names and name not in ties
                and location is not None and master in cells}
        lane_nets = {net for member in lane for net in driven_nets(member)}
        pending = set(lane_nets)
        while pending:
            candidates = {instance for net in pending for instance, pin in loads.get(net, [])
                          if instance != "PIN" and instance not in lane and instance not in bank_names}
            pending = set()
            for instance in candidates:
                if repeater_output(instance):
                    fresh = set(driven_nets(instance)) - lane_nets
                elif all(net in lane_nets or driver.get(net, ("PIN", None))[0] in ties for net in inputs_of[instance]):
                    lane.add(instance)
                    fresh = set(driven_nets(instance)) - lane_nets
                else:
                    continue
                lane_nets |= fresh
                pending |= fresh
        named = {name for name in lane if plain(name).startswith(prefix)}
        pruned = True
        while pruned:
            keep = lane | bank_names
            dead = {name for name in lane - named
                    if not any(ends(through_repeaters(net, False)) & keep for net in driven_nets(name))}
            pruned = bool(dead)
            lane -= dead
        label = prefix.rstrip(".").split(".")[-2] if prefix.count(".") > 1 else prefix
        if not lane:
            checks.expect(False, "lane cells", "%s: no cells found" % label)
            continue
        points = [centre(name) for name in lane]
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        corners = [(x, y) for x in (min(p[0] for p in points), max(p[0] for p in points))
                   for y in (min(p[1] for p in points), max(p[1] for p in points))]
        checks.expect(edge_distance(middle, edge) <= LANE_CENTROID_MAX_UM, "lane centroid",
                      "%s: %d cells, centroid %.1f um from the pin edge of %s, at most %.0f"
                      % (label, len(lane), edge_distance(middle, edge), " and ".join(plain(n).split(".")[-2] for n in sorted(bank_names)),
                         LANE_CENTROID_MAX_UM), key=LANE_KEY)
        checks.expect(max(edge_distance(p, edge) for p in corners) <= LANE_BOX_MAX_UM, "lane bounding box",
                      "%s: %.1f x %.1f um, farthest corner %.1f um from the pin edge, at most %.0f"
                      % (label, corners[3][0] - corners[0][0], corners[3][1] - corners[0][1],
                         max(edge_distance(p, edge) for p in corners), LANE_BOX_MAX_UM), key=LANE_KEY)

        registers = sorted(name for name in lane if write_back.fullmatch(re.sub(r"\$_.*$", "", plain(name))))
        if not registers:
            checks.expect(False, "write-back registers", "%s: none match ECO_LEAF_REGISTERS" % label)
            continue
        farthest = max(registers, key=lambda name: edge_distance(centre(name), edge))
        checks.expect(edge_distance(centre(farthest), edge) <= WRITE_BACK_MAX_UM, "write-back registers",
                      "%s: %d registers, farthest %.1f um from the pin edge (%s), at most %.0f"
                      % (label, len(registers), edge_distance(centre(farthest), edge), plain(farthest), WRITE_BACK_MAX_UM), key=LANE_KEY)

        loop = set()
        for bank in bank_names:
            for (instance, pin), net in net_of.items():
                if instance != bank or pin == settings.get("SRAM_CLOCK_PIN", "A_CLK"):
                    continue
                if cells[layout["components"][bank][0]]["pins"].get(pin) == "OUTPUT":
                    nets = through_repeaters(net, False)
                    loop |= nets
                    for reader in ends(nets) - bank_names:
                        for driven in driven_nets(reader):
                            loop |= through_repeaters(driven, False)
                else:
                    loop |= through_repeaters(net, True)
        for register in registers:
            for driven in driven_nets(register):
                loop |= through_repeaters(driven, False)
        loop = {net for net in loop if driver.get(net, ("PIN", None))[0] not in ties}
        inside = lane | bank_names
        leads_in = {}

        def in_loop(instance):
            if instance in inside:
                return True
            if not repeater_output(instance):
                return False
            if instance not in leads_in:
                reached = ends(through_repeaters(net_of.get((instance, repeater_output(instance))), False))
                leads_in[instance] = bool(reached) and reached <= inside
            return leads_in[instance]

        def loop_length(net):
            source = driver.get(net, ("PIN", None))
            points = [pin_point(*source)] + [pin_point(instance, pin) for instance, pin in loads.get(net, [])
                                             if instance != "PIN" and pin != SCAN_DATA_PIN and in_loop(instance)]
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            return (max(xs) - min(xs)) + (max(ys) - min(ys))

        if not loop:
            checks.expect(False, "read-modify-write net", "%s: no nets on the banks' pins" % label)
            continue
        longest = max(loop, key=loop_length)
        checks.expect(loop_length(longest) <= LOOP_NET_MAX_UM, "read-modify-write net",
                      "%s: longest of %d nets %.1f um HPWL (%s), at most %.0f"
                      % (label, len(loop), loop_length(longest), plain(longest), LOOP_NET_MAX_UM), key=LANE_KEY)

        gathered = (sum(centre(n)[0] for n in registers) / len(registers), sum(centre(n)[1] for n in registers) / len(registers))
        near = [box for box in reserves if box_gap(box, gathered * 2) <= ECO_REACH_UM]
        free = 0.0
        for box in near:
            rows = sum(max(0.0, min(box[2], (x + count * step) / dbu) - max(box[0], x / dbu))
                       * max(0.0, min(box[3], y / dbu + cells["sites"][site][1]) - max(box[1], y / dbu))
                       for site, x, y, count, step in layout["rows"])
            used = 0.0
            for name, (master, location, _) in layout["components"].items():
                view = cells.get(master)
                if view is None or location is None or view["class"] == "BLOCK" or master.startswith(("sg13g2_fill", "sg13g2_decap")):
                    continue
                x, y = location[0] / dbu, location[1] / dbu
                overlap_x = min(box[2], x + view["size"][0]) - max(box[0], x)
                overlap_y = min(box[3], y + view["size"][1]) - max(box[1], y)
                if overlap_x > 0 and overlap_y > 0:
                    used += overlap_x * overlap_y
            free += rows - used
        checks.expect(near and free >= ECO_FREE_MIN_UM2, "ECO reserve",
                      "%s: %.0f um2 free in %d partial blockage within %.0f um of the write-back registers' centroid, at least %.0f"
                      % (label, free, len(near), ECO_REACH_UM, ECO_FREE_MIN_UM2), key=LANE_KEY)

    # ------------------------------------------------------------------------
    # Spare cells
    # ------------------------------------------------------------------------
    spares = {name: master for name, (master, location, _) in layout["components"].items()
              if plain(name).startswith(SPARE_PREFIX) and location is not None}
    placed = sum(1 for name, (master, location, _) in layout["components"].items()
                 if location is not None and master in cells and cells[master]["class"] != "BLOCK"
                 and not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    share = 100.0 * len(spares) / max(1, placed)
    checks.expect(SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1], "spare cells",
                  "%d of %d placed cells, %.2f %% within %.0f to %.0f %%"
                  % (len(spares), placed, share, *SPARE_SHARE_PCT))

    kinds = defaultdict(list)
    for name, master in spares.items():
        match = re.match(r"%s\d+_([a-z0-9]+)_\d+$" % SPARE_PREFIX, plain(name))
        if match and not match.group(1).startswith("tie"):
            kinds[match.group(1)].append(centre(name))
    wanted = [entry.split(":")[0] for entry in settings.get("SPARE_CELLS", "").split()]
    missing = [kind for kind in wanted if not kinds.get(kind)]
    checks.expect(wanted and not missing, "spare kinds",
                  "%d kinds placed: %s" % (len(kinds), " ".join(sorted(kinds))) if wanted and not missing
                  else "none of: %s" % " ".join(missing or ["SPARE_CELLS"]))

    reach = float(settings.get("SPARE_REACH", "0"))
    registers = [centre(name) for name, (master, location, _) in layout["components"].items()
                 if location is not None and master in cells and "CLK" in cells[master]["pins"]
                 and name not in spares]
    farthest = {}
    for kind, points in kinds.items():
        worst = 0.0
        for x, y in registers:
            worst = max(worst, min(abs(x - px) + abs(y - py) for px, py in points))
        farthest[kind] = worst
    worst_kind = max(farthest, key=farthest.get) if farthest else None
    checks.expect(reach > 0 and worst_kind is not None and farthest[worst_kind] <= reach, "spare reach",
                  "%d registers, farthest %.1f um (Manhattan) from the nearest %s, at most %.0f um; %s"
                  % (len(registers), farthest.get(worst_kind, 0.0), worst_kind, reach,
                     " ".join("%s %.0f" % (kind, farthest[kind]) for kind in sorted(farthest))))

    spare_reserves = [[value / reserve_layout["dbu"] for value in box] for density, box in reserve_layout["blockages"]]
    inside = []
    for name in spares:
        master = spares[name]
        x, y = layout["components"][name][1][0] / dbu, layout["components"][name][1][1] / dbu
        box = (x, y, x + cells[master]["size"][0], y + cells[master]["size"][1])
        for other in list(boxes.values()) + spare_reserves:
            grow = HALO_MIN_UM if other in boxes.values() else 0.0
            if box[0] < other[2] + grow and box[2] > other[0] - grow and box[1] < other[3] + grow and box[3] > other[1] - grow:
                inside.append(plain(name))
                break
    checks.expect(not inside, "spare keep-out", "no spare in an SRAM halo or a placement blockage"
                  if not inside else "%d spares, such as %s" % (len(inside), inside[0]))

    half_used = []
    used = 0
    for name in spares:
        master = spares[name]
        if master.startswith(TIE_PATTERN):
            continue
        pins = cells[master]["pins"]
        tied = [pin for pin, direction in pins.items() if direction == "INPUT"
                and driver.get(net_of.get((name, pin)), ("PIN", None))[0] in ties]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT" and loads.get(net_of.get((name, pin)))]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT" and pin not in ("CLK", "SCE", "SCD")]
        if outputs and "CLK" not in pins or len(tied) < len(inputs):
            used += 1
            if not outputs:
                half_used.append(plain(name))
    checks.expect(not half_used, "spare connections",
                  "%d spares in use, the rest with every input tied and the output open" % used
                  if not half_used else "%d spares with inputs moved but no load, such as %s" % (len(half_used), half_used[0]))

    if checks.failures:
        print("%d of the floorplan and scan checks failed" % checks.failures)
    elif checks.open:
        print("floorplan and scan checks passed, %d open in signoff/pending" % checks.open)
    else:
        print("floorplan and scan checks passed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
